# Targets across the levels

import argparse
import csv
import json
import re
import statistics
import sys
from pathlib import Path

import odb

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_floorplan import CHANNEL_UM, SLVT_LIMIT, UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT, microns  # noqa: E402

# The outline is fixed at RTL freeze. The specification asks for about 2.5 to 1 without a
# tolerance and gives the frozen sizes to 0.1 um, so each level is held to those to 0.05 um.
OUTLINES_UM = {"vdsp": (539.8, 226.5), "lane_slice": (126.2, 148.0), "control": (408.3, 32.4)}
OUTLINE_ROUNDING_UM = 0.05
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
CORE_PERIOD_PS = 1176.0
# Registers behind partition ports are held to the top's own registers by the bar that sign-off
# sets for port registers within one level on ASAP7: 5% of the period, at least 30 ps.
PORT_SKEW_PS = max(0.05 * CORE_PERIOD_PS, 30.0)
IR_DROP_PCT = 3.0
RAILS = ["VDD", "VSS"]

failures = []


def check(ok, message):
    print(f"targets: {'pass' if ok else 'FAIL'}: {message}", flush=True)
    if not ok:
        failures.append(message)


def open_block(path):
    if not Path(path).is_file():
        check(False, f"{path} is missing")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    print(f"targets: read {path}", flush=True)
    return db.getChip().getBlock()


def area_um2(block, master):
    return microns(block, master.getWidth()) * microns(block, master.getHeight())


def logic_cells(block):
    # cells of the level's own logic: no macro, partition, tap, fill or decap
    return [i for i in block.getInsts() if not i.getMaster().isBlock()
            and i.getMaster().getType() not in ("CORE_WELLTAP", "CORE_SPACER")]


def check_utilization(level, block):
    core = block.getCoreArea()
    used = sum(area_um2(block, i.getMaster()) for i in block.getInsts()
               if i.getMaster().getType() != "CORE_SPACER")
    share = 100.0 * used / (microns(block, core.dx()) * microns(block, core.dy()))
    # A core far larger than planned misses the target as well, so the share may lie under the
    # target by the floorplan check's tolerance and no more.
    target = UTILIZATION_PCT[level]
    check(target - UTILIZATION_TOLERANCE_PCT <= share <= target,
          f"{level} utilization {share:.2f}% (cells, taps and SRAMs over the core), "
          f"{target - UTILIZATION_TOLERANCE_PCT} to {target}%")


def check_slvt(level, block):
    cells = logic_cells(block)
    slvt = sum(1 for i in cells if i.getMaster().getName().endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells) if cells else float("nan")
    check(cells and slvt <= SLVT_LIMIT * len(cells),
          f"{level} SLVT {slvt} of {len(cells)} cells ({share:.1f}%), at most {SLVT_LIMIT:.0%}")


def check_outline(level, block):
    die = block.getDieArea()
    width, height = microns(block, die.dx()), microns(block, die.dy())
    planned = OUTLINES_UM[level]
    ok = abs(width - planned[0]) <= OUTLINE_ROUNDING_UM and abs(height - planned[1]) <= OUTLINE_ROUNDING_UM
    check(ok, f"{level} outline {width:.3f} x {height:.3f} um ({width / height:.3f} to 1), "
              f"frozen at {planned[0]} x {planned[1]} um ({planned[0] / planned[1]:.3f} to 1)")


def check_channels(block):
    boxes = {}
    for name in SLICES + ["u_control"]:
        inst = block.findInst(name)
        if inst is None:
            check(False, f"no instance {name} in the top")
            return
        boxes[name] = inst.getBBox()
    for west, east in zip(SLICES, SLICES[1:]):
        gap = microns(block, boxes[east].xMin() - boxes[west].xMax())
        check(0 < gap <= CHANNEL_UM, f"channel {west} to {east} {gap:.3f} um, at most {CHANNEL_UM}")
    control = boxes["u_control"]
    gap = microns(block, control.yMin() - max(boxes[name].yMax() for name in SLICES))
    check(0 < gap <= CHANNEL_UM, f"north channel under u_control {gap:.3f} um, at most {CHANNEL_UM}")


def check_port_clocks(paths):
    for path in paths:
        if not Path(path).is_file():
            check(False, f"port register clock arrivals: {path} is missing (run the flat timing with propagated clocks)")
            continue
        # parse every line, failing on one that does not parse
        arrivals = {}
        unparsed = []
        with open(path) as stream:
            reader = csv.reader(stream, delimiter="\t")
            header = next(reader, None)
            if header != ["level", "register", "arrival_ps"]:
                check(False, f"{path}: header {header}, expected level, register and arrival_ps")
                continue
            for row in reader:
                try:
                    level, _, arrival = row
                    arrivals.setdefault(level, []).append(float(arrival))
                except ValueError:
                    unparsed.append(f"line {reader.line_num}: {row}")
        if unparsed:
            check(False, f"{path}: {len(unparsed)} lines not understood, e.g. {unparsed[0]}")
            continue
        top = arrivals.pop("vdsp", [])
        if not top or not arrivals or not any(top):
            check(False, f"{path}: no measured clock arrivals, the clocks were ideal or the file is empty")
            continue

        # every partition instance must have port registers in the file
        for instance in SLICES + ["u_control"]:
            if instance not in arrivals:
                check(False, f"{path}: no port register of {instance}")
        mean = statistics.mean(top)
        print(f"targets: {path}: the top's {len(top)} registers at {mean:.1f} ps on average", flush=True)
        for instance in sorted(arrivals):
            times = arrivals[instance]
            offset = max(abs(time - mean) for time in times)
            check(offset <= PORT_SKEW_PS,
                  f"{instance}: {len(times)} port registers at {min(times):.1f} to {max(times):.1f} ps "
                  f"(mean insertion {statistics.mean(times):.1f} ps), {offset:.1f} ps from the top's mean, "
                  f"at most {PORT_SKEW_PS:.1f}")


def rail_drops(report):
    # sign-off's ir check gives each supply net an item drop/NET whose text starts with the share
    drops = {}
    if not Path(report).is_file():
        check(False, f"{report} is missing")
        return None
    try:
        checks = json.loads(Path(report).read_text()).get("checks", {})
    except ValueError as error:
        check(False, f"{report} is not readable JSON ({error})")
        return None
    items = {item["name"]: item for item in checks.get("ir", {}).get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        match = re.match(r"([-+0-9.eE]+) %", item["text"]) if item and item["status"] != "error" else None
        if not match:
            check(False, f"{report}: no static drop of {rail}" + (f" ({item['text']})" if item else ""))
            return None
        drops[rail] = float(match.group(1))
    return drops


def top_drops(path):
    # the top's own estimate with the bump mesh, written by scripts/own/top_drop.tcl
    if not Path(path).is_file():
        check(False, f"{path} is missing")
        return None
    drops = {}
    for row in csv.DictReader(Path(path).read_text().splitlines(), delimiter="\t"):
        try:
            drops[row["rail"]] = float(row["drop_pct"])
        except (KeyError, TypeError, ValueError):
            check(False, f"{path}: unreadable row {row}")
            return None
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        check(False, f"{path}: no drop of {', '.join(missing)}")
        return None
    return drops


def check_ir(folder, top_drop):
    # Sign-off's figure for the top uses the kit's resistances, which leave out the M8 and M9
    # mesh, so the top's share is the project's own estimate with the mesh.
    reports = {level: rail_drops(Path(folder) / level / "report.json") for level in ("lane_slice", "control", "vdsp")}
    top = top_drops(top_drop)
    if reports["vdsp"] is not None:
        print("targets: sign-off's top drop without the mesh: "
              + ", ".join(f"{rail} {reports['vdsp'][rail]:.3f}%" for rail in RAILS), flush=True)
    if top is None:
        return
    for level in ("lane_slice", "control"):
        drops = reports[level]
        for rail in RAILS if drops else []:
            total = drops[rail] + top[rail]
            check(total <= IR_DROP_PCT, f"{rail} drop {level} {drops[rail]:.3f}% plus top {top[rail]:.3f}% "
                                        f"with the mesh = {total:.3f}%, at most {IR_DROP_PCT}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the lane slice's database")
    parser.add_argument("--control", required=True, help="the control partition's database")
    parser.add_argument("--top", required=True, help="the top's database")
    parser.add_argument("--port-clocks", nargs="+", required=True, help="arrival files of the flat timing runs")
    parser.add_argument("--reports", default="build/signoff", help="the folder of the sign-off runs")
    parser.add_argument("--top-drop", required=True, help="the top's drop estimate with the mesh (drop.tsv)")
    args = parser.parse_args()

    # utilization, Vt mix and outlines
    blocks = {"lane_slice": open_block(args.slice), "control": open_block(args.control), "vdsp": open_block(args.top)}
    for level, block in blocks.items():
        if block is None:
            continue
        if level in UTILIZATION_PCT:
            check_utilization(level, block)
        check_slvt(level, block)
        check_outline(level, block)

    # channels between the partitions
    if blocks["vdsp"] is not None:
        check_channels(blocks["vdsp"])

    # clock arrival at the port registers against the top's
    check_port_clocks(args.port_clocks)

    # static drop of the levels added along each rail
    check_ir(args.reports, args.top_drop)

    if failures:
        print(f"targets: {len(failures)} checks failed")
        sys.exit(1)
    print("targets: all checks passed")


if __name__ == "__main__":
    main()
