#!/usr/bin/env python3
# Buffer trees of the test control nets

import math
import os
import sys

import odb

FANOUT = 8

# scan_en from its port, and test_mode from the test data register
TREES = [
    ("scan_en", "port"),
    ("test_mode", "net"),
]

# cells by level, leaves first; the last serves every level above
LEVEL_CELLS = ["sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
PORT_CELL = "sg13g2_buf_8"


def fail(message):
    print(f"test_trees: {message}")
    sys.exit(1)


def driver_net(block, db, name, kind, supplies):
    """The net that fans out, behind a buffer at the port."""
    if kind == "net":
        net = block.findNet(name)
        if net is None:
            fail(f"no net {name}")
        return net
    bterm = block.findBTerm(name)
    if bterm is None or bterm.getNet() is None:
        fail(f"no port {name} or no net on it")
    net = bterm.getNet()
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("sg13g2_buf_"):
        output = [iterm for iterm in loads[0].getInst().getITerms() if iterm.isOutputSignal()]
        return output[0].getNet()

    # The placer buffers no input held by case analysis, so buffer this one here.
    buffer = new_buffer(block, db.findMaster(PORT_CELL), f"{name}_port_buffer", supplies)
    box = bterm.getBBox()
    place_near(buffer, ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2), block.getCoreArea())
    output = odb.dbNet.create(block, f"{name}_port_buffer_net")
    for iterm in loads:
        iterm.disconnect()
        iterm.connect(output)
    buffer.findITerm("A").connect(net)
    buffer.findITerm("X").connect(output)
    print(f"test_trees: buffered port {name}")
    return output


def new_buffer(block, master, name, supplies):
    if block.findInst(name) or block.findNet(f"{name}_net"):
        fail(f"{name} exists already")
    buffer = odb.dbInst.create(block, master, name)
    for iterm in buffer.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            iterm.connect(supplies[iterm.getSigType()])
    return buffer


def location(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def split(points):
    """Clusters of at most FANOUT points, by recursive bisection across the longer side."""
    if len(points) <= FANOUT:
        return [points]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(points, key=lambda point: (point[axis], point[1 - axis]))
    groups = math.ceil(len(points) / FANOUT)
    first = FANOUT * math.ceil(groups / 2)
    return split(ordered[:first]) + split(ordered[first:])


def place_near(inst, point, core):
    master = inst.getMaster()
    x = min(max(point[0] - master.getWidth() // 2, core.xMin()), core.xMax() - master.getWidth())
    y = min(max(point[1] - master.getHeight() // 2, core.yMin()), core.yMax() - master.getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def build(block, db, net, stem, supplies):
    core = block.getCoreArea()
    drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
    if len(drivers) != 1 or net.getBTerms():
        fail(f"{net.getName()} has {len(drivers)} driving pins and {len(net.getBTerms())} ports")
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    if len(loads) <= FANOUT:
        print(f"test_trees: {net.getName()} drives {len(loads)} pins, no tree needed")
        return 0

    # (x, y, pin) at each level, leaves first
    level = [(*location(iterm), iterm) for iterm in loads]
    depth = 0
    added = 0
    while len(level) > FANOUT:
        master = db.findMaster(LEVEL_CELLS[min(depth, len(LEVEL_CELLS) - 1)])
        upper = []
        for index, cluster in enumerate(split(level)):
            name = f"{stem}_tree_{depth}_{index}"
            buffer = new_buffer(block, master, name, supplies)
            x = sum(point[0] for point in cluster) // len(cluster)
            y = sum(point[1] for point in cluster) // len(cluster)
            place_near(buffer, (x, y), core)
            output = odb.dbNet.create(block, f"{name}_net")
            buffer.findITerm("X").connect(output)
            for _, _, iterm in cluster:
                iterm.disconnect()
                iterm.connect(output)
            upper.append((x, y, buffer.findITerm("A")))
            added += 1
        print(f"test_trees: {net.getName()} level {depth}: {len(upper)} {master.getName()} for {len(level)} pins")
        level = upper
        depth += 1
    for _, _, iterm in level:
        iterm.disconnect()
        iterm.connect(net)
    print(f"test_trees: {net.getName()} root drives {len(level)} pins over {depth} levels, {added} buffers")
    return added


def main():
    if len(sys.argv) != 3:
        fail("usage: test_trees.py IN.odb OUT.odb")
    if not os.path.isfile(sys.argv[1]):
        fail(f"no database {sys.argv[1]}")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    for name in LEVEL_CELLS + [PORT_CELL]:
        if db.findMaster(name) is None:
            fail(f"no master {name}")

    # the supplies, which the flow's global_connect joined before this step
    supplies = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") and net.isSpecial():
            supplies.setdefault(net.getSigType(), net)
    if set(supplies) != {"POWER", "GROUND"}:
        fail("no power or ground net")

    total = 0
    for name, kind in TREES:
        total += build(block, db, driver_net(block, db, name, kind, supplies), name, supplies)
    odb.write_db(db, sys.argv[2])
    print(f"test_trees: {total} buffers added")


if __name__ == "__main__":
    main()
