#!/usr/bin/env python3
# Signal pin placement

import re
import sys

import odb

HORIZONTAL_LAYER = "Metal3"
VERTICAL_LAYER = "Metal2"
PIN_DEPTH = 1.0
PIN_PITCH = 4.0
CORNER_CLEARANCE = 30.0


def bit_order(name):
    match = re.match(r"^(.*?)(?:\[(\d+)\])?$", name)
    return match.group(1), int(match.group(2) or 0)


def ports(block, *prefixes):
    found = [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]
    chosen = [b for b in found if any(b.getName() == p or b.getName().startswith(p) for p in prefixes)]
    return sorted(chosen, key=lambda b: (prefixes.index(next(p for p in prefixes if b.getName().startswith(p))),
                                         bit_order(b.getName())))


def nearest_track(tracks, value):
    return min(tracks, key=lambda t: abs(t - value))


class Placer:
    def __init__(self, block):
        self.block = block
        self.dbu = block.getDbUnitsPerMicron()
        self.die = block.getDieArea()
        tech = block.getDataBase().getTech()
        self.layers = {name: tech.findLayer(name) for name in (HORIZONTAL_LAYER, VERTICAL_LAYER)}
        self.tracks = {
            HORIZONTAL_LAYER: block.findTrackGrid(self.layers[HORIZONTAL_LAYER]).getGridY(),
            VERTICAL_LAYER: block.findTrackGrid(self.layers[VERTICAL_LAYER]).getGridX(),
        }
        self.placed = set()

    def um(self, value):
        return round(value * self.dbu)

    def pin(self, bterm, edge, position):
        vertical = edge in ("north", "south")
        name = VERTICAL_LAYER if vertical else HORIZONTAL_LAYER
        layer = self.layers[name]
        center = nearest_track(self.tracks[name], position)
        half = layer.getWidth() // 2
        depth = self.um(PIN_DEPTH)
        die = self.die
        if edge == "west":
            box = (die.xMin(), center - half, die.xMin() + depth, center + half)
        elif edge == "east":
            box = (die.xMax() - depth, center - half, die.xMax(), center + half)
        elif edge == "south":
            box = (center - half, die.yMin(), center + half, die.yMin() + depth)
        else:
            box = (center - half, die.yMax() - depth, center + half, die.yMax())
        for old in list(bterm.getBPins()):
            odb.dbBPin.destroy(old)
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, layer, *box)
        bpin.setPlacementStatus("FIRM")
        if center in self.placed:
            sys.exit(f"place_pins: two pins on one track at {center / self.dbu} um")
        self.placed.add(center)

    def spread(self, bterms, edge, start, end):
        """Spread pins evenly from start to end (um), at least PIN_PITCH apart."""
        if not bterms:
            return
        step = (end - start) / max(len(bterms), 1)
        if step < PIN_PITCH:
            sys.exit(f"place_pins: {len(bterms)} pins do not fit on the {edge} edge between {start:.0f} and {end:.0f} um")
        for index, bterm in enumerate(bterms):
            self.pin(bterm, edge, self.um(start + (index + 0.5) * step))

    def stack(self, bterms, edge, center):
        """Place pins PIN_PITCH apart, centred on center (um)."""
        start = center - len(bterms) * PIN_PITCH / 2
        for index, bterm in enumerate(bterms):
            self.pin(bterm, edge, self.um(start + (index + 0.5) * PIN_PITCH))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: place_pins.py IN.odb OUT.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    placer = Placer(block)
    dbu = placer.dbu
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros or any(not inst.isPlaced() for inst in block.getInsts() if inst.getMaster().isBlock()):
        sys.exit("place_pins: place the SRAMs first")

    # the west strip ends at the westmost SRAM
    west_strip_end = min(box.xMin() for box in macros) / dbu
    # the central band lies between the second and third SRAM rows
    middle = (core.yMin() + core.yMax()) / 2
    band_low = max(box.yMax() for box in macros if box.yMax() < middle) / dbu
    band_high = min(box.yMin() for box in macros if box.yMin() > middle) / dbu

    # west: clock and reset at the northwest corner, samples below them
    top = core.yMax() / dbu
    placer.stack(ports(block, "clk", "rst_n"), "west", top - CORNER_CLEARANCE)
    placer.stack(ports(block, "smp_"), "west", top - CORNER_CLEARANCE - 40.0)

    # east: reports in the mouth of the central band
    placer.stack(ports(block, "rpt_"), "east", (band_low + band_high) / 2)

    # south: register port, scan and test data register under the west strip
    south = ports(block, "tdr_", "scan_", "reg_")
    placer.spread(south, "south", core.xMin() / dbu + CORNER_CLEARANCE, west_strip_end - CORNER_CLEARANCE)

    unplaced = [b.getName() for b in block.getBTerms()
                if b.getSigType() not in ("POWER", "GROUND") and not b.getBPins()]
    if unplaced:
        sys.exit(f"place_pins: no rule for {', '.join(unplaced)}")
    print(f"place_pins: {len(placer.placed)} pins placed; central band {band_low:.1f} to {band_high:.1f} um")
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
