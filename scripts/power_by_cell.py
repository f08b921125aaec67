# Register power by cell master
import argparse
import collections
import csv
import json
import re
import sys

parser = argparse.ArgumentParser(description="Power of the register group by cell master, with the workload's toggle "
                                 "rates, from the files that the sign-off power check wrote on each run")
parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER",
                    help="a label and the sign-off output folder of a run (holding report.json, power/ and activity/)")
parser.add_argument("--masters", default=r"^(SDF|DFF|DHL|DLL)",
                    help="regular expression for the register masters (default: %(default)s)")
parser.add_argument("--clock-pin", default="CLK")
parser.add_argument("--output-pins", default="QN,Q")
arguments = parser.parse_args()
masters = re.compile(arguments.masters)
output_pins = arguments.output_pins.split(",")


def fail(message):
    print(f"power_by_cell: FAIL {message}")
    sys.exit(1)


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    rates = {}
    with open(path) as handle:
        for line in handle:
            if not line.startswith("set "):
                continue
            match = pattern.match(line)
            if not match:
                fail(f"{path}: cannot read {line.strip()[:80]}")
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    return rates


# Read each run's instances and activity
runs = []
for run in arguments.runs:
    label, separator, folder = run.partition("=")
    if not separator:
        fail(f"{run} is not LABEL=FOLDER")
    print(f"power_by_cell: reading {folder}")
    try:
        with open(f"{folder}/report.json") as handle:
            figures = json.load(handle).get("figures", {})
        rates = read_activity(f"{folder}/activity/activity.tcl")
        with open(f"{folder}/power/instances.tsv", newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except (OSError, ValueError) as error:
        fail(f"cannot read {folder}: {error}")
    if "sequential_power_mw" not in figures:
        fail(f"{folder}/report.json has no sequential_power_mw; was the power check run?")

    # Sum the register masters
    cells = collections.defaultdict(lambda: collections.Counter())
    pairs = collections.Counter()
    for row in rows:
        master = row["cell"]
        if not masters.search(master):
            continue
        key = row["instance"].replace("/", ".")
        clock = rates.get(f"{key}.{arguments.clock_pin}")
        output = next((rates[f"{key}.{pin}"] for pin in output_pins if f"{key}.{pin}" in rates), None)
        if clock is None or output is None:
            fail(f"{folder}: no activity on the clock or output pin of {row['instance']}")
        entry = cells[master]
        entry["count"] += 1
        for part in ("internal", "switching", "leakage", "total"):
            entry[part] += 1e3 * float(row[f"{part}_w"])
        entry["clock_rate"] += clock
        entry["output_rate"] += output
        pairs[(clock, output)] += 1
    total = sum(entry["total"] for entry in cells.values())
    expected = figures["sequential_power_mw"]
    if abs(total - expected) > 0.001 * expected:
        fail(f"{folder}: the register masters add to {total:.3f} mW, the sign-off register group to {expected:.3f} mW")
    print(f"power_by_cell: {label} register masters add to {total:.3f} mW, as the sign-off register group")
    runs.append((label, cells, pairs))

# Print each master
print(f"power_by_cell: {'run':<6s} {'master':<22s} {'count':>6s} {'internal':>9s} {'switching':>10s} {'leakage':>8s} "
      f"{'total':>8s} {'clock':>8s} {'output':>8s} {'energy':>8s}")
for label, cells, _ in runs:
    totals = collections.Counter()
    for master in sorted(cells):
        entry = cells[master]
        totals.update(entry)
        energy = 1e12 * entry["switching"] / entry["output_rate"] if entry["output_rate"] else 0.0
        print(f"power_by_cell: {label:<6s} {master:<22s} {entry['count']:6d} {entry['internal']:9.3f} "
              f"{entry['switching']:10.3f} {entry['leakage']:8.3f} {entry['total']:8.3f} "
              f"{entry['clock_rate'] / entry['count'] / 1e6:8.1f} {entry['output_rate'] / entry['count'] / 1e6:8.1f} "
              f"{energy:8.3f}")
    energy = 1e12 * totals["switching"] / totals["output_rate"]
    print(f"power_by_cell: {label:<6s} {'registers':<22s} {totals['count']:6d} {totals['internal']:9.3f} "
          f"{totals['switching']:10.3f} {totals['leakage']:8.3f} {totals['total']:8.3f} "
          f"{totals['clock_rate'] / totals['count'] / 1e6:8.1f} {totals['output_rate'] / totals['count'] / 1e6:8.1f} "
          f"{energy:8.3f}")
print("power_by_cell: power in mW; clock and output are the mean toggle rates of the clock and output pins in MHz,"
      " and energy is the switching power per output toggle in fJ")

# Compare the toggle rates of two runs register by register, as pairs of clock and output rate
if len(runs) == 2:
    unmatched = sum(((runs[0][2] - runs[1][2]) + (runs[1][2] - runs[0][2])).values())
    print(f"power_by_cell: {unmatched} registers in {runs[0][0]} and {runs[1][0]} have no twin with the same clock"
          " and output toggle rates in the other run")
