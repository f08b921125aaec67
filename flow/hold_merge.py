# Hold buffer needs over all corners and modes
import argparse
import collections
import csv
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift"]
RUNS = [(corner, mode) for mode in MODES for corner in CORNERS]
REFERENCE = ("FF", "func")
COLUMNS = ["buffer", "corner", "mode", "cause", "start_kind", "start_clock", "end_clock", "kinds", "slack",
           "without", "zero_skew"]
CLASSES = [
    (("chain", "register"), "chain hop from a register"),
    (("chain", "line_store"), "chain hop from a line store"),
    (("chain", "port"), "chain hop from an input port"),
    (("offset", "register"), "reg_clk offset from a register"),
    (("offset", "line_store"), "reg_clk offset from a line store"),
    (("offset", "port"), "reg_clk offset from an input port"),
    (("skew", "register"), "skew from a register"),
    (("skew", "line_store"), "skew from a line store"),
    (("skew", "port"), "skew from an input port"),
    (("other", "register"), "other from a register"),
    (("other", "line_store"), "other from a line store"),
    (("other", "port"), "other from an input port"),
]

parser = argparse.ArgumentParser(description="Merge the per-run buffer tables of flow/hold_report.tcl and say "
                                 "which corner and mode needs each class of hold buffer")
parser.add_argument("tables", nargs="+", help="one buffer table for each corner and mode")
arguments = parser.parse_args()


def fail(message):
    print(f"hold: FAIL {message}")
    sys.exit(1)


def run_name(run):
    return f"{run[0]} {run[1]}"


# Read every run's table
needed = {}
reference = {}
for path in arguments.tables:
    print(f"hold: merge reading {path}")
    try:
        with open(path, newline="") as handle:
            rows = list(csv.reader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows or rows[0] != COLUMNS:
        fail(f"{path} does not start with the header {' '.join(COLUMNS)}")
    if len(rows) < 2:
        fail(f"{path} lists no buffers")
    run = (rows[1][1], rows[1][2])
    if run not in RUNS:
        fail(f"{path} is for {run_name(run)}, which is no corner and mode of the report")
    if run in needed:
        fail(f"{path} repeats {run_name(run)}")
    needed[run] = {}
    for number, row in enumerate(rows[1:], start=2):
        if len(row) != len(COLUMNS):
            fail(f"{path} line {number} has {len(row)} fields, not {len(COLUMNS)}")
        record = dict(zip(COLUMNS, row))
        if (record["corner"], record["mode"]) != run:
            fail(f"{path} line {number} is for {record['corner']} {record['mode']}, not {run_name(run)}")
        try:
            without = float(record["without"])
        except ValueError:
            fail(f"{path} line {number}: no slack without hold buffers ({record['without']})")
        if record["buffer"] in needed[run]:
            fail(f"{path} line {number} repeats {record['buffer']}")
        needed[run][record["buffer"]] = without < 0
        if run == REFERENCE:
            reference[record["buffer"]] = (record["cause"], record["start_kind"])

# Check that every run judged the same buffers
missing = [run_name(run) for run in RUNS if run not in needed]
if missing:
    fail(f"no table for {', '.join(missing)}")
buffers = sorted(reference)
for run in RUNS:
    if set(needed[run]) != set(buffers):
        fail(f"{run_name(run)} judged {len(needed[run])} buffers, {run_name(REFERENCE)} {len(buffers)}, "
             f"and {len(set(needed[run]) ^ set(buffers))} differ")
unknown = {reference[name] for name in buffers} - {key for key, _ in CLASSES}
if unknown:
    fail(f"no class for {', '.join(' '.join(key) for key in sorted(unknown))}")
print(f"hold: merge {len(buffers)} hold buffers in each of {len(RUNS)} runs")

# Count the buffers each run needs, by class
width = max(len(label) for _, label in CLASSES)
header = "".join(f"{run_name(run):>10s}" for run in RUNS)
print(f"hold: {'class at ' + run_name(REFERENCE):<{width}s} {'buffers':>8s}{header}{'some':>8s}{'none':>8s}")
totals = collections.Counter()
for key, label in CLASSES:
    members = [name for name in buffers if reference[name] == key]
    if not members:
        continue
    counts = [sum(needed[run][name] for name in members) for run in RUNS]
    some = sum(any(needed[run][name] for run in RUNS) for name in members)
    print(f"hold: {label:<{width}s} {len(members):8d}" + "".join(f"{count:10d}" for count in counts)
          + f"{some:8d}{len(members) - some:8d}")
    totals["buffers"] += len(members)
    totals["some"] += some
    for run, count in zip(RUNS, counts):
        totals[run] += count
print(f"hold: {'hold buffers':<{width}s} {totals['buffers']:8d}" + "".join(f"{totals[run]:10d}" for run in RUNS)
      + f"{totals['some']:8d}{totals['buffers'] - totals['some']:8d}")
if totals["buffers"] != len(buffers):
    fail(f"{totals['buffers']} buffers in the classes, {len(buffers)} judged")

# Count the buffers by the set of runs that need them
patterns = collections.defaultdict(collections.Counter)
for name in buffers:
    runs = [run_name(run) for run in RUNS if needed[run][name]]
    patterns[", ".join(runs) if runs else "none"][reference[name]] += 1
print("hold: needed in, and buffers by class")
for pattern, counts in sorted(patterns.items(), key=lambda item: -sum(item[1].values())):
    split = ", ".join(f"{counts[key]} {label}" for key, label in CLASSES if counts[key])
    print(f"hold: {pattern}: {sum(counts.values())} ({split})")
print(f"hold: the class is the cause and the launch of each buffer's worst path at {run_name(REFERENCE)}, and a buffer"
      " is needed in a run when a path through its endpoints, less the delay of its hold buffers, ends below 0 ps there")
