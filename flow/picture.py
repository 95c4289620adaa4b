#!/usr/bin/env python3
# Placement picture by unit
#
# The OpenROAD GUI cannot write images on this machine, so the picture is
# drawn here from the database.

import os
import struct
import sys
import zlib

import odb

UNITS = {
    "u_sample_window": (230, 25, 75),
    "u_code_unit": (60, 180, 75),
    "u_filter_a0": (0, 130, 200),
    "u_filter_a1": (70, 240, 240),
    "u_acc": (245, 130, 48),
    "u_profile": (145, 30, 180),
    "u_peak": (240, 50, 230),
    "u_reg_file": (128, 128, 0),
    "u_reg_port": (170, 110, 40),
    "u_mbist": (0, 128, 128),
}
OTHER = (120, 120, 120)
MACRO = (200, 200, 200)
OUTLINE = (0, 0, 0)
MARKED = (0, 0, 0)
PIXEL_UM = 2.4
REGION_PIXEL_UM = 0.1


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 6)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: picture.py PLACED.odb OUT.png")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    pixel_um = PIXEL_UM

    # a region in um (BOX="x1 y1 x2 y2") at a finer scale, with the cells
    # whose names start with MARK drawn in black and outlined
    mark = os.environ.get("MARK")
    if os.environ.get("BOX"):
        x1, y1, x2, y2 = (round(float(value) * dbu) for value in os.environ["BOX"].split())
        die = odb.Rect(x1, y1, x2, y2)
        pixel_um = REGION_PIXEL_UM
    scale = pixel_um * dbu
    width, height = int(die.dx() / scale) + 1, int(die.dy() / scale) + 1
    pixels = bytearray([255]) * (width * height * 3)

    def fill(box, colour, outline=False):
        x1, x2 = int((box.xMin() - die.xMin()) / scale), int((box.xMax() - die.xMin()) / scale)
        y1, y2 = int((die.yMax() - box.yMax()) / scale), int((die.yMax() - box.yMin()) / scale)
        for y in range(max(y1, 0), min(y2, height - 1) + 1):
            for x in range(max(x1, 0), min(x2, width - 1) + 1):
                edge = outline and (y in (y1, y2) or x in (x1, x2))
                pixels[(y * width + x) * 3:(y * width + x) * 3 + 3] = bytes(OUTLINE if edge else colour)

    # draw the SRAMs, then the cells coloured by unit, then the core outline
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            fill(inst.getBBox(), MACRO, outline=True)
    counts = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced() or inst.getMaster().getType() == "CORE_SPACER":
            continue
        unit = inst.getName().replace("\\", "").split("/")[0]
        colour = UNITS.get(unit, OTHER)
        counts[unit if unit in UNITS else "other"] = counts.get(unit if unit in UNITS else "other", 0) + 1
        fill(inst.getBBox(), colour)
    marked = []
    for inst in block.getInsts():
        if mark and inst.getName().startswith(mark):
            fill(inst.getBBox(), MARKED, outline=True)
            marked.append(inst.getName())
    if mark and not marked:
        sys.exit(f"picture: no cell named {mark}*")
    core = block.getCoreArea()
    for box in (odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + int(scale)),
                odb.Rect(core.xMin(), core.yMax() - int(scale), core.xMax(), core.yMax()),
                odb.Rect(core.xMin(), core.yMin(), core.xMin() + int(scale), core.yMax()),
                odb.Rect(core.xMax() - int(scale), core.yMin(), core.xMax(), core.yMax())):
        fill(box, OUTLINE)

    write_png(sys.argv[2], width, height, pixels)
    legend = ", ".join(f"{unit} {count}" for unit, count in sorted(counts.items()))
    print(f"picture: {width} x {height} pixels, {pixel_um} um each; cells by unit: {legend}")
    if marked:
        print(f"picture: {len(marked)} cells in black: {', '.join(sorted(marked))}")
    print("picture: colours " + ", ".join(f"{unit} rgb{colour}" for unit, colour in UNITS.items()))


if __name__ == "__main__":
    main()
