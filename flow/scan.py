# Nordend-SR scan swap, stitch and regroup

import math
import os
import re
import sys

import odb
from openroad import Design, Tech

step, input_db, output_db = sys.argv[1:4]
reports = os.path.join(os.path.dirname(output_db), "reports")

tech = Tech()
design = Design(tech)
design.readDb(input_db)
block = design.getBlock()
database = block.getDataBase()
chain_count = 8


def fail(message):
    print(f"scan: ERROR {message}")
    sys.exit(1)


def port_net(name):
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"no port {name}")
    if bterm.getNet() is None:
        bterm.connect(odb.dbNet_create(block, name))
    return bterm.getNet()


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def remove_if_unloaded(inst):
    # Drop a placeholder tie cell once its output drives nothing.
    output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
    net = output.getNet()
    loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm != output]
    if net is not None and (loads or net.getBTerms()):
        return False
    odb.dbInst_destroy(inst)
    if net is not None:
        odb.dbNet_destroy(net)
    return True


def swap():
    scan_enable = port_net("scan_en")
    plain = re.compile(r"DFFHQNx([123])_ASAP7_75t_(R|L)$")
    counts = {}
    ties = set()

    # Tie every SI to one low net until the chains are stitched
    tie_master = database.findMaster("TIELOx1_ASAP7_75t_R")
    tie = odb.dbInst_create(block, tie_master, "scan_si_tie")
    tie_net = odb.dbNet_create(block, "scan_si_tie_lo")
    tie.findITerm("L").connect(tie_net)

    # Replace plain flops with their scan twins
    sequential = []
    for inst in list(block.getInsts()):
        name = inst.getMaster().getName()
        found = plain.match(name)
        if not found:
            if re.match(r"(DFF|DHL|DLL|SDF)", name):
                sequential.append(f"{inst.getName()} ({name})")
            continue
        twin = database.findMaster(f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}")
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        inst_name = inst.getName()
        odb.dbInst_destroy(inst)
        scan = odb.dbInst_create(block, twin, inst_name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(scan_enable)
        scan.findITerm("SI").connect(tie_net)
        counts[f"{name} -> {twin.getName()}"] = counts.get(f"{name} -> {twin.getName()}", 0) + 1
    if sequential:
        fail(f"{len(sequential)} sequential cells have no scan twin, e.g. {sequential[:5]}")

    # Drive every clock gate's test enable from scan_en
    gates = 0
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            enable = inst.findITerm("SE")
            old = enable.getNet()
            if old is not None:
                source = driver(old)
                if source is not None and source.getInst().getMaster().getName().startswith("TIE"):
                    ties.add(source.getInst().getName())
                enable.disconnect()
            enable.connect(scan_enable)
            gates += 1
    removed = sum(remove_if_unloaded(block.findInst(name)) for name in sorted(ties))

    for swap_name, count in sorted(counts.items()):
        print(f"scan: swapped {count:6d} {swap_name}")
    print(f"scan: {sum(counts.values())} scan flops, {gates} clock gates on scan_en, {removed} tie cells removed")
    with open(os.path.join(reports, "2_2_scan_swap.rpt"), "w") as report:
        for swap_name, count in sorted(counts.items()):
            report.write(f"{swap_name}\t{count}\n")
        report.write(f"clock_gates_on_scan_en\t{gates}\n")


def clock_root(net, memo):
    # Walk back through clock buffers, inverters and gates to the clock port.
    path = []
    for depth in range(64):
        if net is None:
            return None
        if net.getName() in memo:
            root = memo[net.getName()]
            break
        path.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            root = ports[0]
            break
        source = driver(net)
        if source is None:
            root = None
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|INV|CKINV|HB)", master):
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
        else:
            root = f"cell {inst.getName()} ({master})"
            break
    else:
        root = None
    for name in path:
        memo[name] = root
    return root


def clock_branch(net, memo):
    # Name the nearest clock gate above a flop, or the clock port when no gate is between them.
    path = []
    branch = None
    for depth in range(64):
        if net is None:
            break
        if net.getName() in memo:
            branch = memo[net.getName()]
            break
        path.append(net.getName())
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            branch = ports[0]
            break
        source = driver(net)
        if source is None:
            break
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            branch = inst.getName()
            break
        net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    for name in path:
        memo[name] = branch
    return branch


def group_by_branch(order, branches):
    # Keep each clock gate's flops together in a chain, in their serpentine order.
    # The tree balances gated branches against each other only coarsely, so a hop between two branches
    # is where shift-mode hold is missed; grouping leaves one such hop per branch in the chain.
    rank = {id(flop): number for number, flop in enumerate(order)}
    members = {}
    for flop in order:
        members.setdefault(branches[id(flop)], []).append(rank[id(flop)])
    centre = {branch: sum(ranks) / len(ranks) for branch, ranks in members.items()}
    return sorted(order, key=lambda flop: (centre[branches[id(flop)]], branches[id(flop)], rank[id(flop)]))


def serpentine(flops, band):
    # Order flops up the west half and back down the east half, so a chain starts and ends at the south.
    if not flops:
        return []
    xs = sorted(x for x, y, inst in flops)
    middle = xs[len(xs) // 2]
    west = [flop for flop in flops if flop[0] < middle]
    east = [flop for flop in flops if flop[0] >= middle]

    def bands(group, upward):
        order = sorted(group, key=lambda flop: (math.floor(flop[1] / band), flop[0]))
        rows = {}
        for flop in order:
            rows.setdefault(math.floor(flop[1] / band), []).append(flop)
        result = []
        for number, key in enumerate(sorted(rows, reverse=not upward)):
            result += rows[key] if number % 2 == 0 else rows[key][::-1]
        return result

    return bands(west, True) + bands(east, False)


def stitch():
    dbu = block.getDbUnitsPerMicron()
    memo = {}
    branch_memo = {}
    branches = {}
    domains = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("SDFH"):
            if not inst.isPlaced():
                fail(f"{inst.getName()} is not placed")
            root = clock_root(inst.findITerm("CLK").getNet(), memo)
            if root not in ("core_clk", "reg_clk"):
                fail(f"{inst.getName()} is clocked from {root}, not from core_clk or reg_clk")
            location = inst.getLocation()
            flop = (location[0] / dbu, location[1] / dbu, inst)
            branches[id(flop)] = clock_branch(inst.findITerm("CLK").getNet(), branch_memo)
            domains.setdefault(root, []).append(flop)
    core = domains.get("core_clk", [])
    register = domains.get("reg_clk", [])
    print(f"scan: {len(core)} core_clk flops, {len(register)} reg_clk flops")
    if len(core) < chain_count - 1 or not register:
        fail("too few flops to form the chains")

    # Split core_clk flops into seven columns of equal count
    core.sort(key=lambda flop: (flop[0], flop[1]))
    chains = []
    for k in range(chain_count - 1):
        low = k * len(core) // (chain_count - 1)
        high = (k + 1) * len(core) // (chain_count - 1)
        chains.append(("core_clk", group_by_branch(serpentine(core[low:high], 2.7), branches)))
    chains.append(("reg_clk", group_by_branch(serpentine(register, 2.7), branches)))

    # Stitch each chain from scan_in to scan_out
    # SDFH has only QN, so every flop inverts and the parity is the chain length modulo two.
    buffer_master = database.findMaster("BUFx2_ASAP7_75t_R")
    tie_inst = block.findInst("scan_si_tie")
    rows = []
    for k, (domain, order) in enumerate(chains):
        previous = port_net(f"scan_in[{k}]")
        for x, y, inst in order:
            inst.findITerm("SI").disconnect()
            inst.findITerm("SI").connect(previous)
            previous = inst.findITerm("QN").getNet()
            if previous is None:
                previous = odb.dbNet_create(block, f"scan_q_{inst.getName()}")
                inst.findITerm("QN").connect(previous)
        output = port_net(f"scan_out[{k}]")
        placeholder = driver(output)
        if placeholder is not None:
            placeholder.disconnect()
            remove_if_unloaded(placeholder.getInst())
        buffer = odb.dbInst_create(block, buffer_master, f"scan_out_buf_{k}")
        buffer.findITerm("A").connect(previous)
        buffer.findITerm("Y").connect(output)
        last = order[-1][2].getLocation()
        buffer.setLocation(last[0], last[1])
        buffer.setPlacementStatus("PLACED")
        length = sum(math.hypot(order[i + 1][0] - order[i][0], order[i + 1][1] - order[i][1])
                     for i in range(len(order) - 1))
        changes = sum(branches[id(order[i])] != branches[id(order[i + 1])] for i in range(len(order) - 1))
        rows.append((k, domain, len(order), len(order) % 2, length, order, changes))
        print(f"scan: chain {k} {domain:8s} {len(order):5d} flops, parity {len(order) % 2}, "
              f"{length:8.0f} um of hops, {changes} between clock branches")
    if tie_inst is not None and not remove_if_unloaded(tie_inst):
        fail("scan_si_tie still drives SI pins after stitching")

    # Hold the core chains to 1% of each other
    lengths = [row[2] for row in rows[:chain_count - 1]]
    spread = (max(lengths) - min(lengths)) / max(lengths)
    print(f"scan: core chains {min(lengths)} to {max(lengths)} flops, spread {100 * spread:.2f}%")
    if spread > 0.01:
        fail("core chains differ by more than 1%")

    with open(os.path.join(reports, "3_2_scan_chains.rpt"), "w") as report:
        report.write("chain\tdomain\tlength\tparity\thop_um\tbranch_hops\tfirst\tlast\n")
        for k, domain, count, parity, length, order, changes in rows:
            report.write(f"{k}\t{domain}\t{count}\t{parity}\t{length:.0f}\t{changes}\t{order[0][2].getName()}\t"
                         f"{order[-1][2].getName()}\n")
    with open(os.path.join(os.path.dirname(output_db), "3_2_scan_chains.tsv"), "w") as table:
        table.write("chain\tposition\tinstance\n")
        for k, domain, count, parity, length, order, changes in rows:
            for position, (x, y, inst) in enumerate(order):
                table.write(f"{k}\t{position}\t{inst.getName()}\n")


def clock_nets(net):
    # List the clock nets from a flop's clock pin up to the port, through buffers, inverters and gates.
    nets = []
    for depth in range(64):
        if net is None:
            fail("a clock path ends without a port")
        nets.append(net)
        if any(bterm.getIoType() == "INPUT" for bterm in net.getBTerms()):
            return nets[::-1]
        source = driver(net)
        if source is None:
            fail(f"clock net {net.getName()} has no driver")
        inst = source.getInst()
        if inst.getMaster().getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        else:
            net = next(iterm for iterm in inst.getITerms() if iterm.isInputSignal()).getNet()
    fail(f"clock path above {nets[0].getName()} is longer than 64 nets")


def scan_loads(net):
    # Follow repeaters from a net to the SI pins it reaches, counting inversions.
    found = []
    stack = [(net, 0, [])]
    while stack:
        current, inversions, repeaters = stack.pop()
        for iterm in current.getITerms():
            if iterm.isOutputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SI":
                found.append((inst, inversions, repeaters))
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and len(repeaters) < 16:
                output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
                if output.getNet() is not None:
                    stack.append((output.getNet(), inversions + inst.getMaster().getName().startswith("INV"),
                                  repeaters + [inst]))
    return found


def regroup():
    # Order each chain along the built clock tree.
    # A hop between flops on different leaves of the tree is where the capture clock can be later than the launch
    # clock, and such hops get hold buffers. Within each chain, the flops between the first and the last are
    # sorted depth first along the tree: the flops of one leaf stay together in their stitched order, and the
    # leaves, and every branch above them, follow the mean position of their flops in the stitched chain. The
    # chains keep their members, so their lengths, parities, first and last flops stay as stitched.
    dbu = block.getDbUnitsPerMicron()
    rows = []
    removed = 0
    for k in range(chain_count):
        order = []
        net = port_net(f"scan_in[{k}]")
        seen = set()
        while True:
            loads = scan_loads(net)
            if not loads:
                break
            if len(loads) != 1:
                fail(f"chain {k} forks after {len(order)} flops")
            inst, inversions, repeaters = loads[0]
            if inversions % 2:
                fail(f"chain {k} has an inverting hop into {inst.getName()}")
            if inst.getName() in seen:
                fail(f"chain {k} loops at {inst.getName()}")
            seen.add(inst.getName())
            order.append(inst)
            net = inst.findITerm("QN").getNet()
        if len(order) < 3:
            fail(f"chain {k} has {len(order)} flops")

        def location(inst):
            x, y = inst.getLocation()
            return x / dbu, y / dbu

        def length(flops):
            return sum(math.hypot(location(a)[0] - location(b)[0], location(a)[1] - location(b)[1])
                       for a, b in zip(flops, flops[1:]))

        def leaf_hops(flops):
            return sum(a.findITerm("CLK").getNet().getName() != b.findITerm("CLK").getNet().getName()
                       for a, b in zip(flops, flops[1:]))

        interior = order[1:-1]
        paths = {inst.getName(): [net.getName() for net in clock_nets(inst.findITerm("CLK").getNet())]
                 for inst in interior}
        ranks = {}
        for rank, inst in enumerate(interior):
            for name in paths[inst.getName()]:
                ranks.setdefault(name, []).append(rank)
        centre = {name: sum(values) / len(values) for name, values in ranks.items()}

        def key(item):
            rank, inst = item
            return [(centre[name], name) for name in paths[inst.getName()]] + [(float(rank), "~")]

        grouped = [order[0]] + [inst for rank, inst in sorted(enumerate(interior), key=key)] + [order[-1]]

        # Connect each SI straight to the previous flop's output and drop repeaters left without loads
        previous = None
        for inst in grouped:
            if previous is not None:
                source = previous.findITerm("QN").getNet()
                if source is None:
                    source = odb.dbNet_create(block, f"scan_q_{previous.getName()}")
                    previous.findITerm("QN").connect(source)
                if inst.findITerm("SI").getNet() != source:
                    inst.findITerm("SI").disconnect()
                    inst.findITerm("SI").connect(source)
            previous = inst
        rows.append((k, len(order), length(order), length(grouped), leaf_hops(order), leaf_hops(grouped), grouped))
        print(f"scan: chain {k} {len(order):5d} flops, {length(order):7.0f} um of hops and {leaf_hops(order):4d} "
              f"between clock leaves as stitched, {length(grouped):7.0f} um and {leaf_hops(grouped):4d} regrouped")
    while True:
        dropped = 0
        for inst in list(block.getInsts()):
            if re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and not inst.getMaster().isBlock():
                output = next(pin for pin in inst.getITerms() if pin.isOutputSignal())
                net = output.getNet()
                if net is None or (len(net.getITerms()) == 1 and not net.getBTerms()):
                    if net is not None and net.getSigType() == "CLOCK":
                        continue
                    if remove_if_unloaded(inst):
                        dropped += 1
        removed += dropped
        if dropped == 0:
            break
    print(f"scan: removed {removed} repeaters left without loads")

    with open(os.path.join(reports, "4_1_scan_regroup.rpt"), "w") as report:
        report.write("chain\tlength\thop_um_stitched\thop_um_regrouped\tleaf_hops_stitched\tleaf_hops_regrouped\n")
        for k, count, before, after, hops_before, hops_after, grouped in rows:
            report.write(f"{k}\t{count}\t{before:.0f}\t{after:.0f}\t{hops_before}\t{hops_after}\n")
    with open(os.path.join(os.path.dirname(output_db), "4_1_scan_chains.tsv"), "w") as table:
        table.write("chain\tposition\tinstance\n")
        for k, count, before, after, hops_before, hops_after, grouped in rows:
            for position, inst in enumerate(grouped):
                table.write(f"{k}\t{position}\t{inst.getName()}\n")


if step == "swap":
    swap()
elif step == "stitch":
    stitch()
elif step == "regroup":
    regroup()
else:
    fail(f"unknown step {step}")
design.writeDb(output_db)
print(f"scan: wrote {output_db}")
