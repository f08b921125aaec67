"""Workload power by group"""
import argparse
import json
import sys

GROUPS = [
    ("clock network", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("combinational logic", "combinational_power_mw"),
    ("line stores", "macro_power_mw"),
]

parser = argparse.ArgumentParser(description="Power at TT by group from the workload's activity, "
                                 "as the sign-off power check figured it on each run")
parser.add_argument("runs", nargs="+", metavar="LABEL=REPORT",
                    help="a label and the report.json of a sign-off run that included the power check")
arguments = parser.parse_args()


def fail(message):
    print(f"power_groups: FAIL {message}")
    sys.exit(1)


# Read each run's figures
columns = []
for run in arguments.runs:
    label, separator, path = run.partition("=")
    if not separator:
        fail(f"{run} is not LABEL=REPORT")
    print(f"power_groups: reading {path}")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [key for _, key in GROUPS if key not in figures] + [key for key in ("power_mw", "pad_power_mw") if key not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}; was the power check run?")
    total = figures["power_mw"]
    parts = sum(figures[key] for _, key in GROUPS) + figures["pad_power_mw"]
    if abs(parts - total) > 0.01 * total:
        fail(f"{path}: the groups add to {parts:.2f} mW, not the total {total:.2f} mW")
    columns.append((label, figures))

# Print the table
width = max(len(name) for name, _ in GROUPS + [("total", None)])
print("power_groups: " + " " * width + "".join(f"{label:>14s}" for label, _ in columns))
for name, key in GROUPS + [("total", "power_mw")]:
    print("power_groups: " + f"{name:<{width}s}" + "".join(f"{figures[key]:11.2f} mW" for _, figures in columns))
if len(columns) == 2:
    before, after = columns[0][1], columns[1][1]
    for name, key in GROUPS + [("total", "power_mw")]:
        change = after[key] - before[key]
        print(f"power_groups: change in {name}: {change:+.2f} mW ({100 * change / before[key]:+.1f}%)")
