# Top-level scan swap and stitching

import argparse
import re
import sys

import odb

FLOP = re.compile(r"DFFHQNx([123])_ASAP7_75t_(L|SL|R)$")
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(L|SL|R)$")
CLOCK_GATE = re.compile(r"ICGx\d+(DC)?_ASAP7_75t_(L|SL|R)$")
CLOCK_BUFFER = re.compile(r"(BUF|INV|CKINV|HB)\w*_ASAP7_75t_(L|SL|R)$")
TIE_CELL = re.compile(r"TIE(HI|LO)x\d_ASAP7_75t_(L|SL|R)$")
SYNC_FIRST = re.compile(r"(^|\.)u_\w+_sync\.stage1\b")
LOCKUP_MASTER = "DLLx1_ASAP7_75t_L"
LOCKUP_PREFIX = "scan_lockup_"
PIPE_MASTER = "SDFHx1_ASAP7_75t_L"
PIPE_PREFIX = "scan_out_pipe_"
CHAIN_LIMIT = 1000
BAND_UM = 10.0

# A chain may be cut up to this fraction of its length early or late to end on a change of
# clock branch, which saves a lockup latch.
CUT_SLACK = 0.02


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_port(inst):
    # Follow the clock pin back through clock gates and buffers to the port.
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        master = source.getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            net = source.getInst().findITerm("CLK").getNet()
        elif CLOCK_BUFFER.match(master):
            net = next((i.getNet() for i in source.getInst().getITerms() if i.isInputSignal()), None)
        else:
            return None
    return None


def clock_branch(inst):
    # The nearest clock gate behind a flop, or its clock port when it is ungated, names its
    # branch of the clock.
    net = inst.findITerm("CLK").getNet()
    for _ in range(32):
        if net is None:
            break
        for bterm in net.getBTerms():
            return bterm.getName()
        source = driver(net)
        if source is None:
            break
        master = source.getInst().getMaster().getName()
        if CLOCK_GATE.match(master):
            return source.getInst().getName()
        if not CLOCK_BUFFER.match(master):
            break
        net = next((i.getNet() for i in source.getInst().getITerms() if i.isInputSignal()), None)
    sys.exit(f"top_scan: the clock of {inst.getName()} reaches no clock gate or port")


def data_source(inst):
    # Return the flop that drives D, directly or through one inverter.
    net = inst.findITerm("D").getNet()
    for _ in range(2):
        source = driver(net) if net is not None else None
        if source is None:
            return None
        if source.getInst().getMaster().isSequential():
            return source.getInst()
        inputs = [i for i in source.getInst().getITerms() if i.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def synchronizer_flops(block):
    # The first stage of each synchronizer keeps its instance name. The second stage is named
    # after the wire it drives, so it is found as the flop that the first stage feeds.
    flops = [inst for inst in block.getInsts() if inst.findITerm("D") is not None]
    first = {inst.getName() for inst in flops if SYNC_FIRST.search(inst.getName())}
    second = set()
    for inst in flops:
        source = data_source(inst)
        if source is not None and source.getName() in first:
            second.add(inst.getName())
    return first | second


def port_bit(block, name, index):
    bterm = block.findBTerm(f"{name}[{index}]")
    if bterm is None:
        sys.exit(f"top_scan: no port {name}[{index}]")
    return bterm


def swap(db, block, enable_port):
    port = block.findBTerm(enable_port)
    if port is None or port.getNet() is None:
        sys.exit(f"top_scan: no port {enable_port}")
    enable = port.getNet()
    keep = synchronizer_flops(block)
    print(f"top_scan: {len(keep)} synchronizer flops stay out of scan: {', '.join(sorted(keep))}")

    # replace each plain flop but the synchronizers by its scan twin
    swapped = 0
    for inst in list(block.getInsts()):
        match = FLOP.match(inst.getMaster().getName())
        if not match or inst.getName() in keep:
            continue
        scan_master = db.findMaster(f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}")
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("D", "CLK", "QN")}
        odb.dbInst.destroy(inst)
        scan_flop = odb.dbInst.create(block, scan_master, name)
        for pin, net in nets.items():
            if net is not None:
                scan_flop.findITerm(pin).connect(net)
        scan_flop.findITerm("SE").connect(enable)
        swapped += 1

    # put the clock gates' test enable on scan_en
    gates = 0
    for inst in block.getInsts():
        if CLOCK_GATE.match(inst.getMaster().getName()):
            inst.findITerm("SE").connect(enable)
            gates += 1
    print(f"top_scan: {swapped} flops swapped, {gates} clock gates on {enable_port}")


def pipeline_outputs(db, block, enable_port, clock_port_name):
    # A partition's chain end reaches its scan_out port through a pipeline flop on the top's
    # clock. In functional mode the port's budget is half the core period, and the partitions'
    # own clock-to-pin time with the route down a channel to the south edge took more than that
    # (-42 ps at SS on the fourth build). The flop leaves the partition a whole cycle and the
    # port a short path from a register beside it. Shift takes one more bit on each such chain.
    master = db.findMaster(PIPE_MASTER)
    if master is None:
        sys.exit(f"top_scan: no master {PIPE_MASTER}")
    enable = block.findBTerm(enable_port).getNet()
    clock_bterm = block.findBTerm(clock_port_name)
    if enable is None or clock_bterm is None or clock_bterm.getNet() is None:
        sys.exit(f"top_scan: no nets on {enable_port} and {clock_port_name}")
    added = 0
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_out\[(\d+)\]", bterm.getName())
        net = bterm.getNet()
        if not match or net is None:
            continue
        source = driver(net)
        if source is None or not source.getInst().getMaster().isBlock():
            continue
        name = f"{PIPE_PREFIX}{match.group(1)}"
        if block.findInst(name) is not None:
            sys.exit(f"top_scan: {name} exists already")
        flop = odb.dbInst.create(block, master, name)
        bterm.disconnect()

        # The chain end's net kept the port's name, which a netlist would then read as the port.
        net.rename(f"{name}_d")
        flop.findITerm("D").connect(net)
        flop.findITerm("SI").connect(net)
        flop.findITerm("SE").connect(enable)
        flop.findITerm("CLK").connect(clock_bterm.getNet())
        output = odb.dbNet.create(block, f"{name}_q")
        flop.findITerm("QN").connect(output)
        bterm.connect(output)
        added += 1
    print(f"top_scan: {added} partition chain ends behind pipeline flops on {clock_port_name}")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    (ax, ay), (bx, by) = centre(a), centre(b)
    return abs(ax - bx) + abs(ay - by)


def snake_key(point, band):
    # Walk columns of the die from west to east, turning at each end, so that a chain follows
    # the strip instead of crossing it band by band.
    x, y = point
    column = x // band
    return (column, y if column % 2 == 0 else -y)


def branch_order(flops, branches, dbu):
    band = int(BAND_UM * dbu)

    # group the flops by clock branch, each group along its own snake
    groups = {}
    for flop in flops:
        groups.setdefault(branches[flop.getName()], []).append(flop)
    for members in groups.values():
        members.sort(key=lambda inst: snake_key(centre(inst), band))

    # Start at the group that the snake meets first, then keep taking the group with the
    # nearest end, entering it from that end.
    left = set(groups)
    first = min(left, key=lambda name: (snake_key(centre(groups[name][0]), band), name))
    ordered = list(groups[first])
    left.remove(first)
    while left:
        tail = ordered[-1]
        _, name, end = min((distance(tail, groups[name][end]), name, end) for name in left for end in (0, -1))
        ordered += groups[name] if end == 0 else groups[name][::-1]
        left.remove(name)
    return ordered


def cut_chains(ordered, branches, count):
    # Cut into equal chains, moving a cut to a nearby change of branch where there is one.
    slack = int(len(ordered) / count * CUT_SLACK)
    changes = [k for k in range(1, len(ordered))
               if branches[ordered[k - 1].getName()] != branches[ordered[k].getName()]]
    cuts = [0]
    for k in range(1, count):
        ideal = len(ordered) * k // count
        near = [c for c in changes if abs(c - ideal) <= slack and c > cuts[-1]]
        cuts.append(min(near, key=lambda c: abs(c - ideal)) if near else ideal)
    cuts.append(len(ordered))
    return [ordered[cuts[k]:cuts[k + 1]] for k in range(count)]


def remove_lockups(block):
    removed = 0
    for inst in list(block.getInsts()):
        if inst.getName().startswith(LOCKUP_PREFIX) and inst.getMaster().getName() == LOCKUP_MASTER:
            output = inst.findITerm("Q").getNet()
            odb.dbInst.destroy(inst)
            if output is not None and not any(True for _ in output.getITerms()) \
                    and not any(True for _ in output.getBTerms()):
                odb.dbNet.destroy(output)
            removed += 1
    return removed


def add_lockup(block, master, name, launch, data):
    # The latch is open while the launching branch's clock is low, so it holds the launched
    # bit over the first half of the next cycle, past any skew of the capturing branch.
    latch = odb.dbInst.create(block, master, name)
    latch.findITerm("CLK").connect(launch.findITerm("CLK").getNet())
    latch.findITerm("D").connect(data)
    output = odb.dbNet.create(block, f"{name}_q")
    latch.findITerm("Q").connect(output)

    # place it beside the launching flop, inside the core; the legalizer finds its site
    core = block.getCoreArea()
    x, y = launch.getLocation()
    x = min(x + launch.getMaster().getWidth(), core.xMax() - master.getWidth())
    latch.setLocation(x, y)
    latch.setPlacementStatus("PLACED")
    return output


def stitch(db, block, chains, order):
    dbu = block.getDbUnitsPerMicron()
    flops = [i for i in block.getInsts() if SCAN_FLOP.match(i.getMaster().getName())
             and not i.getName().startswith(PIPE_PREFIX)]
    lockup_master = db.findMaster(LOCKUP_MASTER)
    if lockup_master is None:
        sys.exit(f"top_scan: no master {LOCKUP_MASTER}")

    # sort the scan flops by clock domain, and find each one's clock branch
    domains = {clock: [] for clock in chains}
    for flop in flops:
        clock = clock_port(flop)
        if clock not in domains:
            sys.exit(f"top_scan: {flop.getName()} is clocked from {clock}, which has no chain")
        domains[clock].append(flop)
    branches = {flop.getName(): clock_branch(flop) for flop in flops}

    # drop any earlier chains and lockup latches of the top
    outputs = [port_bit(block, "scan_out", k) for ks in chains.values() for k in ks]
    old_nets = {bterm.getNet() for bterm in outputs if bterm.getNet() is not None}
    for flop in flops:
        flop.findITerm("SI").disconnect()
    for bterm in outputs:
        bterm.disconnect()
    removed = remove_lockups(block)
    if removed:
        print(f"top_scan: {removed} earlier lockup latches removed")

    longest = 0
    latches = 0
    for clock, indices in chains.items():
        members = domains[clock]
        count = len(indices)
        print(f"top_scan: {len(members)} flops on {len({branches[f.getName()] for f in members})} "
              f"clock branches of {clock}")
        if order == "placement":
            unplaced = [i.getName() for i in members if not i.isPlaced()]
            if unplaced:
                sys.exit(f"top_scan: {len(unplaced)} scan flops are not placed, e.g. {unplaced[0]}")
            domain_chains = cut_chains(branch_order(members, branches, dbu), branches, count)
        else:
            ordered = sorted(members, key=lambda i: i.getName())
            domain_chains = [ordered[len(ordered) * n // count:len(ordered) * (n + 1) // count]
                             for n in range(count)]

        # Stitch each chain to its port pair, with a lockup latch wherever the clock branch
        # changes. Before placement there is no clock skew to guard against, so none is added.
        for index, chain in zip(indices, domain_chains):
            if len(chain) > CHAIN_LIMIT:
                sys.exit(f"top_scan: chain {index} would hold {len(chain)} flops, at most {CHAIN_LIMIT}")
            if chain and SYNC_FIRST.search(chain[-1].getName()):
                sys.exit(f"top_scan: chain {index} would end on synchronizer stage {chain[-1].getName()}")
            scan_in = port_bit(block, "scan_in", index)
            previous = scan_in.getNet()
            if previous is None:
                previous = odb.dbNet.create(block, scan_in.getName())
                scan_in.connect(previous)
            changes = 0
            wire = 0
            for n, flop in enumerate(chain):
                if n > 0:
                    wire += distance(chain[n - 1], flop)
                    if branches[chain[n - 1].getName()] != branches[flop.getName()]:
                        changes += 1
                        if order == "placement":
                            previous = add_lockup(block, lockup_master, f"{LOCKUP_PREFIX}{index}_{changes}",
                                                  chain[n - 1], previous)
                            latches += 1
                flop.findITerm("SI").connect(previous)
                previous = flop.findITerm("QN").getNet()
                if previous is None:
                    previous = odb.dbNet.create(block, f"{flop.getName()}_scan")
                    flop.findITerm("QN").connect(previous)
            port_bit(block, "scan_out", index).connect(previous)
            longest = max(longest, len(chain))
            ends = f", {chain[0].getName()} to {chain[-1].getName()}" if chain else ""
            length = f", {wire / dbu:.0f} um" if order == "placement" else ""
            print(f"top_scan: chain {index} on {clock}: {len(chain)} flops, {changes} branch changes"
                  f"{length}{ends}")

    # remove the tie cells that held the unstitched outputs, once nothing else reads them
    for net in old_nets:
        if any(True for _ in net.getBTerms()) or any(t.isInputSignal() for t in net.getITerms()):
            continue
        for iterm in list(net.getITerms()):
            if TIE_CELL.match(iterm.getInst().getMaster().getName()):
                odb.dbInst.destroy(iterm.getInst())
        if not any(True for _ in net.getITerms()):
            odb.dbNet.destroy(net)
    print(f"top_scan: {len(flops)} flops in {sum(len(v) for v in chains.values())} chains, longest {longest}, "
          f"{latches} lockup latches")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--swap", metavar="ENABLE_PORT", help="swap the flops in first, enabled by this port")
    parser.add_argument("--pipeline", metavar="CLOCK_PORT",
                        help="put a flop on this clock between each partition's scan output and its port")
    parser.add_argument("--order", choices=("name", "placement"), required=True)
    parser.add_argument("--chain", action="append", required=True, metavar="CLOCK=INDEX,...",
                        help="the scan port pairs that a clock domain's flops fill")
    args = parser.parse_args()

    chains = {}
    for item in args.chain:
        clock, _, indices = item.partition("=")
        chains[clock] = [int(k) for k in indices.split(",")]

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    if args.swap:
        swap(db, block, args.swap)
    if args.pipeline:
        pipeline_outputs(db, block, args.swap or "scan_en", args.pipeline)
    stitch(db, block, chains, args.order)
    odb.write_db(db, args.target)


if __name__ == "__main__":
    main()
