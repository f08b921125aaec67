# Nordend-SR floorplan

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

flow_dir = os.path.dirname(os.path.abspath(__file__))
build = os.environ["BUILD"]

tech = Tech()
design = Design(tech)


def fail(message):
    print(f"floorplan: ERROR {message}")
    sys.exit(1)


def tcl(command):
    # Run each command under catch, because evalTclString returns a Tcl error as plain text.
    design.evalTclString(f"set command {{{command}}}")
    status = design.evalTclString("set status [catch {uplevel #0 $command} message]; set status")
    if status != "0":
        fail(f"{command.split()[0]}: {design.evalTclString('set message')}")


tcl(f"source {flow_dir}/floorplan.tcl")
block = design.getBlock()
if block is None:
    fail("netlist not read")
dbu = block.getDbUnitsPerMicron()


def um(value):
    return value / dbu


def to_dbu(value):
    return int(round(value * dbu))


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def master_area(master):
    return um(master.getWidth()) * um(master.getHeight())


# Find the line stores by master name
macro_master = "fakeram_256x128"
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_master]


def store_index(inst):
    found = re.search(r"line_store_(\d+)", inst.getName())
    if not found:
        fail(f"no line store index in {inst.getName()}")
    return int(found.group(1))


macros.sort(key=store_index)
if [store_index(inst) for inst in macros] != list(range(8)):
    fail(f"expected line stores 0..7, found {[inst.getName() for inst in macros]}")
macro_width = um(macros[0].getMaster().getWidth())
macro_height = um(macros[0].getMaster().getHeight())
print(f"floorplan: {len(macros)} x {macro_master} ({macro_width} x {macro_height} um)")

# Measure the standard cells
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
cell_area = sum(master_area(inst.getMaster()) for inst in cells)
print(f"floorplan: {len(cells)} standard cells, {cell_area:.1f} um2")

# Add the exact area that the scan swap will cost
twin_pattern = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
scan_growth = 0.0
flop_count = 0
for inst in cells:
    found = twin_pattern.match(inst.getMaster().getName())
    if found:
        twin = block.getDataBase().findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
        if twin is None:
            fail(f"no scan twin for {inst.getMaster().getName()}")
        scan_growth += master_area(twin) - master_area(inst.getMaster())
        flop_count += 1
print(f"floorplan: scan swap of {flop_count} flops adds {scan_growth:.1f} um2")
logic_area = cell_area + scan_growth

# Measure the logic that sits on macro signal pins
# Nets with more than 16 pins (clock, enables) are left out, because their loads spread over the die.
channel_cells = set()
for inst in macros:
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND") or net.getITermCount() > 16:
            continue
        for other in net.getITerms():
            if not other.getInst().getMaster().isBlock():
                channel_cells.add(other.getInst().getName())
channel_logic = sum(master_area(block.findInst(name).getMaster()) for name in channel_cells)
print(f"floorplan: {len(channel_cells)} cells on macro pins, {channel_logic:.1f} um2")

# Fixed sizes of the macro row
utilization = 0.53
halo = 2.0
channel = 7.02
keepout = 14.0
margin = 2.16
aspect = 1.3
row_height = 0.27
site_width = 0.054
east_gap = float(os.environ.get("MACRO_EAST_GAP") or 0.0)
row_length = 8 * macro_width + 4 * channel + halo + east_gap
row_depth = macro_height + halo
channel_rows = 4 * (channel - 2 * halo) * macro_height

# Size the core from the logic area
# core = logic / util + macro row with halos + keep-out - channel rows that their own logic fills at util.
# The die adds the margin all round and is 1.3 wide to 1 tall, which fixes the core height by a quadratic.
channel_credit = min(channel_rows, channel_logic / utilization)
needed = logic_area / utilization + row_length * row_depth + keepout**2 - channel_credit
linear = 2 * margin * (aspect - 1)
sized_height = (-linear + math.sqrt(linear**2 + 4 * aspect * needed)) / (2 * aspect)
print(f"floorplan: free area {logic_area:.1f} / {utilization} = {logic_area / utilization:.1f} um2")
print(f"floorplan: macro row {row_length:.2f} x {row_depth:.2f} um, keep-out {keepout**2:.0f} um2, "
      f"channel credit {channel_credit:.1f} of {channel_rows:.1f} um2")
print(f"floorplan: the logic needs {needed:.1f} um2 of core at {utilization:.0%}")

# Snap the core so that rows and M4 tracks meet at the macro row
# A core height in steps of 2.16 um (8 rows, 45 M4 pitches) puts every macro pin on an M4 track.
sized_height = snap_up(sized_height, 8 * row_height)
sized_width = snap_up(aspect * (sized_height + 2 * margin) - 2 * margin, 8 * site_width)
print(f"floorplan: sized core {sized_width:.3f} x {sized_height:.3f} um ({sized_width * sized_height:.1f} um2)")

# Take the frozen core where the block has one
# A frozen outline is locked with the pins, so a smaller synthesis leaves the logic band below 53% instead of
# shrinking the block, and the sizing only guards that the logic still fits.
frozen = os.environ.get("CORE_SIZE", "").split()
if frozen:
    core_width, core_height = (float(value) for value in frozen)
    print(f"floorplan: frozen core {core_width:.3f} x {core_height:.3f} um ({core_width * core_height:.1f} um2)")
else:
    core_width, core_height = sized_width, sized_height
if needed > core_width * core_height:
    fail("the logic no longer fits the core at the starting utilization")
if core_width <= row_length:
    fail(f"core width {core_width:.2f} leaves no west strip beside the macro row")
if abs(core_height / (8 * row_height) - round(core_height / (8 * row_height))) > 1e-6 \
        or abs(core_width / (8 * site_width) - round(core_width / (8 * site_width))) > 1e-6:
    fail("the core is off the row and track grid")
die = (0.0, 0.0, core_width + 2 * margin, core_height + 2 * margin)
core = (margin, margin, margin + core_width, margin + core_height)
print(f"floorplan: die {die[2]:.3f} x {die[3]:.3f} um (aspect {die[2] / die[3]:.3f}), "
      f"core {core_width:.3f} x {core_height:.3f} um")

die_text = " ".join(f"{value:.3f}" for value in die)
core_text = " ".join(f"{value:.3f}" for value in core)
tcl(f"initialize_floorplan -die_area {{{die_text}}} -core_area {{{core_text}}} "
                     f"-site asap7sc7p5t")
tcl(f"source {os.environ['PLATFORM_DIR']}/openRoad/make_tracks.tcl")

# Place the macro row against the north core edge, at the block's gap from the east edge
# Even stores are mirrored so that every channel faces two pin edges.
macro_y = core[3] - macro_height
x = core[2] - east_gap - 8 * macro_width - 4 * channel
macro_boxes = []
for index, inst in enumerate(macros):
    orient = "MY" if index % 2 == 0 else "R0"
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(macro_y))
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    macro_boxes.append((um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax())))
    print(f"floorplan: {inst.getName()} {orient} at ({x:.3f}, {macro_y:.3f})")
    x += macro_width + (channel if index % 2 == 0 else 0.0)

# Group the macros and put a 2 um halo round each group
groups = [[0], [1, 2], [3, 4], [5, 6], [7]]
halos = []
for group in groups:
    x_low = macro_boxes[group[0]][0] - halo
    x_high = core[2] if group[-1] == 7 else macro_boxes[group[-1]][2] + halo
    y_low = macro_y - halo
    halos.append((x_low, y_low, x_high, core[3]))
    odb.dbBlockage_create(block, to_dbu(x_low), to_dbu(y_low), to_dbu(x_high), to_dbu(core[3]))
channels = []
for left, right in ((0, 1), (2, 3), (4, 5), (6, 7)):
    channels.append((macro_boxes[left][2], macro_y, macro_boxes[right][0], core[3]))

# Block the monitor keep-out for cells and M1 to M4, centred on the outline's thirds
center_x = die[0] + (die[2] - die[0]) / 3
center_y = die[1] + (die[3] - die[1]) / 3
monitor = (center_x - keepout / 2, center_y - keepout / 2, center_x + keepout / 2, center_y + keepout / 2)
monitor_dbu = [to_dbu(value) for value in monitor]
odb.dbBlockage_create(block, *monitor_dbu)
for layer_name in ("M1", "M2", "M3", "M4"):
    odb.dbObstruction_create(block, block.getTech().findLayer(layer_name), *monitor_dbu)
print(f"floorplan: monitor keep-out ({monitor[0]:.3f}, {monitor[1]:.3f}) - ({monitor[2]:.3f}, {monitor[3]:.3f})")


def gap(first, second):
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return math.hypot(dx, dy)


# Check the keep-out clearance to halos and channel mouths
# A mouth is the square of one channel width just south of the macro row, where the channel's wires fan out.
minimum_clearance = halo
clearances = []
for index, box in enumerate(halos):
    clearances.append((f"halo of group {groups[index]}", gap(monitor, box)))
for (left, right), box in zip(((0, 1), (2, 3), (4, 5), (6, 7)), channels):
    width = box[2] - box[0]
    mouth = (box[0], box[1] - width, box[2], box[1])
    clearances.append((f"mouth of channel ({left},{right})", gap(monitor, mouth)))
for name, distance in clearances:
    state = "ok" if distance >= minimum_clearance else "TOO CLOSE"
    print(f"floorplan: keep-out to {name}: {distance:.2f} um ({state})")
if min(distance for name, distance in clearances) < minimum_clearance:
    fail("monitor keep-out is within 2 um of a halo or channel mouth")

# Cut the rows round the halos and the keep-out
# Segments are snapped to the site grid and slivers under 1.08 um are dropped. A row whose supply rail runs within
# the M1 spacing of the keep-out is cut too, because the grid drops that rail over the keep-out and the cells
# below it would lose their supply.
rail_clearance = 0.009 + 0.018
blocked = halos + [(monitor[0], monitor[1] - rail_clearance, monitor[2], monitor[3] + rail_clearance)]
minimum_segment = 1.08
site = block.getRows()[0].getSite()
kept = 0
for row in list(block.getRows()):
    box = row.getBBox()
    y_low, y_high = um(box.yMin()), um(box.yMax())
    spans = sorted((b[0], b[2]) for b in blocked if b[1] < y_high - 1e-6 and b[3] > y_low + 1e-6)
    if not spans:
        kept += 1
        continue
    name, orient = row.getName(), row.getOrient()
    segments = []
    start = um(box.xMin())
    for low, high in spans:
        if low > start:
            segments.append((start, low))
        start = max(start, high)
    if start < um(box.xMax()):
        segments.append((start, um(box.xMax())))
    odb.dbRow_destroy(row)
    for number, (low, high) in enumerate(segments):
        low = core[0] + snap_up(low - core[0], site_width)
        sites = int(math.floor((high - low) / site_width + 1e-9))
        if sites * site_width < minimum_segment:
            continue
        odb.dbRow_create(block, f"{name}_{number}", site, to_dbu(low), to_dbu(y_low), orient,
                         "HORIZONTAL", sites, site.getWidth())
        kept += 1
print(f"floorplan: {kept} row segments")

# Insert well taps
tcl("tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R "
                     "-endcap_master TAPCELL_ASAP7_75t_R")

# Group the ports by edge and order them by name
# Ports are spread on the tracks of their layer, so every pin is on a track.
west_strip = (core[0], halos[0][0])
south_band = (core[1], macro_y - halo)
edges = [
    ("west", "M4", (south_band[0] + 10, south_band[1] - 10),
     [r"in_valid$", r"in_sof$", r"in_eol$", r"in_data\[", r"in_ready$"]),
    ("east", "M4", (south_band[0] + 10, south_band[1] - 10),
     [r"out_valid$", r"out_sof$", r"out_eol$", r"out_data\[", r"out_ready$"]),
    ("north", "M5", (west_strip[0] + 2, west_strip[1] - 2),
     [r"core_clk$", r"core_rst_n$", r"reg_clk$", r"reg_rst_n$", r"s_axi_aw", r"s_axi_w", r"s_axi_b",
      r"s_axi_ar", r"s_axi_r"]),
    ("south", "M5", (core[0] + 10, core[2] - 10),
     [r"scan_en$", r"scan_(in|out)\["]),
]


def port_key(name):
    found = re.match(r"(.*?)\[(\d+)\]$", name)
    return (found.group(1), int(found.group(2))) if found else (name, -1)


def scan_key(name):
    found = re.match(r"scan_(in|out)\[(\d+)\]$", name)
    return (int(found.group(2)), found.group(1) == "out") if found else (-1, False)


signal_ports = {bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")}
placed = set()
pin_rows = []
for edge, layer_name, (low, high), patterns in edges:
    names = []
    for pattern in patterns:
        matched = sorted((name for name in signal_ports - placed - set(names) if re.match(pattern, name)),
                         key=scan_key if "scan_(in" in pattern else port_key)
        if not matched:
            fail(f"no port matches {pattern} on the {edge} edge")
        names += matched
    layer = block.getTech().findLayer(layer_name)
    grid = block.findTrackGrid(layer)
    tracks = grid.getGridY() if edge in ("west", "east") else grid.getGridX()
    tracks = [um(track) for track in tracks if low <= um(track) <= high]
    if len(tracks) < len(names):
        fail(f"{len(names)} pins do not fit on {len(tracks)} tracks of the {edge} edge")
    step = len(tracks) / len(names)
    width = um(layer.getWidth())
    depth = 0.24
    for number, name in enumerate(names):
        track = tracks[int((number + 0.5) * step)]
        if edge == "west":
            location, size = (die[0] + depth / 2, track), (depth, width)
        elif edge == "east":
            location, size = (die[2] - depth / 2, track), (depth, width)
        elif edge == "north":
            location, size = (track, die[3] - depth / 2), (width, depth)
        else:
            location, size = (track, die[1] + depth / 2), (width, depth)
        tcl(f"place_pin -pin_name {{{name}}} -layer {layer_name} "
                             f"-location {{{location[0]:.3f} {location[1]:.3f}}} "
                             f"-pin_size {{{size[0]:.3f} {size[1]:.3f}}} -force_to_die_boundary -placed_status")
        placed.add(name)
        pin_rows.append((name, edge, layer_name, location))
    print(f"floorplan: {len(names)} pins on the {edge} edge ({layer_name}), {names[0]} .. {names[-1]}")
missing = signal_ports - placed
if missing:
    fail(f"ports with no edge: {sorted(missing)}")

# Write the database and the floorplan report
output = os.path.join(build, "2_1_floorplan.odb")
design.writeDb(output)
with open(os.path.join(build, "reports", "2_1_floorplan.rpt"), "w") as report:
    report.write(f"die_um {die[2]:.3f} {die[3]:.3f}\ncore_um {core_width:.3f} {core_height:.3f}\n")
    report.write(f"sized_core_um {sized_width:.3f} {sized_height:.3f}\nmacro_east_gap_um {east_gap:.3f}\n")
    report.write(f"cell_area_um2 {cell_area:.1f}\nscan_growth_um2 {scan_growth:.1f}\n")
    report.write(f"channel_logic_um2 {channel_logic:.1f}\nchannel_credit_um2 {channel_credit:.1f}\n")
    report.write(f"keepout_um {' '.join(f'{value:.3f}' for value in monitor)}\n")
    for name, distance in clearances:
        report.write(f"clearance {name.replace(' ', '_')} {distance:.2f}\n")
    for name, edge, layer_name, location in pin_rows:
        report.write(f"pin {name} {edge} {layer_name} {location[0]:.3f} {location[1]:.3f}\n")
print(f"floorplan: wrote {output}")
