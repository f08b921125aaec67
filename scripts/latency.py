#!/usr/bin/env python3
# Pixel latency measurement

import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
harness = os.path.join(root, "tests", "latency")


def fail(message):
    print(f"latency: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log_path, timeout, check=True):
    print(f"latency: {os.path.basename(command[0])} (log {log_path})", flush=True)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    if check and result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    print(f"latency: {os.path.basename(command[0])} took {time.time() - start:.0f} s", flush=True)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--work")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    try:
        with open(arguments.design) as file:
            design = json.load(file)
    except (OSError, ValueError) as error:
        fail(f"cannot read {arguments.design}: {error}")
    base = os.path.dirname(os.path.abspath(arguments.design))
    top = design.get("top")
    if not top:
        fail(f"no top named in {arguments.design}")
    work_folder = arguments.work or os.path.join("build", top, "latency")
    sources = [os.path.join(base, name) for name in design.get("files", [])]
    missing = [path for path in sources if not os.path.isfile(path)]
    if not sources or missing:
        fail(f"RTL files missing from {arguments.design}: {missing or 'none listed'}")

    # Take the figure and its limit from the specification
    spec_path = os.path.join(base, design.get("spec") or "")
    try:
        with open(spec_path) as file:
            spec = " ".join(file.read().split())
    except OSError as error:
        fail(f"cannot read the specification: {error}")
    figure = re.search(r"The latency of the block is (\d+) cycles", spec)
    limit = re.search(r"which must never exceed (\d+)", spec)
    if not figure or not limit:
        fail(f"no latency figure or limit found in {spec_path}")
    figure = int(figure.group(1))
    limit = int(limit.group(1))
    print(f"latency: specified {figure} cycles, at most {limit}", flush=True)

    # Take the column count from the bench settings of the design file
    columns = 5
    for define in (design.get("bench") or {}).get("defines") or []:
        name, _, value = define.partition("=")
        if name == "BENCH_COLUMNS":
            if not value.isdigit():
                fail(f"BENCH_COLUMNS={value} in {arguments.design} is not a column count")
            columns = int(value)
    print(f"latency: measuring {top} from {arguments.design}, {columns} candidate columns expected", flush=True)

    # Build the testbench around the RTL
    os.makedirs(work_folder, exist_ok=True)
    work = os.path.abspath(work_folder)
    binary = os.path.join(work, "obj", "latency_tb")
    if os.path.exists(binary):
        os.remove(binary)
    includes = [f"-I{os.path.join(base, folder)}" for folder in design.get("inc") or []]
    defines = [f"-D{name}" for name in design.get("defines") or []] + [f"-DLATENCY_DUT={top}"]
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", "latency_tb",
         "--Mdir", os.path.join(work, "obj"), "-o", "latency_tb", *includes, *defines,
         os.path.join(harness, "latency_tb.sv"), os.path.join(harness, "fakeram_256x128.sv"),
         os.path.join(harness, "clock_gate_cell.sv"), *sources],
        os.path.join(work, "verilator.log"), 1800)

    # Stream one frame and read the pairs back
    # The design's own assertions may fire, so the run continues past them to show the measured figure.
    log_path = os.path.join(work, "simulation.log")
    status = run([binary, "+verilator+rand+reset+2", f"+verilator+seed+{arguments.seed}",
                  "+verilator+error+limit+100000"], log_path, 600, check=False)
    latencies = []
    identity = None
    release = None
    size = None
    summary = None
    errors = []
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            found = re.match(r"pair (\d+) emit (\d+) valid (\d+)$", line)
            if found:
                if int(found.group(1)) != len(latencies):
                    fail(f"pair {found.group(1)} out of order in {log_path}")
                latencies.append(int(found.group(3)) - int(found.group(2)))
            elif line.startswith("latency_tb:"):
                print(f"latency: {line[len('latency_tb:'):].strip()}", flush=True)
                found = re.search(r"resets released at (\d+) ps", line)
                release = int(found.group(1)) if found else release
                identity = re.search(r"ID ([0-9a-f]{8}), (\d+) candidate columns", line) or identity
                size = re.search(r"programmed (\d+) x (\d+)", line) or size
                summary = re.search(r"(\d+) pixels, (\d+) pairs, (\d+) columns left over", line) or summary
            elif "%Error" in line or "%Fatal" in line:
                errors.append(line)

    # Registers start random, so an assertion that fires while the resets are still low is not counted
    early = []
    if release is not None:
        for line in errors:
            found = re.match(r"\[(\d+)\] %Error", line)
            if found and int(found.group(1)) < release:
                early.append(line)
        errors = [line for line in errors if line not in early]
    for line in early[:3]:
        print(f"latency: not counted, during reset: {line}", flush=True)
    for line in errors[:3]:
        print(f"latency: {line}", flush=True)
    if identity is None or size is None or summary is None:
        fail(f"the testbench did not finish its frame, see {log_path}")

    # Check that the block is the one the design file names
    block_id = int(identity.group(1), 16)
    if block_id & 0xFF != columns or int(identity.group(2)) != columns:
        fail(f"ID {block_id:08x} and a pipeline of {identity.group(2)} candidate columns, expected {columns}")
    pairs = 2 * int(size.group(1)) * int(size.group(2))
    if len(latencies) != pairs or int(summary.group(2)) != pairs or int(summary.group(3)) != 0:
        fail(f"{len(latencies)} odd pixels matched to completing columns, expected {pairs} and none left over")

    # Compare every odd pixel with the specified figure
    counts = collections.Counter(latencies)
    for cycles, count in sorted(counts.items()):
        print(f"latency: {count:5d} odd pixels at {cycles} cycles", flush=True)
    low, high = min(latencies), max(latencies)
    print(f"latency {high}" if low == high else f"latency {low} to {high}", flush=True)
    print(f"latency: minimum {low}, maximum {high} over {len(latencies)} odd pixels", flush=True)
    if low != figure or high != figure or high > limit:
        measured = f"{low}" if low == high else f"{low} to {high}"
        fail(f"measured {measured} cycles, specified {figure} and at most {limit}")
    if errors or status != 0:
        fail(f"the simulation reported {len(errors)} errors and exited with {status}, see {log_path}")
    print("latency: PASS", flush=True)


if __name__ == "__main__":
    main()
