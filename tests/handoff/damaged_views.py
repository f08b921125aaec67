# Hand-off checks on damaged views

import argparse
import csv
import io
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).resolve().parents[2] / "flow" / "check_handoff.py"


def say(message):
    print(f"damaged_views: {message}", flush=True)


def run_check(*arguments):
    run = subprocess.run([sys.executable, str(CHECK), *map(str, arguments)], capture_output=True, text=True)
    return run.returncode, run.stdout + run.stderr


def read_view(path):
    lines = path.read_text().splitlines()
    comments = [line for line in lines if line.startswith("#")]
    rows = list(csv.reader(line for line in lines if not line.startswith("#")))
    return comments, rows[0], rows[1:]


def write_view(path, comments, header, rows):
    text = io.StringIO()
    writer = csv.writer(text, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(rows)
    path.write_text("\n".join(comments) + "\n" + text.getvalue())


def main():
    parser = argparse.ArgumentParser(prog="damaged_views.py")
    parser.add_argument("handoff", type=Path, help="folder with TOP.lef, TOP_pins.csv and cells/")
    parser.add_argument("work", type=Path)
    parser.add_argument("--top", default=os.environ.get("TOP"), help="top module, by default $TOP")
    args = parser.parse_args()
    if not args.top:
        say("FAIL, no top module, give --top or set TOP")
        return 1
    lef = args.handoff / f"{args.top}.lef"
    view = args.handoff / f"{args.top}_pins.csv"
    if args.work.exists():
        shutil.rmtree(args.work)
    args.work.mkdir(parents=True)

    # Require both checks to pass on the views as built
    status, output = run_check("pins", lef, view)
    say(f"pins as built: exit {status}")
    if status != 0:
        print(output, end="")
        say("FAIL, the undamaged pin view does not pass, so no damage can be judged")
        return 1
    status, output = run_check("cells", args.handoff / "cells")
    say(f"cell reports as built: exit {status}")
    if status != 0:
        print(output, end="")
        say("FAIL, the undamaged cell reports do not pass, so no damage can be judged")
        return 1

    comments, header, rows = read_view(view)
    column = {name: index for index, name in enumerate(header)}
    north = sorted((row for row in rows if row[column["edge"]] == "N"), key=lambda row: int(row[column["order"]]))
    moved, following = north[9], north[10]

    # Damage a copy of the pin view in one way each
    def moved_pin(row):
        if row is moved:
            x = (float(moved[column["x_um"]]) + float(following[column["x_um"]])) / 2
            row = row[:column["x_um"]] + [f"{x:.4f}"] + row[column["x_um"] + 1:]
        return [row]

    def swapped_order(row):
        if row is moved:
            return [row[:column["order"]] + [following[column["order"]]] + row[column["order"] + 1:]]
        if row is following:
            return [row[:column["order"]] + [moved[column["order"]]] + row[column["order"] + 1:]]
        return [row]

    def changed(name, value):
        return lambda row: [row[:column[name]] + [value] + row[column[name] + 1:] if row is moved else row]

    pin_cases = [
        (f"{moved[0]} moved to x {moved_pin(moved)[0][column['x_um']]}", moved_pin, "lies in no"),
        (f"{moved[0]} removed", lambda row: [] if row is moved else [row], "but not in"),
        (f"{moved[0]} and {following[0]} with swapped numbers", swapped_order, "does not follow"),
        (f"{moved[0]} on M4", changed("layer", "M4"), "is on M4"),
        (f"{moved[0]} without a domain", changed("domain", ""), "has no clock domain"),
        (f"{moved[0]} listed twice", lambda row: [row, row] if row is moved else [row], "twice"),
        (f"an extra pin spare_in", lambda row: [row, ["spare_in"] + row[1:]] if row is moved else [row],
         "no signal pin"),
    ]
    failures = 0
    for number, (label, damage, expected) in enumerate(pin_cases, 1):
        damaged = args.work / f"pins_{number}.csv"
        write_view(damaged, comments, header, [new for row in rows for new in damage(row)])
        status, output = run_check("pins", lef, damaged)
        lines = [line for line in output.splitlines() if "FAIL" in line]
        seen = status != 0 and any(expected in line for line in lines)
        say(f"pins, {label}: exit {status}, {'FAIL seen' if seen else 'NOT REJECTED'}")
        for line in lines[:2]:
            print(f"    {line}")
        failures += not seen

    # Damage a copy of the cell reports in one way each
    def outside_count(folder):
        report = folder / "4_2_cells.md"
        text = report.read_text()
        text, count = re.subn(r"^\| instances outside the list( +)\| 0 ( +)\| 0( +)\| pass ",
                              r"| instances outside the list\1| 3 \2| 0\3| FAIL ", text, flags=re.M)
        if count != 1:
            raise SystemExit("damaged_views: FAIL, no outside row to damage in 4_2_cells.md")
        report.write_text(text)

    def missing_report(folder):
        (folder / "5_1_cells.md").unlink()

    def no_share(folder):
        report = folder / "6_cells.md"
        report.write_text("".join(line for line in report.read_text().splitlines(True)
                                  if not line.startswith("| SLVT share")))

    def wrong_stage(folder):
        shutil.copy(folder / "4_1_cells.md", folder / "3_4_cells.md")

    cell_cases = [
        ("4_2 report with 3 instances outside the list", outside_count, "4_2_cells.md counts 3"),
        ("5_1 report missing", missing_report, "no cell list report 5_1_cells.md"),
        ("6 report without the SLVT share row", no_share, "has no SLVT share row"),
        ("3_4 report replaced by the tree report", wrong_stage, "is not the place report"),
    ]
    for number, (label, damage, expected) in enumerate(cell_cases, 1):
        folder = args.work / f"cells_{number}"
        shutil.copytree(args.handoff / "cells", folder)
        damage(folder)
        status, output = run_check("cells", folder)
        lines = [line for line in output.splitlines() if "FAIL" in line]
        seen = status != 0 and any(expected in line for line in lines)
        say(f"cells, {label}: exit {status}, {'FAIL seen' if seen else 'NOT REJECTED'}")
        for line in lines[:2]:
            print(f"    {line}")
        failures += not seen

    total = len(pin_cases) + len(cell_cases)
    if failures:
        say(f"FAIL, {failures} of {total} damaged views were not rejected")
        return 1
    say(f"PASS, all {total} damaged views were rejected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
