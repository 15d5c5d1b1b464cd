# GDS stream of a routed level

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts.")
    parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cell and macro LEFs")
    parser.add_argument("--cells", action="append", default=[], help="GDS of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may stay without a layout (regular expression)")
    parser.add_argument("--block", action="append", default=[],
                        help="a hardened block's cell, whose instances are checked against the DEF's places")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_path")
    parser.add_argument("gds_path")
    options = parser.parse_args()

    # Give the reader the LEFs by absolute path. The kit's .lyt names its technology LEF
    # relative to the DEF's folder, and a DEF read from elsewhere then loses its vias with
    # only a warning.
    technology = db.Technology()
    technology.load(options.tech)
    load = technology.load_layout_options
    load.lefdef_config.lef_files = options.lef
    load.lefdef_config.read_lef_with_def = False

    # the DEF's place of every hardened block, each of which must stand there once
    places = block_places(options.def_path, set(options.block))
    for name, keys in places.items():
        if not keys:
            sys.exit(f"gds: the DEF places no {name}")

    layout = db.Layout()
    print(f"gds: reading {options.def_path}", flush=True)
    layout.read(options.def_path, load)
    if not layout.has_cell(options.top):
        sys.exit(f"gds: no cell {options.top} in {options.def_path}")
    top_index = layout.cell(options.top).cell_index()

    # Clear the cells' LEF views, keeping the vias that the reader made as cells, and read the
    # cells' layouts into their place.
    for cell in layout.each_cell():
        if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in options.cells:
        print(f"gds: merging {path}", flush=True)
        layout.read(path)

    # Put each hardened block where the DEF places it: the lower left of its outline at the
    # component's point, in every orientation. KLayout's reader put the top's two FN (mirrored)
    # slices one outline's width west of that point, over their neighbours, and the sign-off
    # LVS check found them out of place.
    if options.block:
        moved = 0
        for inst in layout.cell(options.top).each_inst():
            name = inst.cell.name
            if name not in options.block:
                continue
            box = inst.dbbox()
            disp = inst.dcplx_trans.disp
            key = next((k for k in places[name] if abs(k[0] - box.left) < 1e-4 and abs(k[1] - box.bottom) < 1e-4), None)
            if key is None:
                key = next((k for k in places[name] if abs(k[0] - disp.x) < 1e-4 and abs(k[1] - disp.y) < 1e-4), None)
                if key is None:
                    sys.exit(f"gds: a {name} at {box} matches no place of the DEF")
                inst.transform(db.DTrans(key[0] - box.left, key[1] - box.bottom))
                moved += 1
            places[name].remove(key)
        left = [f"{name} at {key}" for name, keys in places.items() for key in keys]
        if left:
            sys.exit(f"gds: no instance at the DEF's places {left}")
        print(f"gds: {moved} hardened blocks moved to their DEF places", flush=True)

    # copy the design's tree alone into the output
    output = db.Layout()
    output.dbu = layout.dbu
    top = output.create_cell(options.top)
    top.copy_tree(layout.cell(options.top))

    # Stop on a cell without a layout, other than those allowed, and on stray top cells.
    errors = 0
    allowed = re.compile(options.allow_empty) if options.allow_empty else None
    empty = sorted({cell.name for cell in output.each_cell() if cell.is_empty()})
    for name in empty:
        if allowed and allowed.fullmatch(name):
            print(f"gds: {name} has no layout and stays a black box")
        else:
            print(f"gds: ERROR {name} has no layout")
            errors += 1
    for cell in output.top_cells():
        if cell.name != options.top:
            print(f"gds: ERROR stray top cell {cell.name}")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, nothing written")

    output.write(options.gds_path)
    cells = sum(1 for _ in output.each_cell())
    print(f"gds: wrote {options.gds_path}, {cells} cells", flush=True)


def block_places(def_path, blocks):
    """Return, for each block cell, the DEF's component points in microns."""
    places = {name: [] for name in blocks}
    scale = None
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as source:
        for line in source:
            if scale is None:
                units = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if units:
                    scale = float(units.group(1))
                continue
            found = pattern.match(line)
            if found and found.group(2) in blocks:
                places[found.group(2)].append((int(found.group(3)) / scale, int(found.group(4)) / scale))
    if scale is None:
        sys.exit(f"gds: no UNITS line in {def_path}")
    return places


if __name__ == "__main__":
    main()
