#!/usr/bin/env python3
# Floorplan check

import re
import sys

import odb

UTILIZATION = 52.0
UTILIZATION_TOLERANCE = 1.0
ASPECT = 1.6
ASPECT_TOLERANCE = 0.03
MIN_WEST_STRIP = 780.0
MIN_CENTRAL_BAND = 530.0
ROUTING_LAYERS = ("Metal2", "Metal5")
SUPPLY_PIN_LAYER = "TopMetal1"
FORBIDDEN_LAYER = "TopMetal2"
ACC_MASTER = "RM_IHPSG13_2P_512x32_c2_bm_bist"
PROFILE_MASTER = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# north to south: expected instances (west to east) and orientation
ROWS = [
    (["u_acc/u_acc_a0_b0/u_macro", "u_acc/u_acc_a0_b1/u_macro", "u_profile/u_prof_b0/u_macro"], "R0"),
    (["u_acc/u_acc_a0_b2/u_macro", "u_acc/u_acc_a0_b3/u_macro", "u_profile/u_prof_b1/u_macro"], "MX"),
    (["u_acc/u_acc_a1_b2/u_macro", "u_acc/u_acc_a1_b3/u_macro", "u_profile/u_prof_b2/u_macro"], "R0"),
    (["u_acc/u_acc_a1_b0/u_macro", "u_acc/u_acc_a1_b1/u_macro", "u_profile/u_prof_b3/u_macro"], "MX"),
]
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antennanp")


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, condition, what, detail=""):
        print(f"check_floorplan: {'ok  ' if condition else 'FAIL'} {what}{': ' + detail if detail else ''}")
        if not condition:
            self.failures += 1


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def name_of(inst):
    return inst.getName().replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: check_floorplan.py PLACED.odb flow/config.mk FLOORPLAN.odb")
    checker = Checker()
    settings = read_settings(sys.argv[2])

    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    um = lambda value: value / dbu  # noqa: E731

    # flow settings
    checker.check(
        (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")) == ROUTING_LAYERS,
        "signal routing layers",
        f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, expected {ROUTING_LAYERS[0]} to {ROUTING_LAYERS[1]}",
    )
    halo_setting = settings.get("MACRO_HALO")
    checker.check(halo_setting is not None and float(halo_setting) > 0, "macro keep-out set", f"MACRO_HALO {halo_setting}")
    halo = round(float(halo_setting or 0) * dbu)
    side_setting = settings.get("MACRO_SIDE_HALO")
    checker.check(side_setting is not None and float(side_setting) > 0, "macro side keep-out set",
                  f"MACRO_SIDE_HALO {side_setting}")
    side_halo = round(float(side_setting or 0) * dbu)

    # core shape
    width, height = um(core.dx()), um(core.dy())
    aspect = width / height
    checker.check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "core aspect east-west",
                  f"{width:.1f} x {height:.1f} um, ratio {aspect:.3f}")

    # utilization over the core
    # The target is the starting utilization, judged on the floorplan with
    # the scan flops swapped in. Repair, the test control trees and hold
    # buffers come later, so the placed figure is reported only.
    area = lambda inst: inst.getMaster().getWidth() * inst.getMaster().getHeight()  # noqa: E731
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().isBlock()]
    cells = [inst for inst in insts if not inst.getMaster().isBlock()
             and not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]
    placed = 100.0 * sum(area(inst) for inst in macros + cells) / (core.dx() * core.dy())
    start_db = odb.dbDatabase.create()
    odb.read_db(start_db, sys.argv[3])
    start_block = start_db.getChip().getBlock()
    start_insts = [inst for inst in start_block.getInsts()
                   if not inst.getMaster().getName().startswith(PHYSICAL_ONLY)]
    start_core = start_block.getCoreArea()
    utilization = 100.0 * sum(area(inst) for inst in start_insts) / (start_core.dx() * start_core.dy())
    checker.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE, "starting utilization",
                  f"{utilization:.2f}% for {len(start_insts)} cells and macros at the floorplan, target {UTILIZATION}%")
    print(f"check_floorplan: placed utilization {placed:.2f}% for {len(cells)} cells and {len(macros)} macros "
          f"(reported, not judged)")

    # macros: rows, orientation, edges
    by_name = {name_of(inst): inst for inst in macros}
    expected = {name for names, _ in ROWS for name in names}
    checker.check(set(by_name) == expected, "SRAM instances",
                  f"missing {sorted(expected - set(by_name))}, unexpected {sorted(set(by_name) - expected)}")
    if set(by_name) != expected:
        sys.exit(1)
    for names, orient in ROWS:
        for name in names:
            inst = by_name[name]
            master = inst.getMaster().getName()
            wanted = PROFILE_MASTER if "prof" in name else ACC_MASTER
            checker.check(master == wanted, f"{name} master", master)
            checker.check(inst.getOrient() == orient, f"{name} orientation", f"{inst.getOrient()}, expected {orient}")
            checker.check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{name} fixed",
                          inst.getPlacementStatus())
            box = inst.getBBox()
            inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and \
                core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
            checker.check(inside, f"{name} inside the core")

    boxes = {name: by_name[name].getBBox() for name in expected}
    north = [boxes[name] for name in ROWS[0][0]]
    second = [boxes[name] for name in ROWS[1][0]]
    third = [boxes[name] for name in ROWS[2][0]]
    south = [boxes[name] for name in ROWS[3][0]]
    checker.check(all(box.yMax() == core.yMax() for box in north), "north row flush with the core")
    checker.check(all(box.yMin() == core.yMin() for box in south), "south row flush with the core")
    checker.check(all(boxes[names[2]].xMax() == core.xMax() for names, _ in ROWS), "profile column flush with the east edge")
    for row in (north, second, third, south):
        ordered = sorted(row, key=lambda box: box.xMin())
        checker.check(ordered == row, "row order west to east")

    west_strip = um(min(box.xMin() for box in boxes.values()) - halo - core.xMin())
    checker.check(west_strip >= MIN_WEST_STRIP, "west strip", f"{west_strip:.1f} um")
    central_band = um(min(box.yMin() for box in second) - max(box.yMax() for box in third))
    checker.check(central_band >= MIN_CENTRAL_BAND, "central band", f"{central_band:.1f} um")
    channel_a0 = um(min(box.yMin() for box in north) - max(box.yMax() for box in second))
    channel_a1 = um(min(box.yMin() for box in third) - max(box.yMax() for box in south))
    planned = float(settings.get("ROUTING_CHANNEL", "0"))
    checker.check(abs(channel_a0 - planned) < 1 and abs(channel_a1 - planned) < 1, "logic channels",
                  f"{channel_a0:.1f} and {channel_a1:.1f} um, planned {planned:.1f}")

    # keep-outs: no cell within the halo of an SRAM
    keep_outs = [(box.xMin() - side_halo, box.yMin() - halo, box.xMax() + side_halo, box.yMax() + halo)
                 for box in boxes.values()]
    intruders = []
    for inst in cells:
        box = inst.getBBox()
        for x1, y1, x2, y2 in keep_outs:
            if box.xMin() < x2 and box.xMax() > x1 and box.yMin() < y2 and box.yMax() > y1:
                intruders.append(name_of(inst))
                break
    checker.check(not intruders, "SRAM keep-outs clear", f"{len(intruders)} cells inside, first {intruders[:3]}")
    unplaced = [name_of(inst) for inst in cells if not inst.isPlaced()]
    checker.check(not unplaced, "cells placed", f"{len(unplaced)} unplaced")

    # signal pins by edge
    west_end = min(box.xMin() for box in boxes.values())
    band_low = max(box.yMax() for box in third)
    band_high = min(box.yMin() for box in second)
    top_tenth = core.yMax() - core.dy() // 10
    max_layer = db.getTech().findLayer(ROUTING_LAYERS[1]).getRoutingLevel()
    for bterm in block.getBTerms():
        name = bterm.getName()
        pins = list(bterm.getBPins())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        if not pins:
            checker.check(False, f"pin {name} placed")
            continue
        box = pins[0].getBBox()
        layer = list(pins[0].getBoxes())[0].getTechLayer()
        x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
        west, east = box.xMin() == die.xMin(), box.xMax() == die.xMax()
        south_edge = box.yMin() == die.yMin()
        if name in ("clk", "rst_n"):
            ok, rule = west and y >= top_tenth, "west edge at the northwest corner"
        elif name.startswith("smp_"):
            ok, rule = west, "west edge"
        elif name.startswith("rpt_"):
            ok, rule = east and band_low <= y <= band_high, "east edge in the central band"
        elif name.startswith(("reg_", "scan_", "tdr_")):
            ok, rule = south_edge and x < west_end, "south edge under the west strip"
        else:
            ok, rule = False, "no rule"
        level = layer.getRoutingLevel()
        ok = ok and 0 < level <= max_layer
        if not ok:
            checker.check(False, f"pin {name}", f"{rule}, on {layer.getName()} at {um(x):.1f}, {um(y):.1f} um")
    checker.check(True, "signal pin sides read")

    # supply pins: six taps per rail on TopMetal1, nothing on TopMetal2
    die_width = um(die.dx())
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        places = []
        if bterm:
            for bpin in bterm.getBPins():
                for box in bpin.getBoxes():
                    edge = "north" if box.yMax() == die.yMax() else "south" if box.yMin() == die.yMin() else "inside"
                    places.append((edge, um((box.xMin() + box.xMax()) / 2), box.getTechLayer().getName()))
        ok = len(places) == 6 and all(layer == SUPPLY_PIN_LAYER for _, _, layer in places)
        for edge in ("north", "south"):
            xs = sorted(x for side, x, _ in places if side == edge)
            targets = [die_width / 6, die_width / 2, 5 * die_width / 6]
            ok = ok and len(xs) == 3 and all(abs(x - t) < 10.0 for x, t in zip(xs, targets))
        checker.check(ok, f"{net_name} tap pins", ", ".join(f"{edge} {x:.1f} {layer}" for edge, x, layer in places))
    forbidden = 0
    for net in block.getNets():
        for swire in net.getSWires():
            forbidden += sum(1 for box in swire.getWires()
                             if not box.isVia() and box.getTechLayer().getName() == FORBIDDEN_LAYER)
    checker.check(forbidden == 0, f"nothing on {FORBIDDEN_LAYER}", f"{forbidden} shapes")

    print(f"check_floorplan: {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
