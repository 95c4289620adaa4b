#!/usr/bin/env python3
# Planned utilization of the fixed core

import json
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_swap import select_flops  # noqa: E402

SCAN_AREA_PER_FLOP = 14.5
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: floorplan_util.py SYNTH.odb OUT.json")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    # count cells the way the floorplan sees them
    cell_area = macro_area = buffer_area = tie_area = 0.0
    cells = buffers = macros = ties = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macro_area += area_um2(master, dbu)
            macros += 1
        elif master.getName().startswith("sg13g2_buf_"):
            buffer_area += area_um2(master, dbu)
            buffers += 1
        else:
            cell_area += area_um2(master, dbu)
            cells += 1
    # the floorplan gives every tied pin its own tie cell
    for inst in block.getInsts():
        if inst.getMaster().getName() not in TIE_CELLS:
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is not None and iterm.isOutputSignal():
                extra = sum(1 for load in net.getITerms() if load.isInputSignal()) - 1
                ties += extra
                tie_area += extra * area_um2(inst.getMaster(), dbu)
    cell_area += tie_area
    gated, _ = select_flops(block)
    flops = len(gated)

    # planned utilization of the fixed core
    utilization = float(os.environ.get("FLOORPLAN_UTILIZATION", "0.52"))
    needed = cell_area + SCAN_AREA_PER_FLOP * flops + macro_area
    die = [float(value) for value in os.environ["DIE_AREA"].split()]
    core_box = [float(value) for value in os.environ["CORE_AREA"].split()]
    width = core_box[2] - core_box[0]
    height = core_box[3] - core_box[1]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]

    figures = {
        "cells": cells,
        "cell_area_um2": round(cell_area, 1),
        "added_ties": ties,
        "added_tie_area_um2": round(tie_area, 1),
        "abc_buffers": buffers,
        "abc_buffer_area_um2": round(buffer_area, 1),
        "scan_flops": flops,
        "macros": macros,
        "macro_area_um2": round(macro_area, 1),
        "core_width_um": round(width, 3),
        "core_height_um": round(height, 3),
        "die_width_um": round(die_width, 3),
        "die_height_um": round(die_height, 3),
        "core_origin_um": [core_box[0], core_box[1]],
        "planned_utilization": round(needed / (width * height), 4),
    }
    with open(sys.argv[2], "w") as handle:
        json.dump(figures, handle, indent=2)
    print(
        f"floorplan_util: {cells} cells, {cell_area:.0f} um2 with {ties} more ties and without {buffers} buffers, "
        f"{flops} flops to swap, macros {macro_area:.0f} um2"
    )
    print(
        f"floorplan_util: core {width:.2f} x {height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
        f"planned utilization {100 * figures['planned_utilization']:.1f}% (plan {100 * utilization:.0f}%)"
    )


if __name__ == "__main__":
    main()
