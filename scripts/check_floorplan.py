# Floorplan and scan check

import argparse
import re
import sys

import odb

# targets of the specification and the top-level plan
UTILIZATION_PCT = {"lane_slice": 47.0, "control": 54.0}
UTILIZATION_TOLERANCE_PCT = 3.0
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
CHAINS = 8
CHAIN_LIMIT = 1000
CONTROL_WINDOW_UM = 60.0
CHANNEL_UM = 12.0
SLICE_ORIENTS = ("R0", "R0", "MY", "MY")
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
SLVT_LIMIT = 0.35
ECO_CELLS = 400
ECO_CELL_UM2 = 0.15
ROOM_WINDOW_UM = 16.0
SCAN_FLOP = re.compile(r"SDFHx\d_ASAP7_75t_(L|SL|R)$")
REPEATER = re.compile(r"(BUF|INV|HB|DLL)\w*_ASAP7_75t_(L|SL|R)$")

failures = []


def check(ok, message):
    print(f"check_floorplan: {'pass' if ok else 'FAIL'}: {message}", flush=True)
    if not ok:
        failures.append(message)


def settings(path):
    found = {}
    with open(path) as setup:
        for line in setup:
            match = re.match(r"set (\w+) (.+)$", line.strip())
            if match:
                found[match.group(1)] = match.group(2).strip("{} ")
    return found


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def pin_edge(block, bterm):
    die = block.getDieArea()
    edges = set()
    for box in pin_boxes(bterm):
        if box.yMax() == die.yMax():
            edges.add("N")
        if box.yMin() == die.yMin():
            edges.add("S")
        if box.xMin() == die.xMin():
            edges.add("W")
        if box.xMax() == die.xMax():
            edges.add("E")
    return edges


def pin_x(block, bterm):
    boxes = pin_boxes(bterm)
    return microns(block, sum(b.xMin() + b.xMax() for b in boxes) / (2 * len(boxes)))


def check_pins(block, pattern, edge, low, high, what):
    pins = [b for b in block.getBTerms() if re.match(pattern, b.getName())]
    wrong = [b.getName() for b in pins
             if pin_edge(block, b) != {edge} or not low <= pin_x(block, b) <= high]
    check(pins and not wrong,
          f"{len(pins)} {what} pins on the {edge} edge between {low:.1f} and {high:.1f} um"
          + (f", {len(wrong)} outside, e.g. {wrong[0]}" if wrong else ""))


def macro_pin_side(inst):
    # the side of the macro on which its signal pins lie, after its orientation
    box = inst.getBBox()
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getBBox()
        xs.append((pin.xMin() + pin.xMax()) / 2)
        ys.append((pin.yMin() + pin.yMax()) / 2)
    x = sum(xs) / len(xs) - (box.xMin() + box.xMax()) / 2
    y = sum(ys) / len(ys) - (box.yMin() + box.yMax()) / 2
    if abs(x) >= abs(y):
        return "E" if x > 0 else "W"
    return "N" if y > 0 else "S"


def check_keepouts(block, macros, keepout_um):
    # No row may enter the keep-out on a macro's pin side, and once the cells are legal, no
    # cell either. A globally placed cell may still overlap it until the legalizer runs.
    keepout = int(keepout_um * block.getDbUnitsPerMicron())
    row_ys = {row.getOrigin()[1] for row in block.getRows()}
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock()]
    legal = all(c.getLocation()[1] in row_ys for c in cells)
    if not legal:
        print("check_floorplan: note: cells are not legalized yet, so keep-outs are judged by the rows alone")
    for inst in macros:
        box = inst.getBBox()
        side = macro_pin_side(inst)
        zone = {"E": (box.xMax(), box.yMin(), box.xMax() + keepout, box.yMax()),
                "W": (box.xMin() - keepout, box.yMin(), box.xMin(), box.yMax()),
                "N": (box.xMin(), box.yMax(), box.xMax(), box.yMax() + keepout),
                "S": (box.xMin(), box.yMin() - keepout, box.xMax(), box.yMin())}[side]
        rows = [r.getName() for r in block.getRows()
                if overlap(zone, (r.getBBox().xMin(), r.getBBox().yMin(), r.getBBox().xMax(), r.getBBox().yMax()))]
        inside = [c.getName() for c in cells if legal and
                  overlap(zone, (c.getBBox().xMin(), c.getBBox().yMin(), c.getBBox().xMax(), c.getBBox().yMax()))]
        found = rows + inside
        check(not found, f"{inst.getName()}: no row or cell within {keepout_um} um of its pins ({side} side)"
              + (f", {len(found)} found, e.g. {found[0]}" if found else ""))


def next_links(net):
    # scan inputs and output ports that a net reaches through buffers, inverters and delay cells
    flops, ports, frontier, seen = [], [], [net], set()
    while frontier:
        net = frontier.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        ports += [b.getName() for b in net.getBTerms() if b.getIoType() == "OUTPUT"]
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster().getName()
            if iterm.getMTerm().getName() == "SI" and SCAN_FLOP.match(master):
                flops.append(inst)
            elif REPEATER.match(master):
                frontier += [t.getNet() for t in inst.getITerms() if t.isOutputSignal() and t.getNet()]
    return flops, ports


def check_chains(block):
    ports = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_in\[(\d+)\]", bterm.getName())
        if match:
            ports[int(match.group(1))] = bterm
    flops = {i.getName() for i in block.getInsts() if SCAN_FLOP.match(i.getMaster().getName())}
    check(len(ports) == CHAINS, f"{len(ports)} scan chains, {CHAINS} planned")
    seen = set()
    for k in sorted(ports):
        net = ports[k].getNet()
        length = 0
        end = []
        while net is not None:
            loads, end = next_links(net)
            if len(loads) != 1 or loads[0].getName() in seen:
                break
            seen.add(loads[0].getName())
            length += 1
            net = loads[0].findITerm("QN").getNet()
        ok = f"scan_out[{k}]" in end and 0 < length <= CHAIN_LIMIT
        check(ok, f"chain {k}: {length} flops from scan_in[{k}] to {end or 'nowhere'}, at most {CHAIN_LIMIT}")
    check(seen == flops, f"{len(seen)} of {len(flops)} scan flops are on a chain")


def check_layers(block):
    allowed = LAYER_ORDER[:LAYER_ORDER.index(TOP_LAYER) + 1]
    high = [b.getName() for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")
            and any(box.getTechLayer().getName() not in allowed for box in pin_boxes(b))]
    check(not high, f"every signal pin on {TOP_LAYER} or below" + (f", {high[0]} is not" if high else ""))
    for name in ("VDD", "VSS"):
        bterm = block.findBTerm(name)
        layers = {box.getTechLayer().getName() for box in pin_boxes(bterm)} if bterm else set()
        check(layers == {SUPPLY_LAYER}, f"{name} pins on {sorted(layers)}, planned {SUPPLY_LAYER}")
    wires = set()
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    wires.add(wire.getTechLayer().getName())
    above = sorted(w for w in wires if w not in allowed)
    check(not above, f"no wire above {TOP_LAYER}" + (f", found {above}" if above else ""))


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


def check_room(block, anchors, spares, needed_um2, what):
    # free row area in a window around the anchors, and the spare gates there
    if not anchors:
        check(False, f"{what}: no anchor cells found")
        return
    dbu = block.getDbUnitsPerMicron()
    x = sum((a.getBBox().xMin() + a.getBBox().xMax()) / 2 for a in anchors) / len(anchors)
    y = sum((a.getBBox().yMin() + a.getBBox().yMax()) / 2 for a in anchors) / len(anchors)
    half = ROOM_WINDOW_UM * dbu / 2
    window = (x - half, y - half, x + half, y + half)
    rows = sum(overlap(window, (r.getBBox().xMin(), r.getBBox().yMin(), r.getBBox().xMax(), r.getBBox().yMax()))
               for r in block.getRows())
    used = sum(overlap(window, (i.getBBox().xMin(), i.getBBox().yMin(), i.getBBox().xMax(), i.getBBox().yMax()))
               for i in block.getInsts() if not i.getMaster().isBlock())
    free = (rows - used) / dbu / dbu
    near = [s for s in spares if overlap(window, (s.getBBox().xMin(), s.getBBox().yMin(),
                                                  s.getBBox().xMax(), s.getBBox().yMax())) > 0]
    check(free >= needed_um2 and near,
          f"{what}: {free:.1f} um2 free and {len(near)} spare cells within {ROOM_WINDOW_UM} um, "
          f"{needed_um2:.1f} um2 needed")


def slice_windows(control_width):
    # slice windows in control coordinates, from the slice outline that the lane slice wrote
    outline = settings("build/lane_slice/outline.tcl")
    slice_width = float(outline["slice_die_width"])
    top_width = 4 * slice_width + 3 * CHANNEL_UM
    origin = (top_width - control_width) / 2
    windows = []
    for k, orient in enumerate(SLICE_ORIENTS):
        left = k * (slice_width + CHANNEL_UM) - origin
        if orient == "R0":
            left += slice_width - CONTROL_WINDOW_UM
        windows.append((left, left + CONTROL_WINDOW_UM))
    return windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=sorted(UTILIZATION_PCT))
    parser.add_argument("database")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    setup = settings(f"flow/{args.level}/setup.tcl")
    setup.update(settings(f"flow/{args.level}/floorplan.tcl"))
    die = block.getDieArea()
    width = microns(block, die.dx())
    height = microns(block, die.dy())
    print(f"check_floorplan: {args.level} die {width:.2f} x {height:.2f} um", flush=True)

    # flow settings against the targets
    target = UTILIZATION_PCT[args.level]
    check(abs(float(setup["utilization"]) * 100 - target) < 1e-6,
          f"flow utilization setting {setup['utilization']} for a target of {target}%")
    check(setup["signal_layers"].split()[-1] == TOP_LAYER,
          f"flow signal layers {setup['signal_layers']}, top {TOP_LAYER}")

    # Utilization: cells, taps and macros over the core. Before repair and legalization the
    # cells are grown by the floorplan's planned growth, which the later stages add.
    core = block.getCoreArea()
    cell_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
                    if not i.getMaster().isBlock())
    macro_area = sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()
                     if i.getMaster().isBlock())
    row_ys = {row.getOrigin()[1] for row in block.getRows()}
    legal = all(i.getLocation()[1] in row_ys for i in block.getInsts() if not i.getMaster().isBlock())
    growth = 0.0 if legal else float(setup["placement_growth"])
    utilization = 100.0 * (cell_area * (1.0 + growth) + macro_area) / (core.dx() * core.dy())
    what = "utilization" if legal else f"utilization with {growth:.0%} growth"
    check(abs(utilization - target) <= UTILIZATION_TOLERANCE_PCT,
          f"{what} {utilization:.1f}%, target {target}% +- {UTILIZATION_TOLERANCE_PCT}")

    # Vt mix: SLVT at most 35% of the cells
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock()
             and i.getMaster().getType() != "CORE_WELLTAP"]
    slvt = sum(1 for i in cells if i.getMaster().getName().endswith("_ASAP7_75t_SL"))
    check(slvt <= SLVT_LIMIT * len(cells), f"{slvt} of {len(cells)} cells SLVT, at most {SLVT_LIMIT:.0%}")

    # placement status
    unplaced = [i.getName() for i in block.getInsts() if not i.isPlaced()]
    check(not unplaced, f"every instance placed" + (f", {len(unplaced)} are not" if unplaced else ""))

    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    centre = (die.xMin() + die.xMax()) / 2
    if args.level == "lane_slice":
        check(len(macros) == 4, f"{len(macros)} scratchpad SRAMs, 4 planned")
        for inst in macros:
            west = inst.getBBox().xMax() < centre
            orient = "MY" if west else "R0"
            side = macro_pin_side(inst)
            check(inst.getOrient() == orient and side == ("E" if west else "W"),
                  f"{inst.getName()}: {inst.getOrient()} with pins on its {side} side, "
                  f"planned {orient} facing the lanes")
        check_pins(block, r"(mv|ld|st|flag)_", "N", width - CONTROL_WINDOW_UM, width, "control")
        check_pins(block, r"rot_(in|out)_", "S", 0, width, "rotate")
    else:
        check(len(macros) == 2, f"{len(macros)} instruction SRAMs, 2 planned")
        for inst in macros:
            west = inst.getBBox().xMax() < centre
            orient = "MY" if west else "R0"
            side = macro_pin_side(inst)
            end_gap = microns(block, inst.getBBox().xMin() - die.xMin() if west else die.xMax() - inst.getBBox().xMax())
            check(inst.getOrient() == orient and side == ("E" if west else "W") and end_gap < 3.0,
                  f"{inst.getName()}: {inst.getOrient()} with pins on its {side} side, "
                  f"{end_gap:.2f} um from its end, planned {orient} facing the rows")
        spans = sorted((microns(block, m.getBBox().xMin()), microns(block, m.getBBox().xMax())) for m in macros)
        axi = [b for b in block.getBTerms() if b.getName().startswith("axi_")]
        over = [b.getName() for b in axi if any(low < pin_x(block, b) < high for low, high in spans)]
        check_pins(block, r"axi_", "N", 0, width, "AXI")
        spans_text = ", ".join(f"{low:.1f} to {high:.1f}" for low, high in spans)
        check(not over, f"no AXI pin over the SRAMs ({spans_text} um)"
              + (f", {len(over)} are, e.g. {over[0]}" if over else ""))
        for k, (low, high) in enumerate(slice_windows(width)):
            check_pins(block, rf"(mv|ld|st|flag)_s{k}_", "S", low, high, f"slice {k}")
        check_pins(block, r"(rot_ctl|cfg)_", "S", width / 3, 2 * width / 3, "rotate control and ring")

    # room and spares for the late changes
    spares = [i for i in block.getInsts() if i.getName().startswith("spare_")]
    if args.level == "lane_slice":
        lanes = {}
        for inst in block.getInsts():
            match = re.match(r"g_lane\\?\[(\d+)\\?\]\.u_fma\.u_accumulate\.", inst.getName())
            if match:
                lanes.setdefault(int(match.group(1)), []).append(inst)
        check(len(lanes) > 0, f"{len(lanes)} lanes with a multiply-add last stage")
        for lane in sorted(lanes):
            check_room(block, lanes[lane], spares, ECO_CELLS * ECO_CELL_UM2 / len(lanes),
                       f"lane {lane} last stage")
    else:
        counter = [i for i in block.getInsts() if i.getName().startswith("u_load_count.")]
        check_room(block, counter, spares, ECO_CELLS * ECO_CELL_UM2, "load counter")

    check_keepouts(block, macros, float(setup["sram_keepout"]))
    check_layers(block)
    check_chains(block)

    if failures:
        print(f"check_floorplan: {len(failures)} checks failed")
        sys.exit(1)
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
