# Floorplan and scan check

import argparse
import math
import os
import re
import sys
import traceback

from openroad import Design, Tech

core_clock_chains = 7
utilization_target = 0.53
# Placement, scan stitch and repair may add this much to the starting band utilization.
utilization_growth = 0.15
keepout_size = 14.0
halo = 2.0
channel_range = (6.5, 7.5)

failures = []
not_judged = []


def report(name, figure, passed):
    print(f"check_floorplan: {name:<34s} {figure:<44s} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures.append(name)


def report_not_judged(name, figure, reason):
    print(f"check_floorplan: {name:<34s} {figure:<44s} NOT JUDGED, {reason}")
    not_judged.append(name)


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return math.hypot(dx, dy)


def box_um(box):
    return (box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu)


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def load_pins(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def clock_root(net):
    # Walk back through clock buffers, inverters and gates to a port.
    for depth in range(64):
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not sources:
            return None
        inst = sources[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            return f"{inst.getName()} ({master})"
        if net is None:
            return None
    return None


def driven_from_port(net, port, cache):
    # Walk back through buffers and inverters to the port, with an even number of inversions.
    start = net
    inversions = 0
    for depth in range(64):
        if net is None:
            break
        key = net.getName()
        if key in cache:
            cache[start.getName()] = cache[key] if inversions % 2 == 0 else False
            return cache[start.getName()]
        if any(bterm.getName() == port for bterm in net.getBTerms()):
            cache[start.getName()] = inversions % 2 == 0
            return cache[start.getName()]
        sources = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not sources:
            break
        inst = sources[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("INV"):
            inversions += 1
        elif not master.startswith("BUF"):
            break
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    cache[start.getName()] = False
    return False


def check_utilization():
    print("check_floorplan: utilization")
    core_area = area(core)
    cell_area = 0.0
    macro_area = 0.0
    band_area = 0.0
    for inst in block.getInsts():
        box = box_um(inst.getBBox())
        if inst.getMaster().getType() == "CORE_SPACER":
            continue
        if inst.getMaster().isBlock():
            macro_area += area(box)
        else:
            cell_area += area(box)
            if box[3] <= band_top + 1e-6:
                band_area += area(box)
    rows = 0.0
    for row in block.getRows():
        box = box_um(row.getBBox())
        if box[3] <= band_top + 1e-6:
            rows += area(box)
    whole = (cell_area + macro_area) / core_area
    band = band_area / rows if rows else float("nan")
    report("core utilization", f"{100 * whole:.1f}% (cells, taps and macros)", 0.0 < whole < 0.85)
    size = (core[2] - core[0], core[3] - core[1])
    if frozen_core:
        report("core outline", f"{size[0]:.3f} x {size[1]:.3f} um (frozen {frozen_core[0]:.3f} x {frozen_core[1]:.3f})",
               all(abs(value - frozen) < 0.001 for value, frozen in zip(size, frozen_core)))
    else:
        report_not_judged("core outline", f"{size[0]:.3f} x {size[1]:.3f} um", "the outline is not frozen yet")
    synthesized = synthesized_cell_area()
    start = utilization_target * (synthesized + scan_growth_area) / (sizing_cell_area + scan_growth_area)
    report("synthesized cell area", f"{synthesized:.0f} um2 (outline sized from {sizing_cell_area:.0f} um2)",
           0.0 < synthesized <= sizing_cell_area)
    limit = utilization_target * (1 + utilization_growth)
    if arguments.floorplan:
        report_not_judged("logic band utilization", f"start {100 * start:.1f}%", "no cell is placed yet")
    else:
        report("logic band utilization", f"{100 * band:.1f}% (start {100 * start:.1f}%, "
               f"at most {100 * limit:.1f}%)", start - 0.02 <= band <= limit)


def synthesized_cell_area():
    folder = os.path.dirname(database_path)
    with open(os.path.join(folder, "synth_stat.txt")) as handle:
        text = handle.read()
    chip = re.search(rf"Chip area for module '\\{re.escape(top)}': ([0-9.]+)", text)
    macros = re.search(r"^\s+(\d+)\s+\S+\s+fakeram_256x128$", text, re.M)
    liberty = [name for name in os.listdir(os.path.join(folder, "view", "lib", "SS")) if name.startswith("fakeram_256x128")]
    if not chip or not macros or len(liberty) != 1:
        raise ValueError("synth_stat.txt or the line store Liberty view could not be read")
    with open(os.path.join(folder, "view", "lib", "SS", liberty[0])) as handle:
        macro_area = re.search(r"^\s*area\s*:\s*([0-9.]+)", handle.read(), re.M)
    if not macro_area:
        raise ValueError("no area in the line store Liberty view")
    return float(chip.group(1)) - int(macros.group(1)) * float(macro_area.group(1))


def check_keepout():
    print("check_floorplan: monitor keep-out")
    found = [box_um(blockage.getBBox()) for blockage in block.getBlockages()
             if abs(area(box_um(blockage.getBBox())) - keepout_size**2) < 0.5]
    report("keep-out blockage", f"{len(found)} blockage(s) of {keepout_size:.0f} x {keepout_size:.0f} um",
           len(found) == 1)
    if len(found) != 1:
        return None
    keepout = found[0]
    center = ((keepout[0] + keepout[2]) / 2, (keepout[1] + keepout[3]) / 2)
    expected = (die[0] + (die[2] - die[0]) / 3, die[1] + (die[3] - die[1]) / 3)
    offset = math.hypot(center[0] - expected[0], center[1] - expected[1])
    report("keep-out position", f"centre ({center[0]:.2f}, {center[1]:.2f}), {offset:.2f} um off 1/3",
           offset < 0.5)
    inside = [inst.getName() for inst in block.getInsts() if overlaps(box_um(inst.getBBox()), keepout)]
    if arguments.floorplan:
        report_not_judged("keep-out cells", f"{len(inside)} instances inside", "no cell is placed yet")
    elif arguments.global_placement:
        report_not_judged("keep-out cells", f"{len(inside)} instances inside",
                          "global placement still overlaps blockages and only legalization clears them")
    else:
        report("keep-out cells", f"{len(inside)} instances inside", not inside)
    layers = sorted({obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                     if overlaps(box_um(obstruction.getBBox()), keepout)
                     and area(box_um(obstruction.getBBox())) >= keepout_size**2 - 0.5})
    report("keep-out obstructions", f"layers {' '.join(layers) or 'none'}",
           all(layer in layers for layer in ("M1", "M2", "M3", "M4")))
    shapes = 0
    for net in block.getNets():
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia() and box.getTechLayer().getName() in ("M1", "M2", "M3", "M4") \
                        and overlaps(box_um(box), keepout):
                    shapes += 1
    report("keep-out supply shapes", f"{shapes} M1..M4 supply shapes inside", shapes == 0)
    return keepout


def check_macros(keepout):
    print("check_floorplan: line stores")
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x128"]

    def index(inst):
        found = re.search(r"line_store_(\d+)", inst.getName())
        return int(found.group(1)) if found else -1

    macros.sort(key=index)
    report("line store count", f"{len(macros)} fakeram_256x128, indices {[index(m) for m in macros]}",
           [index(m) for m in macros] == list(range(8)))
    if len(macros) != 8:
        return
    boxes = [box_um(inst.getBBox()) for inst in macros]
    orients = [str(inst.getOrient()) for inst in macros]
    expected = ["MY" if k % 2 == 0 else "R0" for k in range(8)]
    report("orientations", " ".join(orients), orients == expected)
    west_to_east = all(boxes[k][2] <= boxes[k + 1][0] + 1e-6 for k in range(7))
    report("west to east order", "by line store index", west_to_east)
    north = max(abs(box[3] - core[3]) for box in boxes)
    report("flush north", f"worst {north:.3f} um from the core top", north < 0.001)
    east = core[2] - boxes[7][2]
    report("east gap", f"line store 7 {east:.3f} um from the core edge (block setting {east_gap:.3f})",
           abs(east - east_gap) < 0.001)
    pairs = max(abs(boxes[k + 1][0] - boxes[k][2]) for k in (1, 3, 5))
    report("back-to-back pairs", f"worst gap {pairs:.3f} um", pairs < 0.001)
    channels = [boxes[k + 1][0] - boxes[k][2] for k in (0, 2, 4, 6)]
    report("channel widths", " ".join(f"{width:.2f}" for width in channels),
           all(channel_range[0] <= width <= channel_range[1] for width in channels))
    m4 = block.findTrackGrid(tech.findLayer("M4"))
    tracks = set(m4.getGridY())
    off_track = 0
    for inst in macros:
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            for layer, box in iterm.getGeometries():
                if (box.yMin() + box.yMax()) // 2 not in tracks:
                    off_track += 1
    report("macro pins on M4 tracks", f"{off_track} pins off track", off_track == 0)

    # Halos and channel mouths against the keep-out
    if keepout is None:
        report("keep-out clearance", "no keep-out found", False)
        return
    halos = [box_um(b.getBBox()) for b in block.getBlockages() if box_um(b.getBBox()) != keepout]
    halo_gap = min(gap(keepout, box) for box in halos) if halos else float("nan")
    report("keep-out to halos", f"{len(halos)} halos, nearest {halo_gap:.2f} um", bool(halos) and halo_gap >= halo)
    mouths = []
    for k, width in zip((0, 2, 4, 6), channels):
        mouths.append((boxes[k][2], boxes[k][1] - width, boxes[k + 1][0], boxes[k][1]))
    mouth_gap = min(gap(keepout, mouth) for mouth in mouths)
    report("keep-out to channel mouths", f"nearest {mouth_gap:.2f} um", mouth_gap >= halo)


def check_pins():
    print("check_floorplan: pins")
    west_strip = min(box_um(inst.getBBox())[0] for inst in block.getInsts() if inst.getMaster().isBlock())
    groups = [
        ("pixel input", r"in_(valid|sof|eol|data\[\d+\]|ready)$", "west"),
        ("pixel output", r"out_(valid|sof|eol|data\[\d+\]|ready)$", "east"),
        ("AXI, clocks, resets", r"(s_axi_.*|core_clk|reg_clk|core_rst_n|reg_rst_n)$", "north"),
        ("scan", r"scan_(en|in\[\d+\]|out\[\d+\])$", "south"),
    ]
    seen = set()
    for name, pattern, side in groups:
        wrong = []
        count = 0
        for bterm in block.getBTerms():
            if not re.match(pattern, bterm.getName()):
                continue
            count += 1
            seen.add(bterm.getName())
            pins = list(bterm.getBPins())
            if not pins or pins[0].getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                wrong.append(f"{bterm.getName()} unplaced")
                continue
            for box in pins[0].getBoxes():
                shape = box_um(box)
                layer = box.getTechLayer().getName()
                edges = {"west": shape[0] <= die[0] + 1e-6, "east": shape[2] >= die[2] - 1e-6,
                         "south": shape[1] <= die[1] + 1e-6, "north": shape[3] >= die[3] - 1e-6}
                if not edges[side] or layer not in ("M4", "M5", "M6", "M7"):
                    wrong.append(f"{bterm.getName()} on {layer}")
                elif side == "north" and shape[2] > west_strip:
                    wrong.append(f"{bterm.getName()} above the macro row")
        report(f"{name} pins", f"{count} on the {side} edge, {len(wrong)} misplaced {wrong[:3]}",
               count > 0 and not wrong)
    others = [bterm.getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in seen]
    report("ports outside the groups", f"{len(others)} {others[:3]}", not others)


def check_chains():
    print("check_floorplan: scan chains")
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName())]
    report("scan replacement", f"{len(flops)} SDFH flops, {len(plain)} other sequential cells", not plain)
    # Accept scan_en through its buffer tree
    traced = {}
    gates = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")]
    loose = [inst.getName() for inst in gates if not driven_from_port(inst.findITerm("SE").getNet(), "scan_en", traced)]
    report("clock gate test enables", f"{len(gates)} ICGs, {len(loose)} not driven by scan_en", not loose)
    se_loose = [name for name, inst in flops.items() if not driven_from_port(inst.findITerm("SE").getNet(), "scan_en", traced)]
    report("flop scan enables", f"{len(se_loose)} SE pins not driven by scan_en", not se_loose)

    def next_element(net, k):
        # Follow repeaters from a scan output to the next SI pin or to scan_out[k].
        targets = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, inversions = queue.pop()
            if current is None or current.getName() in visited:
                continue
            visited.add(current.getName())
            if any(bterm.getName() == f"scan_out[{k}]" for bterm in current.getBTerms()):
                targets.append((None, inversions))
            for iterm in load_pins(current):
                master = iterm.getInst().getMaster().getName()
                if iterm.getMTerm().getName() == "SI":
                    targets.append((iterm.getInst(), inversions))
                elif re.match(r"(BUF|INV|HB)", master) and len(visited) < 64:
                    output = next(pin for pin in iterm.getInst().getITerms() if pin.isOutputSignal())
                    queue.append((output.getNet(), inversions + master.startswith("INV")))
        return targets

    roots = {}
    on_chain = set()
    chains = []
    for k in range(core_clock_chains + 1):
        net = block.findBTerm(f"scan_in[{k}]").getNet()
        order, parity, domains, error = [], 0, set(), None
        while error is None:
            targets = next_element(net, k)
            if len(targets) != 1:
                error = f"{len(targets)} scan successors after net {net.getName() if net else None}"
                break
            inst, inversions = targets[0]
            parity ^= inversions % 2
            if inst is None:
                break
            if inst.getName() in on_chain:
                error = f"{inst.getName()} is on two chains"
                break
            on_chain.add(inst.getName())
            order.append(inst.getName())
            roots[inst.getName()] = clock_root(inst.findITerm("CLK").getNet())
            domains.add(roots[inst.getName()])
            parity ^= 1
            net = inst.findITerm("QN").getNet()
        chains.append((k, order, parity, domains, error))
        domain_text = ",".join(sorted(str(d) for d in domains))
        report(f"chain {k}", f"{len(order)} flops, {domain_text}, parity {parity}" + (f", {error}" if error else ""),
               error is None and len(domains) == 1)

    lengths = [len(order) for k, order, parity, domains, error in chains[:core_clock_chains]]
    spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
    report("core chain balance", f"{min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}%",
           spread <= 0.01)
    core_ok = all(domains == {"core_clk"} for k, order, parity, domains, error in chains[:core_clock_chains])
    report("chains 0 to 6 on core_clk", "every flop traced to core_clk" if core_ok else "other clock found", core_ok)
    register_flops = {name for name in flops if (roots.get(name) or clock_root(flops[name].findITerm("CLK").getNet())) == "reg_clk"}
    chain7 = set(chains[core_clock_chains][1])
    report("chain 7 on reg_clk", f"{len(chain7)} flops, {len(register_flops)} reg_clk flops in the design",
           chains[core_clock_chains][3] == {"reg_clk"} and chain7 == register_flops)
    missing = len(flops) - len(on_chain)
    report("flops on a chain", f"{len(on_chain)} of {len(flops)}", missing == 0)

    # Compare with the stitch report
    rows = {}
    with open(stitch_report) as handle:
        for line in handle.readlines()[1:]:
            fields = line.split("\t")
            rows[int(fields[0])] = (int(fields[2]), int(fields[3]))
    match = all(rows.get(k) == (len(order), parity) for k, order, parity, domains, error in chains)
    report("stitch report", f"{len(rows)} chains listed, lengths and parities {'agree' if match else 'differ'}",
           match and len(rows) == core_clock_chains + 1)


def check_layers():
    print("check_floorplan: routing layers")
    top_signal = tech.findLayer("M7").getRoutingLevel()
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top_signal:
                    high.append(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        if list(net.getSWires()):
            high.append(net.getName())
    report("signals on M1..M7", f"{len(high)} signal pins or special wires above M7 {high[:3]}", not high)
    settings = (block.getMinRoutingLayer(), block.getMaxRoutingLayer()) if hasattr(block, "getMaxRoutingLayer") else None
    if settings is not None:
        report("routing layer setting", f"levels {settings[0]}..{settings[1]}",
               settings[1] <= top_signal)
    if arguments.floorplan:
        report_not_judged("supply straps", "", "the power grid comes after the floorplan")
        return
    for name in ("VDD", "VSS"):
        layers = set()
        for wire in block.findNet(name).getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    layers.add(box.getTechLayer().getName())
        top = max(layers, key=lambda layer: tech.findLayer(layer).getRoutingLevel()) if layers else "none"
        report(f"{name} straps", f"top {top}, layers {' '.join(sorted(layers))}",
               top == "M9" and "M8" in layers)


parser = argparse.ArgumentParser(prog="openroad -python -exit scripts/check_floorplan.py")
parser.add_argument("--global", dest="global_placement", action="store_true",
                    help="the database is globally placed, so rules that need legal placement are left out")
parser.add_argument("--floorplan", action="store_true",
                    help="the database is the floorplan, so only the outline, keep-out, macro, pin and layer rules apply")
parser.add_argument("database", help="placed or final database")
arguments = parser.parse_args()
database_path = arguments.database

# Take the outline rule from the block's settings
# The outline was sized from the synthesized standard-cell area plus the scan flops' growth, so a smaller
# synthesis starts the band below the target in proportion.
settings = {name: os.environ.get(name, "") for name in ("TOP", "SIZING_CELL_AREA", "SCAN_GROWTH_AREA",
                                                        "MACRO_EAST_GAP", "CORE_SIZE")}
unset = [name for name in ("TOP", "SIZING_CELL_AREA", "SCAN_GROWTH_AREA", "MACRO_EAST_GAP") if not settings[name]]
if unset:
    print(f"check_floorplan: FAIL, block settings not given: {' '.join(unset)}")
    sys.exit(1)
top = settings["TOP"]
sizing_cell_area = float(settings["SIZING_CELL_AREA"])
scan_growth_area = float(settings["SCAN_GROWTH_AREA"])
east_gap = float(settings["MACRO_EAST_GAP"])
frozen_core = [float(value) for value in settings["CORE_SIZE"].split()]
print(f"check_floorplan: block {top}, sized from {sizing_cell_area:.1f} um2, east gap {east_gap:.3f} um, "
      f"core {' x '.join(f'{value:.3f}' for value in frozen_core) or 'not frozen'}")
stitch_report = os.path.join(os.path.dirname(database_path), "reports", "3_2_scan_chains.rpt")
try:
    print(f"check_floorplan: reading {database_path}"
          + (" as a globally placed database" if arguments.global_placement else "")
          + (" as a floorplan" if arguments.floorplan else ""))
    if not os.path.exists(database_path):
        raise FileNotFoundError(database_path)
    tech_object = Tech()
    design = Design(tech_object)
    design.readDb(database_path)
    block = design.getBlock()
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    macro_bottom = min(box_um(inst.getBBox())[1] for inst in block.getInsts() if inst.getMaster().isBlock())
    band_top = macro_bottom - halo
    check_utilization()
    keepout = check_keepout()
    check_macros(keepout)
    check_pins()
    if arguments.floorplan:
        report_not_judged("scan chains", "", "scan swap and stitching come after the floorplan")
    else:
        check_chains()
    check_layers()
except Exception:
    traceback.print_exc()
    print("check_floorplan: ERROR the database or a report could not be read")
    sys.exit(2)

if failures:
    print(f"check_floorplan: FAIL {len(failures)} checks: {', '.join(failures)}")
    sys.exit(1)
if not_judged:
    stage = "the floorplan" if arguments.floorplan else "a globally placed database"
    print(f"check_floorplan: PASS on {stage}, not judged: {', '.join(not_judged)} "
          f"(make signoff judges every rule on the final database)")
else:
    print("check_floorplan: PASS")
