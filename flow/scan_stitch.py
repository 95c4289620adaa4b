#!/usr/bin/env python3
# Scan chain stitch

import json
import math
import os
import re
import sys
from collections import defaultdict

import odb

SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
STAGGER = re.compile(r"u_test_ctrl/stagger\b")
SYNC_FIRST = re.compile(r"(.*)/stage1(\$.*)?$")
LOCKUP = "sg13g2_dllrq_1"
TIE_HIGH = "sg13g2_tiehi"
PORT_BUFFER = "sg13g2_buf_1"
SCAN_ENABLE = "scan_en"
GROUPS = 4
CHAINS_PER_GROUP = 4
NEIGHBOURS = 8


# macros take part as opaque storage
MACRO = {"pins": {}, "sequential": True, "clock_gate": False}


def fail(message):
    sys.exit(f"scan_stitch: FAIL {message}")


def plain(name):
    return name.replace("\\", "")


# Liberty cells and pin functions

def read_liberty(path):
    if not os.path.isfile(path):
        fail(f"no Liberty file {path}")
    cells = {}
    stack = []
    opener = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = opener.match(line)
            if match:
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cells[name] = {"pins": {}, "sequential": False, "clock_gate": False}
                elif kind in ("ff", "latch", "statetable") and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["sequential"] = True
                elif kind == "pin" and len(stack) == 3 and stack[1][0] == "cell":
                    cells[stack[1][1]]["pins"][name] = {}
            else:
                match = attribute.match(line)
                if match and len(stack) == 3 and stack[2][0] == "pin" and stack[1][0] == "cell":
                    cells[stack[1][1]]["pins"][stack[2][1]][match.group(1)] = match.group(2).strip()
                elif match and len(stack) == 2 and match.group(1) == "clock_gating_integrated_cell":
                    cells[stack[1][1]]["clock_gate"] = True
            for _ in range(line.count("}")):
                if not stack:
                    fail(f"unbalanced braces in {path}")
                stack.pop()
    if stack or not cells:
        fail(f"cannot parse {path}")
    for cell in cells.values():
        for pin in cell["pins"].values():
            if "function" in pin:
                pin["expression"] = parse_function(pin["function"])
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        fail(f"cannot parse Liberty function {text}")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        terms = [xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def xor():
        terms = [both()]
        while peek() == "^":
            take()
            terms.append(both())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def both():
        terms = [unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def unary():
        token = take()
        if token == "!":
            node = ("not", [unary()])
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced Liberty function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"cannot parse Liberty function {text}")
        while peek() == "'":
            take()
            node = ("not", [node])
        return node

    tree = either()
    if position != len(tokens):
        fail(f"cannot parse Liberty function {text}")
    return tree


def evaluate(node, value_of):
    """Three-valued: 0, 1 or None for unknown."""
    kind, body = node
    if kind == "const":
        return body
    if kind == "pin":
        return value_of(body)
    values = [evaluate(child, value_of) for child in body]
    if kind == "not":
        return None if values[0] is None else 1 - values[0]
    if kind == "and":
        return 0 if 0 in values else (None if None in values else 1)
    if kind == "or":
        return 1 if 1 in values else (None if None in values else 0)
    if None in values:
        return None
    return sum(values) % 2


def output_pins(cell):
    return {name: pin for name, pin in cell["pins"].items() if pin.get("direction") == "output"}


def input_pins(cell):
    return [name for name, pin in cell["pins"].items() if pin.get("direction") == "input"]


def repeater(cell):
    """Input pin and inversion of a buffer or inverter, else None."""
    outputs = output_pins(cell)
    inputs = input_pins(cell)
    if cell["sequential"] or len(outputs) != 1 or len(inputs) != 1:
        return None
    expression = next(iter(outputs.values())).get("expression")
    if expression == ("pin", inputs[0]):
        return inputs[0], 0
    if expression == ("not", [("pin", inputs[0])]):
        return inputs[0], 1
    return None


# netlist walks

class Netlist:
    def __init__(self, block, cells):
        self.block = block
        self.cells = cells
        self.memo = {}
        self.drivers = {}

    def cell(self, inst):
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            return MACRO
        if name not in self.cells:
            fail(f"{name} of {inst.getName()} is not in the Liberty file")
        return self.cells[name]

    def driver(self, net):
        """Driver of a net, looked up once; the stitch reads it before any edit."""
        key = net.getId()
        if key not in self.drivers:
            found = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    found = iterm
                    break
            for bterm in net.getBTerms():
                if found is None and bterm.getIoType() == "INPUT":
                    found = bterm
            self.drivers[key] = found
        return self.drivers[key]

    def clock_source(self, inst, pin="CLK"):
        """Clock gate and root (mux output or port) behind a clock pin."""
        net = inst.findITerm(pin).getNet()
        gate = None
        while net is not None:
            driver = self.driver(net)
            if driver is None:
                return gate, None
            if isinstance(driver, odb.dbBTerm):
                return gate, driver.getName()
            owner = driver.getInst()
            cell = self.cell(owner)
            if cell["clock_gate"] and gate is None:
                gate = owner
                clock = [name for name, pin in cell["pins"].items() if pin.get("clock_gate_clock_pin") == "true"]
                net = owner.findITerm(clock[0]).getNet()
            elif repeater(cell):
                net = owner.findITerm(repeater(cell)[0]).getNet()
            else:
                return gate, owner.getName()
        return gate, None

    def value(self, net, state, known):
        """Logic value of a net, given the values that `known` gives to drivers."""
        if net is None:
            return None
        key = (net.getId(), state)
        if key in self.memo:
            return self.memo[key]
        self.memo[key] = None
        driver = self.driver(net)
        result = None
        if isinstance(driver, odb.dbBTerm):
            result = known(driver.getName(), state)
        elif driver is not None:
            owner = driver.getInst()
            cell = self.cell(owner)
            if cell["sequential"]:
                result = known(owner.getName(), state)
            else:
                expression = cell["pins"][driver.getMTerm().getName()].get("expression")
                if expression is not None:
                    result = evaluate(expression, lambda pin: self.value(owner.findITerm(pin).getNet(), state, known))
        self.memo[key] = result
        return result


def stagger_bits(netlist, flops):
    """Stagger flops from least to most significant, checked to count up."""
    if len(flops) != 2:
        fail(f"expected 2 stagger flops, found {len(flops)}")
    for order in (flops, flops[::-1]):
        netlist.memo = {}

        def known(name, state):
            if name == SCAN_ENABLE:
                return 1
            for bit, flop in enumerate(order):
                if flop.getName() == name:
                    return (state >> bit) & 1
            return None

        counts = all(
            netlist.value(flop.findITerm("D").getNet(), state, known) == ((state + 1) % 4 >> bit) & 1
            for state in range(4)
            for bit, flop in enumerate(order)
        )
        if counts:
            netlist.memo = {}
            return order
    fail("the stagger flops do not form a 2-bit up counter")


def gate_groups(netlist, gates, stagger):
    """Shift group of each clock gate: the one stagger value that opens it with scan_en high."""

    def known(name, state):
        if name == SCAN_ENABLE:
            return 1
        for bit, flop in enumerate(stagger):
            if flop.getName() == name:
                return (state >> bit) & 1
        return None

    groups, problems = {}, []
    for gate in gates:
        cell = netlist.cell(gate)
        test = [name for name, pin in cell["pins"].items() if pin.get("clock_gate_test_pin") == "true"]
        enable = [name for name, pin in cell["pins"].items() if pin.get("clock_gate_enable_pin") == "true"]
        opens = [netlist.value(gate.findITerm(test[0]).getNet(), state, known) for state in range(4)]
        functional = [netlist.value(gate.findITerm(enable[0]).getNet(), state, known) for state in range(4)]
        if None in opens or opens.count(1) != 1:
            problems.append(f"{plain(gate.getName())} test enable over stagger 0..3 is {opens}")
        elif any(value != 0 for value in functional):
            problems.append(f"{plain(gate.getName())} functional enable is not held low in shift ({functional})")
        else:
            groups[gate.getName()] = opens.index(1)
    return groups, problems


def sync_first_stages(flops):
    names = {plain(inst.getName()): inst for inst in flops}
    first = set()
    for name, inst in names.items():
        match = SYNC_FIRST.match(name)
        if not match:
            continue
        second = [other for other in names if re.match(re.escape(match.group(1)) + r"/q(\$.*)?$", other)]
        if second:
            first.add(inst.getName())
    return first


# placement order

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def port_centre(bterm):
    box = bterm.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Grid:
    def __init__(self, points):
        xs = [p[0] for p in points]
        ys = [p[1] for p in points]
        area = max(1, (max(xs) - min(xs)) * (max(ys) - min(ys)))
        self.size = max(1000, int(math.sqrt(area / max(1, len(points))) * 2))
        self.cells = defaultdict(list)
        for index, point in enumerate(points):
            self.cells[self.key(point)].append(index)
        self.low = self.key((min(xs), min(ys)))
        self.high = self.key((max(xs), max(ys)))

    def key(self, point):
        return (point[0] // self.size, point[1] // self.size)

    def ring(self, centre_key, radius):
        cx, cy = centre_key
        if radius == 0:
            yield centre_key
            return
        for dx in range(-radius, radius + 1):
            yield (cx + dx, cy - radius)
            yield (cx + dx, cy + radius)
        for dy in range(-radius + 1, radius):
            yield (cx - radius, cy + dy)
            yield (cx + radius, cy + dy)

    def nearest(self, points, point, count, skip=None):
        found = []
        centre_key = self.key(point)
        span = max(abs(centre_key[0] - self.low[0]), abs(centre_key[0] - self.high[0]),
                   abs(centre_key[1] - self.low[1]), abs(centre_key[1] - self.high[1]))
        for radius in range(span + 1):
            for key in self.ring(centre_key, radius):
                for index in self.cells.get(key, ()):
                    if index != skip:
                        found.append((distance(points[index], point), index))
            if len(found) >= count and sorted(found)[count - 1][0] <= radius * self.size:
                break
        return [index for _, index in sorted(found)[:count]]

    def remove(self, point, index):
        key = self.key(point)
        self.cells[key].remove(index)
        if not self.cells[key]:
            del self.cells[key]


def short_path(points, start):
    """Open path through the points: nearest neighbour from start, then 2-opt on near pairs."""
    count = len(points)
    if count <= 2:
        return list(range(count))
    grid = Grid(points)
    neighbours = [grid.nearest(points, points[i], NEIGHBOURS, skip=i) for i in range(count)]

    path = []
    here = start
    while len(path) < count:
        index = grid.nearest(points, here, 1)[0]
        grid.remove(points[index], index)
        path.append(index)
        here = points[index]

    position = [0] * count
    for place, index in enumerate(path):
        position[index] = place

    def edge(i, j):
        if i < 0 or j >= count:
            return 0
        return distance(points[path[i]], points[path[j]])

    def reverse(low, high):
        path[low:high + 1] = path[low:high + 1][::-1]
        for place in range(low, high + 1):
            position[path[place]] = place

    for _ in range(30):
        improved = False
        for a in range(count):
            for c in neighbours[a]:
                low, high = sorted((position[a], position[c]))
                if high - low < 2:
                    continue
                # join the pair by reversing the stretch after the first
                gain = edge(low, low + 1) + edge(high, high + 1) - edge(low, high) - edge(low + 1, high + 1)
                if gain > 0:
                    reverse(low + 1, high)
                    improved = True
                    continue
                # or the stretch before the second
                gain = edge(low - 1, low) + edge(high - 1, high) - edge(low - 1, high - 1) - edge(low, high)
                if gain > 0:
                    reverse(low, high - 1)
                    improved = True
        if not improved:
            break
    return path


def order_group(flops, root_of, start):
    """Flops of one group in chain order, each clock root in one stretch."""
    by_root = defaultdict(list)
    for flop in flops:
        by_root[root_of[flop.getName()]].append(flop)
    ordered = []
    here = start
    for root in sorted(by_root, key=lambda r: (-len(by_root[r]), str(r))):
        members = by_root[root]
        points = [centre(flop) for flop in members]
        ordered += [members[i] for i in short_path(points, here)]
        here = centre(ordered[-1])
    return ordered


def split(ordered, chains):
    base, extra = divmod(len(ordered), chains)
    pieces, first = [], 0
    for index in range(chains):
        length = base + (1 if index < extra else 0)
        pieces.append(ordered[first:first + length])
        first += length
    return pieces


# netlist edits

def place_near(inst, point, core):
    x = min(max(point[0], core.xMin()), core.xMax() - inst.getMaster().getWidth())
    y = min(max(point[1], core.yMin()), core.yMax() - inst.getMaster().getHeight())
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")


def new_inst(block, db, master, name, supplies):
    if block.findInst(name):
        fail(f"instance {name} exists already")
    inst = odb.dbInst.create(block, db.findMaster(master), name)

    # connect the supplies here, because the flow's global_connect ran before this step
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            if iterm.getSigType() not in supplies:
                fail(f"no {iterm.getSigType().lower()} net for {name}")
            iterm.connect(supplies[iterm.getSigType()])
    return inst


def new_net(block, name):
    if block.findNet(name):
        fail(f"net {name} exists already")
    return odb.dbNet.create(block, name)


def output_net(block, inst, pin):
    iterm = inst.findITerm(pin)
    if iterm.getNet() is None:
        iterm.connect(new_net(block, f"scan_{plain(inst.getName())}_{pin.lower()}".replace("/", "_")))
    return iterm.getNet()


def constant_driver(netlist, net):
    """The tie cell output that drives a net, or None."""
    driver = netlist.driver(net) if net is not None else None
    if isinstance(driver, odb.dbITerm):
        expression = netlist.cell(driver.getInst())["pins"][driver.getMTerm().getName()].get("expression")
        if expression is not None and expression[0] == "const":
            return driver
    return None


def unused(inst):
    return all(iterm.getNet() is None for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL")


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_stitch.py IN.odb OUT.odb REPORT.json")
    source, target, report_path = sys.argv[1:]
    sys.setrecursionlimit(20000)
    liberty = os.path.join(os.environ.get("PDK_ROOT", ""),
                           "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
    cells = read_liberty(liberty)

    db = odb.dbDatabase.create()
    if not os.path.isfile(source):
        fail(f"no database {source}")
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    core = block.getCoreArea()
    netlist = Netlist(block, cells)
    for master in (LOCKUP, TIE_HIGH, PORT_BUFFER):
        if db.findMaster(master) is None:
            fail(f"no master {master}")

    # ports
    chains = GROUPS * CHAINS_PER_GROUP
    ports = {}
    for index in range(chains):
        for kind in ("scan_in", "scan_out"):
            bterm = block.findBTerm(f"{kind}[{index}]")
            if bterm is None or bterm.getNet() is None:
                fail(f"port {kind}[{index}] is missing or has no net")
            ports[kind, index] = bterm
    if block.findBTerm(SCAN_ENABLE) is None:
        fail(f"port {SCAN_ENABLE} is missing")

    # scan flops, clock gates and roots
    flops = [inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())]
    if not flops:
        fail("no scan flops")
    print(f"scan_stitch: {len(flops)} scan flops")
    for flop in flops:
        if constant_driver(netlist, flop.findITerm("SCD").getNet()) is None:
            fail(f"{plain(flop.getName())} SCD is not tied, so the chains look stitched already")
    for index in range(chains):
        net = ports["scan_out", index].getNet()
        if constant_driver(netlist, net) is None or any(iterm.isInputSignal() for iterm in net.getITerms()):
            fail(f"scan_out[{index}] is not driven by a tie cell alone")

    gate_of, root_of = {}, {}
    for flop in flops:
        gate, root = netlist.clock_source(flop)
        if gate is None:
            fail(f"{plain(flop.getName())} has no clock gate")
        if root is None:
            fail(f"{plain(flop.getName())} has no clock root")
        gate_of[flop.getName()] = gate
        root_of[flop.getName()] = root
    roots = sorted(set(root_of.values()))
    print(f"scan_stitch: clock roots {', '.join(plain(root) for root in roots)}")

    # groups from the test enable cones
    stagger = sorted((inst for inst in block.getInsts() if STAGGER.match(plain(inst.getName()))),
                     key=lambda inst: inst.getName())
    stagger = stagger_bits(netlist, stagger)
    gates = {gate.getName(): gate for gate in gate_of.values()}
    groups, problems = gate_groups(netlist, gates.values(), stagger)
    for problem in problems:
        print(f"scan_stitch: FAIL {problem}")
    if problems:
        fail(f"{len(problems)} clock gates have no shift group")
    members = defaultdict(list)
    for flop in flops:
        members[groups[gate_of[flop.getName()].getName()]].append(flop)
    for group in range(GROUPS):
        print(f"scan_stitch: group {group}: {len(members[group])} flops")
        if len(members[group]) < CHAINS_PER_GROUP:
            fail(f"group {group} has {len(members[group])} flops and cannot split into {CHAINS_PER_GROUP} chains")
    first_stages = sync_first_stages(flops)
    print(f"scan_stitch: {len(first_stages)} synchronizer first stages")

    # order and split each group
    plan = {}
    for group in range(GROUPS):
        indices = range(group * CHAINS_PER_GROUP, (group + 1) * CHAINS_PER_GROUP)
        points = [port_centre(ports["scan_in", index]) for index in indices]
        start = (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))
        ordered = order_group(members[group], root_of, start)
        for index, piece in zip(indices, split(ordered, CHAINS_PER_GROUP)):
            entry = port_centre(ports["scan_in", index])
            exit_ = port_centre(ports["scan_out", index])
            if distance(entry, centre(piece[-1])) + distance(centre(piece[0]), exit_) < \
                    distance(entry, centre(piece[0])) + distance(centre(piece[-1]), exit_):
                piece.reverse()
            # keep the scan_out wire off a synchronizer's first stage
            if piece[-1].getName() in first_stages:
                last_root = root_of[piece[-1].getName()]
                swap = [place for place in range(len(piece) - 2, -1, -1)
                        if piece[place].getName() not in first_stages and root_of[piece[place].getName()] == last_root]
                if not swap:
                    fail(f"chain {index} can only end on a synchronizer first stage")
                piece[swap[0]], piece[-1] = piece[-1], piece[swap[0]]
            plan[index] = piece

    # stitch
    supplies = {iterm.getSigType(): iterm.getNet() for iterm in flops[0].getITerms()
                if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is not None}
    old_nets, ties = set(), set()
    lockups = 0
    report = {"chains": [], "groups": {}, "lockups": 0, "wire_um": 0.0}
    for index in range(chains):
        piece = plan[index]
        scan_in, scan_out = ports["scan_in", index], ports["scan_out", index]

        # buffer the input port, which buffer_ports left alone while it was unused
        buffer = new_inst(block, db, PORT_BUFFER, f"scan_in_buffer_{index}", supplies)
        place_near(buffer, port_centre(scan_in), core)
        buffer.findITerm("A").connect(scan_in.getNet())
        net = new_net(block, f"scan_in_{index}_buffered")
        buffer.findITerm("X").connect(net)

        wire = distance(port_centre(scan_in), centre(piece[0]))
        changes, latches = 0, []
        for place, flop in enumerate(piece):
            if place:
                previous = piece[place - 1]
                wire += distance(centre(previous), centre(flop))
                if root_of[previous.getName()] != root_of[flop.getName()]:
                    # latch on the launching flop's clock, so data moves half a cycle later
                    changes += 1
                    latch = new_inst(block, db, LOCKUP, f"scan_lockup_{lockups}", supplies)
                    tie = new_inst(block, db, TIE_HIGH, f"scan_lockup_tie_{lockups}", supplies)
                    place_near(latch, centre(previous), core)
                    place_near(tie, centre(previous), core)
                    high = new_net(block, f"scan_lockup_{lockups}_reset_b")
                    tie.findITerm("L_HI").connect(high)
                    latch.findITerm("RESET_B").connect(high)
                    latch.findITerm("GATE_N").connect(previous.findITerm("CLK").getNet())
                    latch.findITerm("D").connect(net)
                    net = new_net(block, f"scan_lockup_{lockups}_q")
                    latch.findITerm("Q").connect(net)
                    latches.append(latch.getName())
                    lockups += 1
            scan_data = flop.findITerm("SCD")
            old_nets.add(scan_data.getNet().getName())
            scan_data.disconnect()
            scan_data.connect(net)
            net = output_net(block, flop, "Q")

        # buffer the output port in place of its tie cell
        wire += distance(centre(piece[-1]), port_centre(scan_out))
        tie = constant_driver(netlist, scan_out.getNet())
        ties.add(tie.getInst().getName())
        tie.disconnect()
        buffer = new_inst(block, db, PORT_BUFFER, f"scan_out_buffer_{index}", supplies)
        place_near(buffer, port_centre(scan_out), core)
        buffer.findITerm("A").connect(net)
        buffer.findITerm("X").connect(scan_out.getNet())

        if changes > 1:
            print(f"scan_stitch: note chain {index} changes clock root {changes} times")
        wire_um = wire / block.getDbUnitsPerMicron()
        report["chains"].append({
            "chain": index,
            "group": index // CHAINS_PER_GROUP,
            "length": len(piece),
            "root_changes": changes,
            "lockups": latches,
            "first": piece[0].getName(),
            "last": piece[-1].getName(),
            "wire_um": round(wire_um, 1),
        })
        report["wire_um"] += wire_um
        print(f"scan_stitch: chain {index:2d} group {index // CHAINS_PER_GROUP} {len(piece):5d} flops "
              f"{changes} root changes {wire_um / 1000:8.2f} mm")

    # drop the tie cells and nets that drive nothing now, in name order
    for name in sorted(old_nets):
        net = block.findNet(name)
        if any(iterm.isInputSignal() for iterm in net.getITerms()) or net.getBTerms():
            continue
        for iterm in list(net.getITerms()):
            ties.add(iterm.getInst().getName())
            iterm.disconnect()
        odb.dbNet.destroy(net)
    removed = 0
    for name in sorted(ties):
        inst = block.findInst(name)
        if unused(inst):
            odb.dbInst.destroy(inst)
            removed += 1

    lengths = [chain["length"] for chain in report["chains"]]
    report["groups"] = {str(group): len(members[group]) for group in range(GROUPS)}
    report["lockups"] = lockups
    report["ties_removed"] = removed
    report["wire_um"] = round(report["wire_um"], 1)
    print(f"scan_stitch: {lockups} lockup latches, {removed} tie cells removed, "
          f"{report['wire_um'] / 1000:.1f} mm of chain wire (Manhattan)")
    if max(lengths) > 1.05 * min(lengths):
        print(f"scan_stitch: note chain lengths {min(lengths)} to {max(lengths)} differ by more than 5%")

    odb.write_db(db, target)
    with open(report_path, "w") as handle:
        json.dump(report, handle, indent=2)
        handle.write("\n")
    print(f"scan_stitch: wrote {target} and {report_path}")


if __name__ == "__main__":
    main()
