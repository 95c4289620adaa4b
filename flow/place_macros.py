#!/usr/bin/env python3
# SRAM placement

import os
import re
import sys

import odb

ACC_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PROFILE_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"
ACC_NAME = re.compile(r"^u_acc/u_acc_a([01])_b([0-3])/u_macro$")
PROFILE_NAME = re.compile(r"^u_profile/u_prof_b([0-3])/u_macro$")

# north to south: (accumulator antenna, west bank, middle bank, profile bank, orientation)
ROWS = [
    (0, 0, 1, 0, "R0"),
    (0, 2, 3, 1, "MX"),
    (1, 2, 3, 2, "R0"),
    (1, 0, 1, 3, "MX"),
]

MIN_WEST_STRIP = 780.0
MIN_CENTRAL_BAND = 530.0
SITE_WIDTH = 0.48


def find_macros(block):
    acc, profile = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = inst.getName().replace("\\", "")
        if master == ACC_MASTER and ACC_NAME.match(name):
            antenna, bank = map(int, ACC_NAME.match(name).groups())
            acc[(antenna, bank)] = inst
        elif master == PROFILE_MASTER and PROFILE_NAME.match(name):
            profile[int(PROFILE_NAME.match(name).group(1))] = inst
        elif inst.getMaster().isBlock():
            sys.exit(f"place_macros: unexpected macro {name} ({master})")
    if len(acc) != 8 or len(profile) != 4:
        sys.exit(f"place_macros: found {len(acc)} accumulator and {len(profile)} profile SRAMs, expected 8 and 4")
    return acc, profile


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    box = inst.getBBox()
    # setLocation may place the origin rather than the corner: move the box onto (x, y)
    inst.setLocation(2 * x - box.xMin(), 2 * y - box.yMin())
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        sys.exit(f"place_macros: {inst.getName()} landed at {box.xMin()}, {box.yMin()}")
    inst.setPlacementStatus("FIRM")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: place_macros.py IN.odb OUT.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    halo = round(float(os.environ.get("MACRO_HALO", "10")) * dbu)
    side_halo = round(float(os.environ.get("MACRO_SIDE_HALO", "2")) * dbu)
    channel = round(float(os.environ.get("ROUTING_CHANNEL", "110")) * dbu)
    gap = round(float(os.environ.get("MACRO_GAP", "60")) * dbu)
    site = round(SITE_WIDTH * dbu)

    acc, profile = find_macros(block)
    acc_master = db.findMaster(ACC_MASTER)
    profile_master = db.findMaster(PROFILE_MASTER)
    acc_width, acc_height = acc_master.getWidth(), acc_master.getHeight()
    profile_width, profile_height = profile_master.getWidth(), profile_master.getHeight()

    # columns from the east edge, on the site grid
    # The gaps between neighbours in a row are the only way from the
    # channels into the central band short of the west strip, so they are
    # wider than two halos.
    def snap_down(x):
        return core.xMin() + (x - core.xMin()) // site * site

    profile_x = snap_down(core.xMax() - profile_width)
    middle_x = snap_down(profile_x - gap - acc_width)
    west_x = snap_down(middle_x - gap - acc_width)

    # rows: each pair faces its channel, the outer rows are flush with the core
    north_top = core.yMax()
    north_bottom = north_top - acc_height
    second_top = north_bottom - channel
    south_bottom = core.yMin()
    south_top = south_bottom + acc_height
    third_bottom = south_top + channel
    tops = {0: north_top, 1: second_top}
    bottoms = {2: third_bottom, 3: south_bottom}

    for row, (antenna, west_bank, middle_bank, profile_bank, orient) in enumerate(ROWS):
        if row in tops:
            acc_y = tops[row] - acc_height
            profile_y = tops[row] - profile_height
        else:
            acc_y = bottoms[row]
            profile_y = bottoms[row]
        place(acc[(antenna, west_bank)], west_x, acc_y, orient)
        place(acc[(antenna, middle_bank)], middle_x, acc_y, orient)
        place(profile[profile_bank], profile_x, profile_y, orient)

    # keep-outs, full in front of the pin edges and narrow at the sides
    for inst in list(acc.values()) + list(profile.values()):
        odb.dbBox.create(inst, -side_halo, -halo, side_halo, halo)

    west_strip = (west_x - side_halo - core.xMin()) / dbu
    central_band = (second_top - acc_height - third_bottom - acc_height) / dbu
    print(f"place_macros: west strip {west_strip:.1f} um, central band {central_band:.1f} um, channels {channel / dbu:.1f} um")
    if west_strip < MIN_WEST_STRIP or central_band < MIN_CENTRAL_BAND:
        sys.exit(
            f"place_macros: the core is too small for the plan "
            f"(west strip at least {MIN_WEST_STRIP} um, central band at least {MIN_CENTRAL_BAND} um)"
        )
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
