# Layout geometry export

import json
import sys

import odb


def box(shape):
    return [shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()]


def main(source, target):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    shapes = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()),
              "macros": [], "cells": [], "spares": [], "pins": [], "straps": [],
              "dbu": block.getDbUnitsPerMicron()}

    # cells, macros and spares; taps and fillers are left out
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            shapes["macros"].append(box(inst.getBBox()))
        elif inst.getName().startswith("spare_"):
            shapes["spares"].append(box(inst.getBBox()))
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            shapes["cells"].append(box(inst.getBBox()))

    # signal pins and the M6 supply straps
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                kind = "straps" if bterm.getSigType() in ("POWER", "GROUND") else "pins"
                shapes[kind].append(box(shape))

    with open(target, "w") as out:
        json.dump(shapes, out)
    print(f"layout_geometry: {len(shapes['cells'])} cells, {len(shapes['macros'])} macros to {target}")


if __name__ == "__main__":
    main(*sys.argv[1:3])
