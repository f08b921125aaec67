#!/usr/bin/env python3
# Restricted ASAP7 cell list

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
FLAVORS = {"RVT": "R", "LVT": "L", "SLVT": "SL"}
CORNERS = ["SS", "TT", "FF"]
MACROS = ["fakeram_256x128"]
DONT_USE_FAMILIES = {"DFFHQ", "DFFLQ"}
SLVT_SHARE_LIMIT = 0.32
CLOCK_DRIVE_MIN = 4

CELL_NAME = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")
DRIVE = re.compile(r"^(?P<family>[A-Z0-9_]+?)x(?P<drive>\d*p\d+|\d+)(?P<suffix>[A-Za-z]*)$")
AND_OR = re.compile(r"^(AOI?\d|OAI?\d|A\dO\d|O\dA\d)")
LIB_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|[{}]', re.S)


class Unreadable(Exception):
    pass


def say(message):
    print(f"cells: {message}", flush=True)


def platform_dir():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise Unreadable("FLOW_HOME is not set")
    path = Path(flow_home) / "platforms" / "asap7"
    if not path.is_dir():
        raise Unreadable(f"no ASAP7 platform at {path}")
    return path


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# Liberty group tree

def liberty_tree(text, source):
    root = {"header": "", "start": 0, "open": 0, "close": len(text), "children": []}
    stack = [root]
    last = 0
    for match in LIB_TOKEN.finditer(text):
        token = match.group()
        if token[0] == '"':
            continue
        if token[0] == "/":
            last = match.end()
            continue
        if token == "{":
            chunk = text[last:match.start()]
            cut = chunk.rfind(";")
            head_start = last + cut + 1 if cut >= 0 else last
            header = re.sub(r"/\*.*?\*/", "", text[head_start:match.start()], flags=re.S)
            header = header.replace("\\\n", " ").strip()
            node = {"header": header, "start": head_start, "open": match.end(),
                    "close": None, "children": []}
            stack[-1]["children"].append(node)
            stack.append(node)
        else:
            if len(stack) == 1:
                raise Unreadable(f"{source}: unbalanced '}}' at offset {match.start()}")
            stack.pop()["close"] = match.start()
        last = match.end()
    if len(stack) != 1:
        raise Unreadable(f"{source}: unclosed group '{stack[-1]['header'][:40]}'")
    return root


def group_name(node):
    match = re.match(r"^(\w+)\s*\((.*)\)$", node["header"], re.S)
    return (match.group(1), match.group(2).strip().strip('"')) if match else (node["header"], "")


def own_text(text, node):
    parts, cursor = [], node["open"]
    for child in node["children"]:
        parts.append(text[cursor:child["start"]])
        cursor = child["close"] + 1
    parts.append(text[cursor:node["close"]])
    return "".join(parts)


def attribute(body, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";\n]*)\"?\s*(;|\n)", body)
    return match.group(1).strip() if match else None


def library_node(root, source):
    libraries = [node for node in root["children"] if group_name(node)[0] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{source}: expected one library group, found {len(libraries)}")
    return libraries[0]


def describe_cell(text, node):
    pins = {}
    sequential = False
    for child in node["children"]:
        kind, name = group_name(child)
        if kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank"):
            sequential = True
        if kind in ("pin", "bus"):
            body = own_text(text, child)
            pins[name] = {
                "direction": attribute(body, "direction"),
                "clock": attribute(body, "clock") == "true",
                "function": attribute(body, "function"),
                "bus": kind == "bus",
            }
    area = attribute(own_text(text, node), "area")
    return {"pins": pins, "sequential": sequential, "area": float(area) if area else None}


def liberty_cells(path):
    text = read_text(path)
    root = liberty_tree(text, path)
    library = library_node(root, path)
    cells = {}
    for node in library["children"]:
        kind, name = group_name(node)
        if kind == "cell":
            cells[name] = dict(describe_cell(text, node), node=node)
    if not cells:
        raise Unreadable(f"{path}: no cell groups")
    return text, cells


# Cell rules

def parse_name(name):
    match = CELL_NAME.match(name)
    if not match:
        return None
    base, vt = match.group("base"), match.group("vt")
    drive = DRIVE.match(base)
    if drive:
        family, code, suffix = drive.group("family"), drive.group("drive"), drive.group("suffix")
        whole, _, fraction = code.partition("p")
        value = float(f"{whole or 0}.{fraction or 0}")
        return {"family": family, "drive": value, "fractional": "p" in code,
                "suffix": suffix, "vt": vt}
    return {"family": base, "drive": None, "fractional": False, "suffix": "", "vt": vt}


def classify(name, lib, lef_class):
    info = parse_name(name)
    if info is None:
        raise Unreadable(f"cannot parse cell name {name}")
    physical = lib is None
    record = dict(info, name=name, physical=physical, lef_class=lef_class,
                  area=None, pins={}, sequential=False, inputs=0, role="logic")
    if not physical:
        record.update(area=lib["area"], pins=lib["pins"], sequential=lib["sequential"])
        inputs = [pin for pin, data in lib["pins"].items() if data["direction"] == "input"]
        outputs = [pin for pin, data in lib["pins"].items() if data["direction"] == "output"]
        record["inputs"] = len(inputs)
        if lib["sequential"]:
            record["role"] = "icg" if info["family"] == "ICG" else "sequential"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = (lib["pins"][outputs[0]]["function"] or "").replace(" ", "")
            if function.strip("()") == inputs[0]:
                record["role"] = "buffer"
            elif function.strip("()") in (f"!{inputs[0]}", f"{inputs[0]}'"):
                record["role"] = "inverter"

    reason = None
    if info["fractional"] and info["family"] != "FILLER":
        reason = "fractional drive"
    elif not physical and AND_OR.match(info["family"]) and record["inputs"] >= 5:
        reason = f"AND-OR gate with {record['inputs']} inputs"
    elif info["vt"] == "SL" and record["role"] in ("sequential", "icg"):
        reason = "SLVT sequential cell"
    elif info["vt"] == "SL" and info["family"].startswith("CK"):
        reason = "SLVT clock cell"
    record["allowed"] = reason is None
    record["reason"] = reason
    record["dont_use"] = reason is None and info["family"] in DONT_USE_FAMILIES and info["drive"] == 4
    record["clock_ok"] = reason is None and (
        record["role"] == "icg"
        or (record["role"] in ("buffer", "inverter") and info["vt"] != "SL"
            and (info["drive"] or 0) >= CLOCK_DRIVE_MIN))
    return record


def pick_libraries(lib_dir):
    chosen = {}
    for corner in CORNERS:
        for flavor in FLAVORS:
            for group in GROUPS:
                found = sorted(lib_dir.glob(f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*"))
                if not found:
                    raise Unreadable(f"no {group} {flavor} {corner} Liberty in {lib_dir}")
                if len(found) > 1:
                    say(f"{len(found)} files for {group} {flavor} {corner}, using {found[0].name}")
                chosen.setdefault(corner, []).append(found[0])
    return chosen


def lef_macros(text, source):
    macros = {}
    pattern = re.compile(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$\n?", re.M | re.S)
    for match in pattern.finditer(text):
        kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
        macros[match.group(1)] = {"span": match.span(), "class": kind.group(1).strip() if kind else None}
    if not macros:
        raise Unreadable(f"{source}: no MACRO blocks")
    return macros


def remove_spans(text, spans):
    pieces, cursor = [], 0
    for start, end in sorted(spans):
        pieces.append(text[cursor:start])
        cursor = end
    pieces.append(text[cursor:])
    return "".join(pieces)


def line_span(text, node):
    start = text.rfind("\n", 0, node["start"]) + 1
    if text[start:node["start"]].strip():
        start = node["start"]
    end = node["close"] + 1
    newline = text.find("\n", end)
    if newline >= 0 and not text[end:newline].strip():
        end = newline + 1
    return start, end


def command_view(args):
    platform = platform_dir()
    lib_dir = platform / "lib" / "NLDM"
    out = Path(args.outdir)
    out.mkdir(parents=True, exist_ok=True)

    # Read cell LEFs
    lef_files, lef_info = {}, {}
    for flavor, tag in FLAVORS.items():
        found = sorted((platform / "lef").glob(f"asap7sc7p5t_28_{tag}_1x_*.lef"))
        if len(found) != 1:
            raise Unreadable(f"expected one {flavor} cell LEF, found {len(found)}")
        text = read_text(found[0])
        lef_files[flavor] = (found[0], text)
        lef_info.update(lef_macros(text, found[0]))
    say(f"{len(lef_info)} LEF macros in {len(lef_files)} cell LEFs")

    # Parse Liberty at every corner
    chosen = pick_libraries(lib_dir)
    parsed, by_corner = {}, {}
    for corner, paths in chosen.items():
        names = set()
        for path in paths:
            text, cells = liberty_cells(path)
            parsed[path] = (text, cells)
            names |= set(cells)
        by_corner[corner] = names
        say(f"{corner}: {len(paths)} Liberty files, {len(names)} cells")
    reference = by_corner["TT"]
    for corner, names in by_corner.items():
        if names != reference:
            raise Unreadable(f"{corner} cells differ from TT: {sorted(names ^ reference)[:5]}")
    lib_by_cell = {}
    for path in chosen["TT"]:
        lib_by_cell.update(parsed[path][1])

    # Classify every cell
    records = {}
    for name, data in sorted(lef_info.items()):
        records[name] = classify(name, lib_by_cell.get(name), data["class"])
    missing = sorted(set(lib_by_cell) - set(records))
    if missing:
        raise Unreadable(f"Liberty cells without LEF: {missing[:5]}")
    odd = [r["name"] for r in records.values() if r["physical"] and "SPACER" not in str(r["lef_class"])
           and "WELLTAP" not in str(r["lef_class"])]
    if odd:
        raise Unreadable(f"LEF-only cells that are neither fill nor tap: {odd[:5]}")

    # Describe the macros
    for macro in MACROS:
        lib_path = lib_dir / f"{macro}.lib"
        lef_path = platform / "lef" / f"{macro}.lef"
        if not lib_path.is_file() or not lef_path.is_file():
            raise Unreadable(f"missing view of {macro}")
        _, cells = liberty_cells(lib_path)
        if macro not in cells:
            raise Unreadable(f"{lib_path}: no cell {macro}")
        records[macro] = {"name": macro, "family": macro, "drive": None, "fractional": False,
                          "suffix": "", "vt": None, "physical": False, "lef_class": "BLOCK",
                          "area": cells[macro]["area"], "pins": cells[macro]["pins"],
                          "sequential": True, "inputs": 0, "role": "macro", "allowed": True,
                          "reason": None, "dont_use": False, "clock_ok": False}

    allowed = sorted(name for name, r in records.items() if r["allowed"])
    removed = sorted(name for name, r in records.items() if not r["allowed"])
    say(f"{len(allowed)} cells kept, {len(removed)} removed")

    # Write restricted Liberty per corner
    for corner, paths in chosen.items():
        folder = out / "lib" / corner
        folder.mkdir(parents=True, exist_ok=True)
        for stale in folder.glob("*.lib"):
            stale.unlink()
        kept = written = 0
        for path in paths:
            text, cells = parsed[path]
            spans = [line_span(text, cell["node"]) for name, cell in cells.items()
                     if not records[name]["allowed"]]
            if len(spans) == len(cells):
                say(f"{corner}: no cell left in {path.name}, not written")
                continue
            kept += len(cells) - len(spans)
            target = folder / path.name.replace(".gz", "")
            target.write_text(remove_spans(text, spans))
            written += 1
        for macro in MACROS:
            (folder / f"{macro}.lib").write_text(read_text(lib_dir / f"{macro}.lib"))
        say(f"{corner}: wrote {written} restricted Liberty files with {kept} cells to {folder}")

    # Write merged cell LEF
    header, bodies = None, []
    for flavor, (path, text) in lef_files.items():
        macros = lef_macros(text, path)
        first = min(data["span"][0] for data in macros.values())
        if header is None:
            header = text[:first]
        for name, data in sorted(macros.items(), key=lambda item: item[1]["span"]):
            if records[name]["allowed"]:
                bodies.append(text[data["span"][0]:data["span"][1]])
    (out / "lef").mkdir(exist_ok=True)
    lef_out = out / "lef" / "asap7_cells_restricted.lef"
    lef_out.write_text(header + "\n".join(bodies) + "\nEND LIBRARY\n")
    say(f"wrote {len(bodies)} LEF macros to {lef_out}")

    # Write lists
    (out / "cells.txt").write_text("".join(f"{name}\n" for name in allowed))
    (out / "removed.txt").write_text(
        "".join(f"{name}\t{records[name]['reason']}\n" for name in removed))
    dont_use = sorted(name for name, r in records.items() if r["dont_use"])
    (out / "dont_use.txt").write_text("".join(f"{name}\n" for name in dont_use))
    (out / "cells.json").write_text(json.dumps(records, indent=1, sort_keys=True))
    say(f"dont_use: {' '.join(dont_use)}")
    reasons = {}
    for name in removed:
        reasons[records[name]["reason"]] = reasons.get(records[name]["reason"], 0) + 1
    for reason, count in sorted(reasons.items()):
        say(f"removed {count:4d}  {reason}")
    return 0


# Netlist reading

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\"[^\"]*\"|[(){}\[\]:;,.=#]")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens, cursor = [], 0
    for match in VERILOG_TOKEN.finditer(text):
        if text[cursor:match.start()].strip():
            raise Unreadable(f"unexpected text near '{text[cursor:match.start()].strip()[:40]}'")
        token = match.group()
        tokens.append(token[1:] if token.startswith("\\") else token)
        cursor = match.end()
    if text[cursor:].strip():
        raise Unreadable(f"unexpected text near '{text[cursor:].strip()[:40]}'")
    return tokens


def constant_bits(token):
    size, _, rest = token.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "")
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = bin(value)[2:]
    else:
        bits = "".join(
            c * per_digit if c.lower() in "xz?" else bin(int(c, 16))[2:].zfill(per_digit)
            for c in digits)
    width = int(size) if size else len(bits)
    bits = bits.zfill(width)[-width:]
    return [f"<const{b}>" for b in bits]


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.aliases = []


def parse_verilog(path):
    tokens = verilog_tokens(read_text(path))
    modules, position = {}, 0

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise Unreadable(f"{path}: expected '{value}', found '{tokens[position]}'")
        position += 1

    def skip_parens():
        nonlocal position
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(module):
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while tokens[position] != "}":
                bits += expression(module)
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        position += 1
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
            else:
                low = high
                position += 3
                return [f"{token}[{high}]"]
            step = -1 if high >= low else 1
            return [f"{token}[{i}]" for i in range(high, low + step, step)]
        declared = module.ranges.get(token)
        if declared is None:
            return [token]
        high, low = declared
        step = -1 if high >= low else 1
        return [f"{token}[{i}]" for i in range(high, low + step, step)]

    while position < len(tokens):
        expect("module")
        module = Module(tokens[position])
        position += 1
        if tokens[position] == "#":
            position += 1
            skip_parens()
        if tokens[position] == "(":
            skip_parens()
        expect(";")
        while tokens[position] != "endmodule":
            keyword = tokens[position]
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                position += 1
                while tokens[position] in ("wire", "reg", "signed"):
                    position += 1
                declared = None
                if tokens[position] == "[":
                    declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if declared:
                        module.ranges[name] = declared
                    if keyword in ("input", "output", "inout"):
                        module.directions[name] = keyword
                    if tokens[position] == "=":
                        position += 1
                        module.aliases.append((expression(module), [name]))
                    if tokens[position] == ",":
                        position += 1
                        continue
                    break
                expect(";")
            elif keyword == "assign":
                position += 1
                left = expression(module)
                expect("=")
                right = expression(module)
                expect(";")
                if len(left) != len(right):
                    right = (right + ["<const0>"] * len(left))[-len(left):]
                module.aliases.append((left, right))
            elif keyword in ("parameter", "localparam", "defparam"):
                while tokens[position] != ";":
                    position += 1
                position += 1
            else:
                master = keyword
                position += 1
                if tokens[position] == "#":
                    position += 1
                    skip_parens()
                instance = tokens[position]
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] != ".":
                        raise Unreadable(f"{path}: instance {instance} uses ordered connections")
                    pin = tokens[position + 1]
                    position += 2
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression(module)
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances.append((instance, master, pins))
        position += 1
        modules[module.name] = module
    if not modules:
        raise Unreadable(f"{path}: no module")
    return modules


class Design:
    def __init__(self):
        self.ports = {}
        self.instances = []


def design_from_verilog(path, records):
    modules = parse_verilog(path)
    used = {master for module in modules.values() for _, master, _ in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: expected one top module, found {tops}")
    top = modules[tops[0]]
    nested = sorted({master for _, master, _ in top.instances if master in modules})
    if nested:
        raise Unreadable(f"{path}: hierarchical netlist ({', '.join(nested[:3])}), flatten it first")

    parent = {}

    def find(bit):
        while parent.get(bit, bit) != bit:
            parent[bit] = parent.get(parent[bit], parent[bit])
            bit = parent[bit]
        return bit

    for left, right in top.aliases:
        for a, b in zip(left, right):
            root_a, root_b = find(a), find(b)
            if root_a != root_b:
                if root_a.startswith("<const"):
                    root_a, root_b = root_b, root_a
                parent[root_a] = root_b

    design = Design()
    for name, direction in top.directions.items():
        declared = top.ranges.get(name)
        bits = [name] if declared is None else [
            f"{name}[{i}]" for i in range(min(declared), max(declared) + 1)]
        for bit in bits:
            design.ports[bit] = (direction, find(bit))
    for instance, master, pins in top.instances:
        record = records.get(master)
        connections = {}
        for pin, bits in pins.items():
            if len(bits) == 1 and not (record and record["pins"].get(pin, {}).get("bus")):
                connections[pin] = find(bits[0])
            else:
                for index, bit in enumerate(bits):
                    connections[f"{pin}[{len(bits) - 1 - index}]"] = find(bit)
        design.instances.append((instance, master, connections))
    return design


ODB_DUMP = r'''
import json, sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    sys.exit("no block in database")
block = chip.getBlock()
ports = {}
for term in block.getBTerms():
    net = term.getNet()
    ports[term.getName()] = [term.getIoType().lower(), net.getName() if net else None]
instances = []
for inst in block.getInsts():
    pins = {}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        net = iterm.getNet()
        if net is not None:
            pins[iterm.getMTerm().getName()] = net.getName()
    instances.append([inst.getName(), inst.getMaster().getName(), pins])
with open(sys.argv[2], "w") as handle:
    json.dump({"ports": ports, "instances": instances}, handle)
'''


def design_from_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        script = Path(scratch) / "dump.py"
        result = Path(scratch) / "design.json"
        script.write_text(ODB_DUMP)
        try:
            run = subprocess.run(["openroad", "-python", "-exit", "-no_splash", str(script),
                                  str(path), str(result)],
                                 capture_output=True, text=True, timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise Unreadable(f"openroad could not read {path}: {error}")
        if run.returncode != 0 or not result.is_file():
            raise Unreadable(f"openroad could not read {path}: {(run.stderr or run.stdout)[-400:]}")
        data = json.loads(result.read_text())
    design = Design()
    for name, (direction, net) in data["ports"].items():
        design.ports[name] = (direction, net)
    design.instances = [tuple(item) for item in data["instances"]]
    if not design.instances:
        raise Unreadable(f"{path}: no instances")
    return design


# Checks

def pin_info(record, pin):
    if record is None:
        return None
    if pin in record["pins"]:
        return record["pins"][pin]
    return record["pins"].get(re.sub(r"\[\d+\]$", "", pin))


def clock_ports(args):
    if args.clock:
        return args.clock
    if not args.design_list:
        raise Unreadable("no design list for the clock ports, set DESIGN or give --design-list or --clock")
    design_list = Path(args.design_list)
    if not design_list.is_file():
        raise Unreadable(f"no design list {design_list}")
    clocks = json.loads(design_list.read_text()).get("clocks") or []
    names = [clock["port"] for clock in clocks if clock.get("port")]
    if not names:
        raise Unreadable(f"{design_list} names no clock port")
    return names


def trace_clocks(design, records, ports):
    loads = {}
    for instance, master, pins in design.instances:
        for pin, net in pins.items():
            loads.setdefault(net, []).append((instance, master, pin))
    outputs = {}
    for instance, master, pins in design.instances:
        record = records.get(master)
        outputs[instance] = [net for pin, net in pins.items()
                             if (pin_info(record, pin) or {}).get("direction") == "output"]

    on_clock, sinks, notes = {}, 0, []
    queue = []
    for port in ports:
        if port not in design.ports:
            raise Unreadable(f"clock port {port} is not in the design")
        queue.append(design.ports[port][1])
    seen = set()
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for name, (direction, port_net) in design.ports.items():
            if port_net == net and direction == "output":
                notes.append(f"clock net {net} reaches output port {name}")
        for instance, master, pin in loads.get(net, []):
            record = records.get(master)
            info = pin_info(record, pin)
            if info is not None and info["direction"] == "output":
                continue
            role = record["role"] if record else "unknown"
            clock_pin = bool(info and info["clock"])
            if role in ("sequential", "macro") and clock_pin:
                sinks += 1
                continue
            passes = role in ("buffer", "inverter", "logic") or (role == "icg" and clock_pin)
            ok = passes and role != "logic" and record["clock_ok"]
            entry = on_clock.setdefault((master, pin), {"count": 0, "ok": ok})
            entry["count"] += 1
            if passes:
                queue.extend(outputs[instance])
    return on_clock, sinks, notes, len(seen)


def command_report(args):
    view = Path(args.view)
    records_path = view / "cells.json"
    listed_path = view / "cells.txt"
    if not records_path.is_file() or not listed_path.is_file():
        raise Unreadable(f"no cell view in {view} (run 'cells.py view {view}' first)")
    records = json.loads(records_path.read_text())
    listed = set(listed_path.read_text().split()) | set(MACROS)
    ports = clock_ports(args)
    source = Path(args.design)
    if not source.is_file():
        raise Unreadable(f"no such file {source}")
    stage = args.stage or source.stem
    say(f"reading {source}")
    if source.suffix == ".odb":
        design = design_from_odb(source)
    elif source.suffix in (".v", ".vg", ".sv") or source.name.endswith(".v.gz"):
        design = design_from_verilog(source, records)
    else:
        raise Unreadable(f"{source}: expected a .v netlist or an .odb database")
    say(f"{len(design.instances)} instances, {len(design.ports)} port bits")

    # Count masters outside the list
    masters = {}
    for _, master, _ in design.instances:
        masters[master] = masters.get(master, 0) + 1
    outside = {master: count for master, count in masters.items() if master not in listed}

    # Trace the clock networks
    on_clock, sinks, notes, clock_nets = trace_clocks(design, records, ports)
    say(f"traced {clock_nets} clock nets from {', '.join(ports)} to {sinks} clock pins")
    if sinks == 0:
        raise Unreadable("no register or macro clock pin found on any clock net")

    # Measure the SLVT share
    logic = slvt = 0
    for master, count in masters.items():
        record = records.get(master)
        if record and (record["physical"] or record["role"] == "macro"):
            continue
        logic += count
        if record and record["vt"] == "SL":
            slvt += count
    share = slvt / logic if logic else 0.0

    bad_clock = sum(entry["count"] for entry in on_clock.values() if not entry["ok"])
    failed = bool(outside) or bad_clock > 0 or share > SLVT_SHARE_LIMIT
    rows = [
        ("check", "value", "limit", "result"),
        ("instances outside the list", str(sum(outside.values())), "0",
         "FAIL" if outside else "pass"),
        ("cells on clock nets not allowed there", str(bad_clock), "0",
         "FAIL" if bad_clock else "pass"),
        ("SLVT share of logic instances", f"{100 * share:.1f}% ({slvt}/{logic})",
         f"{100 * SLVT_SHARE_LIMIT:.0f}%", "FAIL" if share > SLVT_SHARE_LIMIT else "pass"),
    ]
    lines = [f"# Cell list report, {stage}", "", f"Source: {source}", ""]
    lines += table(rows)
    if outside:
        lines += ["", "## Masters outside the list", ""]
        lines += table([("master", "instances", "reason")] + [
            (master, str(count), (records.get(master) or {}).get("reason") or "not in the kit view")
            for master, count in sorted(outside.items())])
    lines += ["", "## Cells on clock nets", ""]
    lines += table([("master", "pin", "instances", "result")] + [
        (master, pin, str(entry["count"]), "pass" if entry["ok"] else "FAIL")
        for (master, pin), entry in sorted(on_clock.items())])
    for note in notes:
        lines.append(f"note: {note}")

    text = "\n".join(lines) + "\n"
    print(text, end="")
    out = Path(args.out) if args.out else source.parent / f"cells_{stage}.md"
    out.write_text(text)
    say(f"wrote {out}")
    say("FAIL" if failed else "PASS")
    return 1 if failed else 0


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    lines = ["| " + " | ".join(cell.ljust(w) for cell, w in zip(row, widths)) + " |" for row in rows]
    lines.insert(1, "|" + "|".join("-" * (w + 2) for w in widths) + "|")
    return lines


def main():
    parser = argparse.ArgumentParser(prog="cells.py")
    commands = parser.add_subparsers(dest="command", required=True)
    view = commands.add_parser("view", help="write the restricted view")
    view.add_argument("outdir")
    report = commands.add_parser("report", help="check a netlist or database against the list")
    report.add_argument("design")
    report.add_argument("--stage")
    report.add_argument("--view", default=os.environ.get("CELL_VIEW", "build/fe/view"))
    report.add_argument("--clock", action="append")
    report.add_argument("--design-list", default=os.environ.get("DESIGN"), help="design file with the clock ports")
    report.add_argument("--out")
    args = parser.parse_args()
    try:
        return command_view(args) if args.command == "view" else command_report(args)
    except Unreadable as error:
        print(f"cells: ERROR {error}", file=sys.stderr)
        return 2
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"cells: ERROR {type(error).__name__}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
