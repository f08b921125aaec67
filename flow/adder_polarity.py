"""Full adder input polarity"""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("design", help="flat Yosys JSON with single-bit $fa cells and generic flip-flops")
parser.add_argument("selection", help="file of full adders to build on inverted inputs")
args = parser.parse_args()


def fail(message):
    print(f"adders: FAIL {message}")
    sys.exit(1)


# Read the flat module
with open(args.design) as handle:
    modules = json.load(handle)["modules"]
tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    fail(f"expected one top module, found {tops}")
top = tops[0]
module = modules[top]
cells = module["cells"]
hierarchy = [name for name, module in modules.items() if "blackbox" not in module.get("attributes", {})]
if hierarchy != [top]:
    fail(f"the design is not flat: modules {hierarchy}")

# Index drivers and loads by bit
driver = {}
loads = {}
for name, port in module["ports"].items():
    for bit in port["bits"]:
        if port["direction"] == "input":
            driver[bit] = ("port", name, None)
        else:
            loads.setdefault(bit, []).append(("port", name))
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        for bit in bits:
            if isinstance(bit, str):
                continue
            if cell["port_directions"][pin] == "output":
                driver[bit] = (cell["type"], name, pin)
            else:
                loads.setdefault(bit, []).append((cell["type"], name))

adders = sorted(name for name, cell in cells.items() if cell["type"] == "$fa")
for name in adders:
    if int(cells[name]["parameters"]["WIDTH"], 2) != 1:
        fail(f"{name} is wider than one bit")
print(f"adders: {top}, {len(cells)} cells, {len(adders)} full adders")
if not adders:
    fail("no full adders")


# Trace a bit back through buffers and inverters to the cell that makes it
def source(bit):
    inverted = False
    while not isinstance(bit, str) and bit in driver and driver[bit][0] in ("$_BUF_", "$_NOT_"):
        inverted ^= driver[bit][0] == "$_NOT_"
        bit = cells[driver[bit][1]]["connections"]["A"][0]
    if isinstance(bit, str) or bit not in driver:
        return ("constant", str(bit), None), inverted
    return driver[bit], inverted


# Collect what each source must deliver
# Flip-flop inputs, ports and line store pins take only the true value. Other gates take either polarity, because
# the mapper folds an inverter into them, so they ask for nothing. Adder pins are added per choice below.
fixed = {}
users = {}
for bit, bit_loads in loads.items():
    origin, inverted = source(bit)
    for kind, name in bit_loads:
        if kind == "$fa":
            users.setdefault(origin, []).append((name, inverted))
        elif kind in ("$_DFF_P_", "port") or not kind.startswith("$"):
            fixed.setdefault(origin, set()).add(inverted)


# Tell which polarity a source gives without an inverter: inverted, true or either (None)
def given_inverted(origin, choice):
    kind, name, _ = origin
    if kind == "$fa":
        # FAx1 has inverting outputs, so only an adder moved onto inverted inputs gives true ones
        return choice[name] == 0
    if kind == "$_DFF_P_":
        # Every flop maps to DFFHQN, whose only output is inverting
        return True
    if kind == "constant":
        return None
    if kind == "port" or not kind.startswith("$"):
        return False
    return None


# Count the inverters that one source needs
def cost(origin, choice):
    given = given_inverted(origin, choice)
    if given is None:
        return 0
    wanted = set(fixed.get(origin, ()))
    for name, inverted in users.get(origin, ()):
        wanted.add(inverted ^ (choice[name] == 1))
    return len(wanted - {given})


inputs_of = {name: set() for name in adders}
for origin, pins in users.items():
    for name, _ in pins:
        inputs_of[name].add(origin)


def touched(name):
    return inputs_of[name] | {("$fa", name, "X"), ("$fa", name, "Y")}


# Flip adders onto inverted inputs while that saves inverters
choice = {name: 0 for name in adders}
origins = set(fixed) | set(users)
total = sum(cost(origin, choice) for origin in origins)
print(f"adders: {total} inverters at the adders with every adder on true inputs")
for sweep in range(1, 31):
    flips = 0
    for name in adders:
        before = sum(cost(origin, choice) for origin in touched(name))
        choice[name] ^= 1
        after = sum(cost(origin, choice) for origin in touched(name))
        if after < before:
            flips += 1
            total += after - before
        else:
            choice[name] ^= 1
    print(f"adders: sweep {sweep}, {flips} flipped, {total} inverters left")
    if flips == 0:
        break
else:
    fail("the choice did not settle in 30 sweeps")

# Write the selection
moved = [name for name in adders if choice[name] == 1]
with open(args.selection, "w") as handle:
    for name in moved:
        handle.write(f"{top}/{name}\n")
print(f"adders: {len(moved)} of {len(adders)} full adders on inverted inputs, list in {args.selection}")
