#!/usr/bin/env python3
# Hold buffer area

import re
import sys

import odb

LIMIT_PCT = 8.0
# repair_timing names the buffers it adds for hold hold1, hold2 and so on;
# the hold step (flow/hold_eco.tcl) names its delay cells hold_eco_0 and on
HOLD_NAME = re.compile(r"^(hold\d+|hold_eco_\d+)$")
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp", "sg13g2_tiehi", "sg13g2_tielo")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: hold_buffers.py DB.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"hold_buffers: no block in {sys.argv[1]}")
    block = chip.getBlock()
    dbu = block.getDbUnitsPerMicron()

    # sum standard-cell area and the hold buffers' share of it
    cell_area = 0.0
    hold_area = 0.0
    hold_count = 0
    masters = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"):
            continue
        if master.getName().startswith(PHYSICAL_ONLY):
            continue
        area = master.getWidth() * master.getHeight() / dbu / dbu
        cell_area += area
        if HOLD_NAME.match(inst.getName()):
            hold_area += area
            hold_count += 1
            masters[master.getName()] = masters.get(master.getName(), 0) + 1

    if cell_area == 0.0:
        sys.exit("hold_buffers: no standard cells found")
    share = 100.0 * hold_area / cell_area
    print(f"hold_buffers: {hold_count} hold buffers, {hold_area:.0f} um2 of {cell_area:.0f} um2 cell area")
    for name, count in sorted(masters.items()):
        print(f"hold_buffers:   {name} {count}")
    verdict = "PASS" if share < LIMIT_PCT else "FAIL"
    print(f"hold_buffers: {share:.2f}% of cell area, limit under {LIMIT_PCT:.0f}%: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
