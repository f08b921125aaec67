# Nordend-SR pin order view

import csv
import glob
import os
import re
import sys
import tempfile

from openroad import Design, Tech


def fail(message):
    print(f"pin_order: ERROR {message}")
    sys.exit(1)


if len(sys.argv) < 4 or not all("=" in argument for argument in sys.argv[3:]):
    fail("usage: pin_order.py DATABASE OUTPUT MODE=SDC ...")
database = sys.argv[1]
output = sys.argv[2]
modes = [argument.split("=", 1) for argument in sys.argv[3:]]
mode_names = [name for name, _ in modes]

tech = Tech()
design = Design(tech)


def tcl(command):
    # Run each command under catch, because evalTclString returns a Tcl error as plain text.
    design.evalTclString(f"set command {{{command}}}")
    status = design.evalTclString("set status [catch {uplevel #0 $command} message]; set status")
    message = design.evalTclString("set message")
    if status != "0":
        fail(f"{command.split()[0]}: {message}")
    return message


design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()


def um(value):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


# Find the edge, layer and centre of every signal pin
pins = {}
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if len(boxes) != 1:
        fail(f"{name} has {len(boxes)} pin shapes, expected one")
    box = boxes[0]
    edges = [edge for edge, touches in (("N", box.yMax() == die.yMax()), ("E", box.xMax() == die.xMax()),
                                        ("S", box.yMin() == die.yMin()), ("W", box.xMin() == die.xMin()))
             if touches]
    if len(edges) != 1:
        fail(f"{name} touches {len(edges)} die edges, expected one")
    pins[name] = {
        "edge": edges[0],
        "layer": box.getTechLayer().getName(),
        "x": (box.xMin() + box.xMax()) / 2 - die.xMin(),
        "y": (box.yMin() + box.yMax()) / 2 - die.yMin(),
        "clocks": {},
    }
if not pins:
    fail(f"no signal pins in {database}")
print(f"pin_order: {len(pins)} signal pins in {database}")

# Number the pins along each edge, west to east on N and S and south to north on E and W
for edge in "NESW":
    axis = "x" if edge in "NS" else "y"
    names = sorted((name for name in pins if pins[name]["edge"] == edge), key=lambda name: pins[name][axis])
    for number, name in enumerate(names, 1):
        if number > 1 and pins[name][axis] == pins[names[number - 2]][axis]:
            fail(f"{name} and {names[number - 2]} share one position on the {edge} edge")
        pins[name]["order"] = number
    print(f"pin_order: {len(names)} pins on the {edge} edge")

# Read the slow corner, which read_sdc needs for the driving cells
libs = sorted(glob.glob(os.path.join(os.environ["VIEW"], "lib", "SS", "*.lib")))
if not libs:
    fail(f"no SS Liberty files in {os.environ['VIEW']}/lib/SS")
for lib in libs:
    tcl(f"read_liberty {lib}")

# Read each mode into its own OpenSTA mode and take its port delays and clock sources
# OpenSTA has no query for the delays set on a port, so each mode is written back with write_sdc and the delay lines
# of that file are used. This must happen right after each read_sdc -mode, because set_mode does not change the mode
# that write_sdc writes in this OpenROAD. Every delay line must parse, to avoid a silently missing domain.
delay_line = re.compile(r"^set_(input|output)_delay \S+ -clock \[get_clocks \{([^}]+)\}\].* \[get_ports \{([^}]+)\}\]$")
with tempfile.TemporaryDirectory() as scratch:
    for mode, sdc in modes:
        tcl(f"read_sdc -mode {mode} {sdc}")
        if tcl("sta::cmd_mode_name") != mode:
            fail(f"OpenSTA did not make {mode} the current mode")
        written = os.path.join(scratch, f"{mode}.sdc")
        tcl(f"write_sdc -no_timestamp {written}")
        delays = 0
        with open(written) as file:
            for line in file:
                if not re.match(r"set_(input|output)_delay ", line):
                    continue
                found = delay_line.match(line.strip())
                if not found:
                    fail(f"unparsed delay in {mode}: {line.strip()}")
                for port in found.group(3).split():
                    if port not in pins:
                        fail(f"{mode} sets a delay on {port}, which is no signal pin")
                    pins[port]["clocks"].setdefault(found.group(2), set()).add(mode)
                delays += 1
        sources = tcl("join [lmap clock [all_clocks] {list [get_name $clock] "
                      "[lmap pin [get_property $clock sources] {get_full_name $pin}]}] \\n")
        for clock_line in sources.splitlines():
            clock, ports = clock_line.split(" ", 1)
            for port in ports.strip("{}").split():
                if port in pins:
                    pins[port]["clocks"].setdefault(clock, set()).add(mode)
        clocks = sorted(line.split()[0] for line in sources.splitlines())
        print(f"pin_order: {mode} mode from {sdc}, {delays} port delays, clocks {', '.join(clocks)}")


def domain(clocks):
    parts = []
    for clock in sorted(clocks):
        seen = [mode for mode in mode_names if mode in clocks[clock]]
        parts.append(clock if len(seen) == len(mode_names) else f"{clock} ({' '.join(seen)})")
    return ", ".join(parts)


# Write the view
unclocked = sorted(name for name in pins if not pins[name]["clocks"])
for name in unclocked:
    print(f"pin_order: WARNING no clock domain for {name}")
rows = sorted(pins, key=lambda name: ("NESW".index(pins[name]["edge"]), pins[name]["order"]))
with open(output, "w", newline="") as file:
    file.write(f"# Generated by flow/pin_order.py from the final layout and the {' and '.join(mode_names)} "
               f"constraints\n")
    file.write("# order runs west to east on N and S and south to north on E and W, "
               "x_um and y_um are the pin shape centre\n")
    writer = csv.writer(file, lineterminator="\n")
    writer.writerow(["pin", "edge", "order", "layer", "x_um", "y_um", "domain"])
    for name in rows:
        pin = pins[name]
        writer.writerow([name, pin["edge"], pin["order"], pin["layer"], um(pin["x"]), um(pin["y"]),
                         domain(pin["clocks"])])
print(f"pin_order: wrote {output}, {len(rows)} pins, {len(unclocked)} without a clock domain")
