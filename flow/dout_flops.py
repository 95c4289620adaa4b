#!/usr/bin/env python3
# SRAM read data flops beside their pins

import os
import re
import sys

import odb

DOUT = re.compile(r"^[AB]_DOUT\[(\d+)\]$")
FLOP = re.compile(r"^sg13g2_s?dfrbpq_")


def fail(message):
    print(f"dout_flops: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: dout_flops.py IN.odb OUT.odb")
    if not os.path.isfile(sys.argv[1]):
        fail(f"no database {sys.argv[1]}")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(float(os.environ.get("MACRO_HALO", "10")) * dbu)
    gap = round(0.5 * dbu)

    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail("no SRAM in the database")
    moved = 0
    for macro in macros:
        box = macro.getBBox()
        pins = 0
        for iterm in macro.getITerms():
            if not DOUT.match(iterm.getMTerm().getName()) or iterm.getNet() is None:
                continue
            pins += 1

            # the one flop that takes this bit
            loads = [load for load in iterm.getNet().getITerms() if load.isInputSignal()]
            flops = [load.getInst() for load in loads if FLOP.match(load.getInst().getMaster().getName())]
            if len(loads) != 1 or len(flops) != 1:
                fail(f"{macro.getName()}/{iterm.getMTerm().getName()} drives {len(loads)} pins, expected one flop")
            flop = flops[0]

            # place it just outside the keep-out, on the side that the pin faces
            found, x, y = iterm.getAvgXY()
            if not found:
                fail(f"{macro.getName()}/{iterm.getMTerm().getName()} has no pin shape")
            master = flop.getMaster()
            edge = round(1.0 * dbu)
            if y - box.yMin() <= edge:
                flop_y = box.yMin() - halo - gap - master.getHeight()
            elif box.yMax() - y <= edge:
                flop_y = box.yMax() + halo + gap
            else:
                fail(f"{macro.getName()}/{iterm.getMTerm().getName()} is not on the north or south edge")
            flop_x = min(max(x - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
            flop_y = min(max(flop_y, core.yMin()), core.yMax() - master.getHeight())
            flop.setLocation(flop_x, flop_y)
            flop.setPlacementStatus("PLACED")
            moved += 1
        if pins != 32:
            fail(f"{macro.getName()} has {pins} connected read data pins, expected 32")
    odb.write_db(db, sys.argv[2])
    print(f"dout_flops: {moved} read data flops placed beside the pins of {len(macros)} SRAMs")


if __name__ == "__main__":
    main()
