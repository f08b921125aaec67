#!/usr/bin/env python3
# Defect tests of the testbench

import argparse
import json
import os
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
harness = os.path.join(root, "tests", "latency")

# Design file of each block and the instance of its configuration copies
BLOCKS = [
    ("design.json", "dut.u_config_shadow"),
    ("design_c7.json", "dut.u_sr.u_config_shadow"),
]

# Runs of the committed set, the input copy's power-up value and ENABLE
TESTS = [
    "+test=commit_register_reset",
    "+test=commit_register_update",
    "+test=commit_core_reset",
    "+test=commit_core_reset_coef",
    "+test=power_up +copy_width=1 +copy_height=1",
    "+test=power_up +copy_width=1 +copy_height=2",
    "+test=power_up +copy_width=1 +copy_height=2160",
    "+test=power_up +copy_width=2 +copy_height=1",
    "+test=power_up +copy_width=2 +copy_height=2160",
    "+test=power_up +copy_width=3 +copy_height=1",
    "+test=power_up +copy_width=3 +copy_height=2160",
    "+test=enable_stop",
    "+test=enable_stop_drop",
]

# Control runs, which pass with or without the defects
# A register reset after output line 0 leaves the committed set in place, and a power-up value
# equal to the programmed geometry hides a missing reset of the input copy.
CONTROLS = [
    "+test=commit_register_reset +reset_delay=600",
    "+test=power_up +copy_width=16 +copy_height=8",
]


def load_design(name):
    with open(os.path.join(root, name)) as file:
        return json.load(file)


def build(design, instance, work, jobs):
    bench = design["bench"]
    binary = os.path.join(work, "obj", "bench")
    if os.path.exists(binary):
        os.remove(binary)
    os.makedirs(work, exist_ok=True)
    defines = [f"-D{name}" for name in bench.get("defines") or []] + [f"-DBENCH_INPUT_COPY={instance}"]
    includes = [f"-I{os.path.join(root, folder)}" for folder in (bench.get("inc") or []) + (design.get("inc") or [])]
    sources = [os.path.join(root, name) for name in bench["files"]]
    sources += [os.path.join(harness, "fakeram_256x128.sv"), os.path.join(harness, "clock_gate_cell.sv")]
    sources += [os.path.join(root, name) for name in design["files"]]
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--timescale", bench.get("timescale") or "1ns/1ps", "--top-module", bench["top"],
               "--Mdir", os.path.join(work, "obj"), "-o", "bench", *includes, *defines, *sources]
    log_path = os.path.join(work, "verilator.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=900).returncode
    except FileNotFoundError:
        return None, "verilator not found"
    except subprocess.TimeoutExpired:
        return None, "verilator did not finish within 900 s"
    if status != 0 or not os.path.isfile(binary):
        return None, f"verilator exited with {status}, see {log_path}"
    return binary, f"built in {time.time() - start:.0f} s"


def run_test(binary, work, plusargs, period_ns, timeout):
    name = plusargs.replace("+", "").replace(" ", ",")
    log_path = os.path.join(work, f"{name}.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            status = subprocess.run([binary, *plusargs.split(), f"+period_ns={period_ns}"], cwd=root,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        return name, False, [f"no end within {timeout} s"], time.time() - start
    with open(log_path, errors="replace") as log:
        lines = [line.rstrip() for line in log]

    # Pass only on a last line of BENCH PASS, with no failure, error or bad exit before it
    # Verilator's closing report, whose lines start with a dash, follows the bench's last line.
    printed = [line for line in lines if line.strip() and not line.startswith("- ")]
    failures = [line for line in lines if line.startswith(("ERROR", "%Error", "BENCH FAIL"))
                or "Assertion failed" in line]
    passed = status == 0 and bool(printed) and printed[-1] == "BENCH PASS" and not failures
    reasons = failures[:6]
    if not passed and not reasons:
        reasons = [f"exit status {status}, last line: {printed[-1] if printed else 'none'}"]
    return name, passed, reasons, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--only", help="run only tests whose name contains this text")
    parser.add_argument("--controls", action="store_true", help="run the control runs instead of the tests")
    arguments = parser.parse_args()
    jobs = max(1, min(arguments.jobs, 4))
    tests = [test for test in (CONTROLS if arguments.controls else TESTS)
             if not arguments.only or arguments.only in test]

    passed = failed = 0
    start = time.time()
    for design_name, instance in BLOCKS:
        design = load_design(design_name)
        top = design["top"]
        work = os.path.join(root, "build", top, "bench_tests")
        period_ns = design["clocks"][0]["period_ns"]
        print(f"bench-tests: building the bench of {top}", flush=True)
        binary, message = build(design, instance, work, jobs)
        print(f"bench-tests: {top} {message}", flush=True)
        if binary is None:
            for test in tests:
                print(f"FAIL {top} {test}: bench not built", flush=True)
            failed += len(tests)
            continue

        with ThreadPoolExecutor(max_workers=jobs) as pool:
            results = pool.map(lambda test: run_test(binary, work, test, period_ns, arguments.timeout), tests)
            for name, ok, reasons, seconds in results:
                print(f"{'PASS' if ok else 'FAIL'} {top} {name} ({seconds:.1f} s)", flush=True)
                for reason in reasons:
                    print(f"    {reason}", flush=True)
                if ok:
                    passed += 1
                else:
                    failed += 1

    print(f"bench-tests: finished after {time.time() - start:.0f} s", flush=True)
    print(f"{passed} passed, {failed} failed", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
