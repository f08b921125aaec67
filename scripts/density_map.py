# Pin density and routing demand in square bins, around the monitor keep-out and over the match array
# Reads a placed database for pin density, and a globally routed one for the demand of its route guides.
import argparse
import collections
import math
import re
import sys

import odb

parser = argparse.ArgumentParser(description="Pin density of a placed database and, where it holds route guides, "
                                 "the routing demand by layer, in square bins; figures for the bins around the "
                                 "monitor keep-out and those of the match array beside all bins that hold logic")
parser.add_argument("database")
parser.add_argument("--bin", type=float, default=10.8, help="bin edge in um (default: %(default)s)")
parser.add_argument("--keepout", type=float, default=14.0, help="edge of the keep-out blockage in um")
parser.add_argument("--group", default=r"g_match\\\[[0-9]+\\\]\.u_match_array",
                    help="regular expression for the registers that mark the match array bins")
parser.add_argument("--layers", default="M2,M3,M4,M5", help="layers whose demand is reported")
arguments = parser.parse_args()


def fail(message):
    print(f"density_map: FAIL {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, arguments.database)
if db.getChip() is None:
    fail(f"{arguments.database} holds no design")
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
x0, y0 = core.xMin() / dbu, core.yMin() / dbu
columns = math.ceil((core.xMax() / dbu - x0) / arguments.bin)
rows = math.ceil((core.yMax() / dbu - y0) / arguments.bin)
bin_area = arguments.bin ** 2


def bin_of(x, y):
    column = min(max(int((x - x0) / arguments.bin), 0), columns - 1)
    row = min(max(int((y - y0) / arguments.bin), 0), rows - 1)
    return column, row


# Count the signal pins of placed standard cells, and the marked registers, per bin
pins = collections.Counter()
marked = collections.Counter()
group = re.compile(arguments.group)
placed = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or not inst.isPlaced():
        continue
    placed += 1
    box = inst.getBBox()
    where = bin_of((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    pins[where] += sum(1 for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL")
    if group.search(inst.getName()):
        marked[where] += 1
if placed == 0:
    fail(f"{arguments.database} has no placed standard cell")
if not marked:
    fail(f"no instance matches {arguments.group}")

# Find the keep-out and the bins that it touches or borders
keepouts = [blockage.getBBox() for blockage in block.getBlockages()
            if abs(blockage.getBBox().getDX() * blockage.getBBox().getDY() / dbu ** 2 - arguments.keepout ** 2) < 0.5]
if len(keepouts) != 1:
    fail(f"{len(keepouts)} keep-out blockages of {arguments.keepout} um found, expected 1")
keepout = keepouts[0]
first = bin_of(keepout.xMin() / dbu, keepout.yMin() / dbu)
last = bin_of(keepout.xMax() / dbu - 1e-3, keepout.yMax() / dbu - 1e-3)
inside = {(c, r) for c in range(first[0], last[0] + 1) for r in range(first[1], last[1] + 1)}
ring = {(c, r) for c in range(first[0] - 1, last[0] + 2) for r in range(first[1] - 1, last[1] + 2)
        if 0 <= c < columns and 0 <= r < rows} - inside

# Mark a bin as match array where at least half of the most its registers are of the group
threshold = max(marked.values()) / 2
match_bins = {where for where, count in marked.items() if count >= threshold}
every = {(c, r) for c in range(columns) for r in range(rows)}
# Bins without a standard cell pin lie under the line stores and their halos
logic = {where for where in every if pins[where] > 0}


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else float("nan")


print(f"density_map: {arguments.database}, {columns} x {rows} bins of {arguments.bin} um, {placed} placed cells")
print(f"density_map: keep-out ({keepout.xMin() / dbu:.2f}, {keepout.yMin() / dbu:.2f}) to "
      f"({keepout.xMax() / dbu:.2f}, {keepout.yMax() / dbu:.2f}), {len(inside)} bins under it, {len(ring)} around it")
print(f"density_map: {len(logic)} logic bins, match array bins {len(match_bins)} (at least {threshold:.0f} of its registers each)")
print(f"density_map: pin density (pins/um2)  logic bins {mean(pins[b] for b in logic) / bin_area:.3f}"
      f"  max {max(pins.values()) / bin_area:.3f}"
      f"  match array {mean(pins[b] for b in match_bins) / bin_area:.3f}"
      f"  around keep-out {mean(pins[b] for b in ring) / bin_area:.3f}")
top = sorted(every, key=lambda b: -pins[b])[:5]
print("density_map: densest bins " + ", ".join(
    f"({x0 + c * arguments.bin:.1f}, {y0 + r * arguments.bin:.1f}) {pins[(c, r)] / bin_area:.3f}"
    + (" match" if (c, r) in match_bins else "") for c, r in top))

# Sum the route guides' demand per layer and bin, in tracks used over tracks offered
guides = 0
demand = {name: collections.Counter() for name in arguments.layers.split(",")}
tech = db.getTech()
for name in demand:
    if tech.findLayer(name) is None:
        fail(f"no layer {name}")
for net in block.getNets():
    for guide in net.getGuides():
        layer = guide.getLayer().getName()
        if layer not in demand:
            continue
        guides += 1
        box = guide.getBox()
        gx0, gy0, gx1, gy1 = box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu
        horizontal = guide.getLayer().getDirection() == "HORIZONTAL"
        for c in range(bin_of(gx0, gy0)[0], bin_of(gx1 - 1e-3, gy0)[0] + 1):
            for r in range(bin_of(gx0, gy0)[1], bin_of(gx0, gy1 - 1e-3)[1] + 1):
                bx0, by0 = x0 + c * arguments.bin, y0 + r * arguments.bin
                along = (min(gx1, bx0 + arguments.bin) - max(gx0, bx0)) if horizontal \
                    else (min(gy1, by0 + arguments.bin) - max(gy0, by0))
                across = (min(gy1, by0 + arguments.bin) - max(gy0, by0)) if horizontal \
                    else (min(gx1, bx0 + arguments.bin) - max(gx0, bx0))
                if along > 0 and across > 0:
                    # One track for the length that the guide runs through the bin
                    demand[layer][(c, r)] += along / arguments.bin
if guides == 0:
    print("density_map: no route guides in this database, routing demand not judged")
    sys.exit(0)
print(f"density_map: routing demand from {guides} route guides, tracks used over tracks offered (estimate)")
for name, counts in demand.items():
    layer = tech.findLayer(name)
    tracks = arguments.bin / (layer.getPitch() / dbu)
    usage = {b: counts[b] / tracks for b in every}
    worst = max(every, key=lambda b: usage[b])
    print(f"density_map: {name:3} logic bins {100 * mean(usage[b] for b in logic):5.1f}%"
          f"  around keep-out {100 * mean(usage[b] for b in ring):5.1f}%"
          f" (max {100 * max(usage[b] for b in ring):5.1f}%)"
          f"  match array {100 * mean(usage[b] for b in match_bins):5.1f}%"
          f"  worst bin {100 * usage[worst]:5.1f}% at ({x0 + worst[0] * arguments.bin:.1f}, "
          f"{y0 + worst[1] * arguments.bin:.1f})")
