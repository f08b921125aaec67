#!/usr/bin/env python3
# Scan shift simulation

import argparse
import glob
import os
import re
import subprocess
import sys
import time

root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
harness = os.path.join(root, "tests", "scan")
chain_count = 8
pattern_bits = 256


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


def run(command, log_path, timeout, env=None):
    print(f"scan_shift: {os.path.basename(command[0])} (log {log_path})", flush=True)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, env=env)
    except FileNotFoundError:
        fail(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish within {timeout} s")
    if result.returncode != 0:
        fail(f"{command[0]} exited with {result.returncode}, see {log_path}")
    print(f"scan_shift: {os.path.basename(command[0])} took {time.time() - start:.0f} s", flush=True)


def read_chains(report_path, table_path):
    # Take length and parity from the stitch report
    chains = {}
    try:
        with open(report_path) as report:
            lines = report.read().splitlines()
    except OSError as error:
        fail(f"cannot read {report_path}: {error}")
    if not lines or lines[0].split("\t")[:4] != ["chain", "domain", "length", "parity"]:
        fail(f"{report_path} has no chain header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) < 4 or not fields[0].isdigit() or not fields[2].isdigit() or fields[3] not in ("0", "1"):
            fail(f"cannot parse '{line}' in {report_path}")
        chains[int(fields[0])] = {"domain": fields[1], "length": int(fields[2]), "parity": int(fields[3])}
    if sorted(chains) != list(range(chain_count)):
        fail(f"{report_path} lists chains {sorted(chains)}, expected 0 to {chain_count - 1}")

    # Count the stitched order of each chain
    counts = {}
    try:
        with open(table_path) as table:
            header = table.readline().split()
            if header != ["chain", "position", "instance"]:
                fail(f"{table_path} has no chain header")
            for line in table:
                fields = line.split("\t")
                if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
                    fail(f"cannot parse '{line.strip()}' in {table_path}")
                counts[int(fields[0])] = counts.get(int(fields[0]), 0) + 1
    except OSError as error:
        fail(f"cannot read {table_path}: {error}")
    for k, chain in chains.items():
        if counts.get(k, 0) != chain["length"]:
            fail(f"chain {k} has {counts.get(k, 0)} flops in {table_path} but length {chain['length']} "
                 f"in {report_path}")
    return chains


def cell_types(netlist_path):
    # Collect the masters of the top module and whether their instances connect anything
    types = {}
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s*\((.*)$")
    with open(netlist_path) as netlist:
        for line in netlist:
            found = instance.match(line)
            if not found or found.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connected = not found.group(3).startswith(");")
            types[found.group(1)] = types.get(found.group(1), False) or connected
    return types


def write_models(types, top, work, platform):
    # Write Liberty functions as Verilog models
    libraries = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                              "asap7sc7p5t_*_*VT_TT_nldm_*.lib*")))
    libraries = [path for path in libraries if not re.search(r"_SRAM_|FAKE", path)]
    if len(libraries) < 15:
        fail(f"found {len(libraries)} TT Liberty files under {platform}/lib/NLDM, expected 15")
    liberty_models = os.path.join(work, "liberty_cells.v")
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {' '.join(libraries)}; "
         f"write_verilog -noattr {liberty_models}"], os.path.join(work, "yosys.log"), 600)
    with open(liberty_models) as models:
        modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", models.read(), re.M))

    # Wrap clock gates and stub physical-only cells
    extra = os.path.join(work, "extra_cells.v")
    missing = []
    with open(extra, "w") as cells:
        for name, connected in sorted(types.items()):
            if name in modelled or name == "fakeram_256x128" or name == top:
                continue
            if re.match(r"ICGx\w+_ASAP7_75t_(R|L|SL)$", name):
                cells.write(f"module {name} (input CLK, input ENA, input SE, output GCLK);\n"
                            f"    scan_clock_gate_cell u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                            f"endmodule\n")
            elif not connected:
                cells.write(f"module {name} ();\nendmodule\n")
            else:
                missing.append(name)
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return [liberty_models, extra]


def analyse(samples, chains):
    # Find the single delay and inversion at which scan_out repeats scan_in
    failures = 0
    cycles = len(samples)
    for k in range(chain_count):
        ins = [(sample[1] >> k) & 1 for sample in samples]
        outs = [(sample[0] >> k) & 1 for sample in samples]
        matches = []
        for delay in range(1, cycles - pattern_bits + 1):
            differences = sum(outs[t] ^ ins[t - delay] for t in range(delay, cycles))
            if differences == 0:
                matches.append((delay, 0))
            elif differences == cycles - delay:
                matches.append((delay, 1))
        expected = chains[k]
        stitched = f"{expected['length']} flops, parity {expected['parity']}"
        if len(matches) != 1:
            print(f"scan_shift: chain {k} {expected['domain']:8s} stitched {stitched}, "
                  f"{len(matches)} delays match the pattern FAIL", flush=True)
            failures += 1
            continue
        delay, parity = matches[0]
        passed = delay == expected["length"] and parity == expected["parity"]
        print(f"scan_shift: chain {k} {expected['domain']:8s} stitched {stitched}, measured {delay} flops, "
              f"parity {parity}, {cycles - delay} bits compared {'PASS' if passed else 'FAIL'}", flush=True)
        failures += not passed
    return failures


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database with stitched chains")
    source.add_argument("--netlist", help="Verilog netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="3_2_scan_chains.rpt")
    parser.add_argument("--order", help="3_2_scan_chains.tsv, by default beside the database or netlist")
    parser.add_argument("--work", required=True, help="folder for the netlist, models and simulator")
    parser.add_argument("--top", default=os.environ.get("TOP"), help="top module of the netlist, by default $TOP")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    if not arguments.top:
        fail("no top module, give --top or set TOP")

    os.makedirs(arguments.work, exist_ok=True)
    work = os.path.abspath(arguments.work)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    if not os.path.isdir(platform):
        fail(f"no ASAP7 platform at '{platform}', set PLATFORM_DIR or FLOW_HOME")
    order = arguments.order or os.path.join(os.path.dirname(arguments.odb or arguments.netlist),
                                            "3_2_scan_chains.tsv")
    chains = read_chains(arguments.chains, order)
    longest = max(chain["length"] for chain in chains.values())
    print(f"scan_shift: {chain_count} chains of {min(chain['length'] for chain in chains.values())} "
          f"to {longest} flops in {arguments.chains}", flush=True)

    # Write the netlist from the database
    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            fail(f"no database {arguments.odb}")
        netlist = os.path.join(work, "scan_netlist.v")
        environment = dict(os.environ, SCAN_DB=os.path.abspath(arguments.odb), SCAN_NETLIST=netlist)
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
             os.path.join(harness, "write_netlist.tcl")], os.path.join(work, "openroad.log"), 600, environment)
    else:
        netlist = os.path.abspath(arguments.netlist)
    if not os.path.isfile(netlist):
        fail(f"no netlist {netlist}")

    types = cell_types(netlist)
    with open(netlist) as file:
        modules = re.findall(r"^\s*module\s+(\w+)", file.read(), re.M)
    if arguments.top not in modules:
        fail(f"{netlist} defines module {', '.join(modules) or 'none'}, not the top {arguments.top}")
    if not any(name.startswith("SDFH") for name in types):
        fail(f"{netlist} has no SDFH scan flops")
    print(f"scan_shift: {len(types)} cell types in {netlist}", flush=True)
    models = write_models(types, arguments.top, work, platform)

    # Build the testbench
    # Compile the model without C++ optimization, which takes minutes at this size and saves nothing
    # in a run of a few thousand cycles.
    binary = os.path.join(work, "obj", "scan_shift_tb")
    if os.path.exists(binary):
        os.remove(binary)
    run(["verilator", "--binary", "--timing", "-j", str(arguments.jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
         "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
         f"+define+BLOCK_TOP={arguments.top}",
         "--Mdir", os.path.join(work, "obj"), "-o", "scan_shift_tb",
         os.path.join(harness, "scan_shift_tb.sv"), os.path.join(harness, "clock_gate_cell.sv"),
         os.path.join(harness, "fakeram_256x128.sv"), *models, netlist],
        os.path.join(work, "verilator.log"), 1800)

    # Shift a random stream through every chain at once
    # Flops start from random values, so only the single delay that matches the whole stream counts.
    cycles = longest + pattern_bits
    log_path = os.path.join(work, "shift.log")
    run([binary, f"+cycles={cycles}", f"+seed={arguments.seed}", "+verilator+rand+reset+2",
         f"+verilator+seed+{arguments.seed}"], log_path, 600)
    samples = []
    with open(log_path) as log:
        for line in log:
            found = re.match(r"shift (\d+) out ([0-9a-fA-F]{2}) in ([0-9a-fA-F]{2})$", line.strip())
            if found:
                if int(found.group(1)) != len(samples):
                    fail(f"shift cycle {found.group(1)} out of order in {log_path}")
                samples.append((int(found.group(2), 16), int(found.group(3), 16)))
            elif line.startswith("shift"):
                fail(f"cannot parse '{line.strip()}' in {log_path}")
    if len(samples) != cycles:
        fail(f"{log_path} holds {len(samples)} shift cycles, expected {cycles}")

    failures = analyse(samples, chains)
    if failures:
        fail(f"{failures} of {chain_count} chains do not shift as stitched")
    print(f"scan_shift: PASS, {chain_count} chains shift as stitched over {cycles} cycles", flush=True)


if __name__ == "__main__":
    main()
