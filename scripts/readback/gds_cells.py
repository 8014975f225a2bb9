#!/usr/bin/env python3
# Vidalia-RCU layout top and SRAM cells

import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

SRAM_CELLS = ("fakeregfile_128x64", "fakeregfile_64x64", "fakeram_256x128")


def fail(message):
    print(f"FAIL gds: {message}", flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    # Load the layout
    if not Path(args.gds).is_file():
        fail(f"cannot read {args.gds}")
    print(f"gds: reading {args.gds}", flush=True)
    layout = db.Layout()
    layout.read(args.gds)
    tops = [cell.name for cell in layout.top_cells()]
    print(f"gds: {layout.cells()} cells, top cells {', '.join(tops)}, dbu {layout.dbu} um", flush=True)
    if len(tops) != 1:
        fail(f"{args.gds} has {len(tops)} top cells: {', '.join(tops)}")
    top = layout.top_cell()
    box = top.dbbox()
    report = {"top": top.name, "tops": tops, "cells": layout.cells(), "dbu": layout.dbu,
              "bbox": [box.left, box.bottom, box.right, box.top], "srams": {}}
    print(f"gds: top {top.name}, bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um", flush=True)

    # Count the placements of each SRAM cell under the top, arrays counted element by element
    placements = {name: 0 for name in SRAM_CELLS}
    index_of = {}
    for name in SRAM_CELLS:
        cell = layout.cell(name)
        if cell is not None:
            index_of[cell.cell_index()] = name
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        instance = iterator.current_inst_element().inst()
        name = index_of.get(instance.cell_index)
        if name is not None:
            placements[name] += instance.size() if instance.is_regular_array() else 1
        iterator.next()

    # Check that each SRAM cell is empty: no shapes on any layer and no children
    for name in SRAM_CELLS:
        cell = layout.cell(name)
        if cell is None:
            report["srams"][name] = {"present": False, "instances": 0}
            print(f"gds: {name}: no such cell", flush=True)
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        children = cell.child_cells()
        report["srams"][name] = {"present": True, "instances": placements[name], "shapes": shapes,
                                 "children": children, "empty": shapes == 0 and children == 0}
        print(f"gds: {name}: {placements[name]} instances, {shapes} shapes, {children} child cells", flush=True)
    report["sram_instances"] = sum(placements.values())
    report["written_by"] = str(Path(__file__).resolve())
    Path(args.json).write_text(json.dumps(report, indent=1))
    print(f"gds: {report['sram_instances']} SRAM instances, results in {args.json}", flush=True)


if __name__ == "__main__":
    main()
