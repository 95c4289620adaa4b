#!/usr/bin/env python3
# Die and core size from the synthesized netlist

import json
import math
import os
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_swap import select_flops  # noqa: E402

ASPECT = 1.6
SCAN_AREA_PER_FLOP = 14.5
TIE_CELLS = ("sg13g2_tielo", "sg13g2_tiehi")
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78

# Keep the core on the Metal2 and Metal3 track grids, with room for the ring.
MARGIN_X = 36 * 0.48
MARGIN_Y = 42 * 0.42


def area_um2(master, dbu):
    return master.getWidth() * master.getHeight() / dbu / dbu


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: floorplan_size.py SYNTH.odb OUT.mk OUT.json")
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

    # size the core
    needed = cell_area + SCAN_AREA_PER_FLOP * flops + macro_area
    utilization = float(os.environ.get("FLOORPLAN_UTILIZATION", "0.52"))
    core = needed / utilization
    width = math.ceil(math.sqrt(core * ASPECT) / SITE_WIDTH) * SITE_WIDTH
    height = math.ceil(width / ASPECT / ROW_HEIGHT) * ROW_HEIGHT
    die_width = width + 2 * MARGIN_X
    die_height = height + 2 * MARGIN_Y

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
        "core_origin_um": [round(MARGIN_X, 3), round(MARGIN_Y, 3)],
        "planned_utilization": round(needed / (width * height), 4),
    }
    with open(sys.argv[3], "w") as handle:
        json.dump(figures, handle, indent=2)
    with open(sys.argv[2], "w") as handle:
        handle.write(f"DIE_AREA='0 0 {die_width:.3f} {die_height:.3f}'\n")
        handle.write(
            f"CORE_AREA='{MARGIN_X:.3f} {MARGIN_Y:.3f} "
            f"{MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}'\n"
        )

    print(
        f"floorplan_size: {cells} cells, {cell_area:.0f} um2 with {ties} more ties and without {buffers} buffers, "
        f"{flops} flops to swap, macros {macro_area:.0f} um2"
    )
    print(
        f"floorplan_size: core {width:.2f} x {height:.2f} um, die {die_width:.2f} x {die_height:.2f} um, "
        f"planned utilization {100 * figures['planned_utilization']:.1f}%"
    )


if __name__ == "__main__":
    main()
