#!/usr/bin/env python3
# Scan chain check

import json
import os
import re
import sys
from collections import Counter

import odb

CHAINS = 16
CHAINS_PER_GROUP = 4
GROUPS = 4
LENGTH_SPREAD = 1.05
GROUP_SPREAD = 0.02
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq?_\d+$")
STAGGER = re.compile(r"u_test_ctrl/stagger\b")
SYNC_FIRST = re.compile(r"(.*)/stage1(\$.*)?$")
SCAN_ENABLE = "scan_en"
LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

misses = []


def say(message):
    print(f"check_scan: {message}", flush=True)


def miss(message):
    misses.append(message)
    say(f"FAIL {message}")


def stop(message):
    say(f"FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# Liberty cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.functions = {}
        self.sequential = False
        self.latch_data = None
        self.clock_gate = False
        self.gate_pins = {}


# macros take part as opaque storage
MACRO = Cell("macro")
MACRO.sequential = True


def read_liberty(path):
    if not os.path.isfile(path):
        stop(f"no Liberty file {path}")
    cells = {}
    depth = 0
    cell = pin = None
    storage = None
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    for line in text.splitlines():
        line = line.strip()
        opened = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            depth += 1
            if kind == "cell" and depth == 2:
                cell = cells[name] = Cell(name)
            elif cell and depth == 3 and kind == "pin":
                pin = name
            elif cell and depth == 3 and kind in ("ff", "latch", "statetable"):
                cell.sequential = True
                storage = kind
            continue
        setting = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
        if setting and cell:
            key, value = setting.group(1), setting.group(2).strip()
            if depth == 2 and key == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif depth == 3 and pin is not None:
                if key == "direction" and value == "input":
                    cell.inputs.append(pin)
                elif key == "function":
                    cell.functions[pin] = value
                elif key.startswith("clock_gate_") and value == "true":
                    cell.gate_pins[key] = pin
            elif depth == 3 and pin is None and key == "data_in" and storage == "latch":
                cell.latch_data = value
        depth -= line.count("}")
        if depth < 0:
            stop(f"unbalanced braces in {path}")
        if depth <= 2:
            pin = None
            storage = None
        if depth <= 1:
            cell = None
    if depth != 0 or not cells:
        stop(f"cannot read {path}")
    return cells


def python_form(function):
    """A Liberty function as a Python expression, exact in its lowest bit."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_&|^~() ]", text):
        stop(f"cannot read Liberty function {function}")
    return compile(text.strip(), function, "eval")


def repeater(cell):
    """(input pin, output pin, inversion) of a buffer or inverter."""
    if cell.sequential or len(cell.inputs) != 1 or len(cell.functions) != 1:
        return None
    (output, function), = cell.functions.items()
    body = re.sub(r"\s+", "", function)
    while body.startswith("(") and body.endswith(")"):
        body = body[1:-1]
    if body == cell.inputs[0]:
        return cell.inputs[0], output, 0
    if body in (f"!{cell.inputs[0]}", f"!({cell.inputs[0]})"):
        return cell.inputs[0], output, 1
    return None


# netlist

class Design:
    def __init__(self, block, cells):
        self.block = block
        self.cells = cells
        self.driver_of = {}
        self.compiled = {}
        self.nets = {}

    def cell(self, inst):
        name = inst.getMaster().getName()
        if inst.getMaster().isBlock():
            return MACRO
        if name not in self.cells:
            stop(f"{name} ({plain(inst.getName())}) is not in the Liberty file")
        return self.cells[name]

    def driver(self, net):
        key = net.getId()
        if key not in self.driver_of:
            found = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            found += [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
            self.driver_of[key] = found[0] if len(found) == 1 else None
        return self.driver_of[key]

    def function(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.compiled:
            self.compiled[key] = python_form(cell.functions[pin]) if pin in cell.functions else None
        return self.compiled[key]

    def leaves(self, net, found=None, seen=None):
        """Ids of the port, storage and undriven nets that a net depends on; None for an open pin."""
        found = set() if found is None else found
        seen = set() if seen is None else seen
        if net is None:
            found.add(None)
            return found
        if net.getId() in seen:
            return found
        seen.add(net.getId())
        self.nets[net.getId()] = net
        driver = self.driver(net)
        if not isinstance(driver, odb.dbITerm):
            found.add(net.getId())
            return found
        inst = driver.getInst()
        cell = self.cell(inst)
        if cell.sequential or self.function(cell, driver.getMTerm().getName()) is None:
            found.add(net.getId())
            return found
        for pin in cell.inputs:
            self.leaves(inst.findITerm(pin).getNet(), found, seen)
        return found

    def value(self, net, given, memo):
        key = net.getId()
        if key in given:
            return given[key]
        if key not in memo:
            driver = self.driver(net)
            inst = driver.getInst()
            cell = self.cell(inst)
            inputs = {pin: self.value(inst.findITerm(pin).getNet(), given, memo) for pin in cell.inputs}
            memo[key] = eval(self.function(cell, driver.getMTerm().getName()), {}, inputs) & 1
        return memo[key]

    def clock(self, inst, pin):
        """(clock gate, root) behind a clock pin."""
        net = inst.findITerm(pin).getNet()
        gate = None
        for _ in range(1000):
            if net is None:
                return gate, None
            driver = self.driver(net)
            if driver is None:
                return gate, None
            if isinstance(driver, odb.dbBTerm):
                return gate, driver.getName()
            owner = driver.getInst()
            cell = self.cell(owner)
            through = repeater(cell)
            if cell.clock_gate and gate is None:
                gate = owner
                net = owner.findITerm(cell.gate_pins["clock_gate_clock_pin"]).getNet()
            elif through:
                net = owner.findITerm(through[0]).getNet()
            else:
                return gate, owner.getName()
        return gate, None


def net_key(design, inst, pin):
    net = inst.findITerm(pin).getNet()
    return None if net is None else net.getId()


def find_stagger(design, block):
    flops = [inst for inst in block.getInsts() if STAGGER.match(plain(inst.getName()))]
    if len(flops) != 2:
        stop(f"expected 2 stagger flops, found {len(flops)}")
    outputs = {net_key(design, flop, "Q"): flop for flop in flops}
    if None in outputs:
        stop("a stagger flop has no Q net")
    depends = {flop.getName(): {key for key in design.leaves(flop.findITerm("D").getNet()) if key in outputs}
               for flop in flops}
    low = [flop for flop in flops if depends[flop.getName()] == {net_key(design, flop, "Q")}]
    high = [flop for flop in flops if len(depends[flop.getName()]) == 2]
    if len(low) != 1 or len(high) != 1:
        stop("cannot tell the stagger bits apart from their next-state logic")
    return low[0], high[0]


def gate_group(design, gate, stagger, scan_enable):
    """The one stagger value that opens the gate's test enable with scan_en high, or a reason."""
    cell = design.cell(gate)
    net = gate.findITerm(cell.gate_pins["clock_gate_test_pin"]).getNet()
    if net is None:
        return None, "test enable unconnected"
    low, high = (net_key(design, flop, "Q") for flop in stagger)
    leaves = design.leaves(net)
    free = [key for key in leaves if key not in (low, high, scan_enable)]
    constant = [key for key in free if key is not None and constant_net(design, key) is not None]
    free = [key for key in free if key not in constant]
    if free:
        return None, f"test enable depends on {len(free)} signals besides scan_en and the stagger count"
    opens = []
    for state in range(4):
        given = {scan_enable: 1, low: state & 1, high: state >> 1}
        given.update({key: constant_net(design, key) for key in constant})
        opens.append(design.value(net, given, {}))
    if opens.count(1) != 1:
        return None, f"test enable over stagger 0 to 3 is {opens}"
    return opens.index(1), None


def constant_net(design, key):
    driver = design.driver(design.nets[key])
    if isinstance(driver, odb.dbITerm):
        cell = design.cell(driver.getInst())
        function = cell.functions.get(driver.getMTerm().getName(), "").strip().strip("()")
        if function in ("0", "1") and not cell.inputs:
            return int(function)
    return None


def same_clock(design, one, other):
    """The same clock gate, or a copy of it that the clock tree builder made."""
    if one is None or other is None:
        return False
    if one.getName() == other.getName():
        return True
    pins = design.cell(one).gate_pins
    if design.cell(other).gate_pins != pins:
        return False
    nets = [[gate.findITerm(pins[key]).getNet() for gate in (one, other)]
            for key in ("clock_gate_enable_pin", "clock_gate_test_pin") if key in pins]
    return all(a is not None and b is not None and a.getId() == b.getId() for a, b in nets)


def held_high(design, net):
    """Whether a net is a constant 1 through buffers and inverters."""
    parity = 0
    for _ in range(100):
        if net is None:
            return False
        driver = design.driver(net)
        if not isinstance(driver, odb.dbITerm):
            return False
        cell = design.cell(driver.getInst())
        through = repeater(cell)
        if through:
            parity ^= through[2]
            net = driver.getInst().findITerm(through[0]).getNet()
            continue
        design.nets[net.getId()] = net
        value = constant_net(design, net.getId())
        return value is not None and value ^ parity == 1
    return False


def chain_loads(design, net, scan_flops):
    """Chain elements fed by a net through buffers and inverters, with their inversion."""
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net is None or net.getId() in seen:
            continue
        seen.add(net.getId())
        for bterm in net.getBTerms():
            if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
                found.append(("port", bterm, parity))
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            cell = design.cell(inst)
            if inst.getName() in scan_flops:
                if pin == "SCD":
                    found.append(("flop", inst, parity))
            elif cell.latch_data is not None:
                if pin == cell.latch_data:
                    found.append(("latch", inst, parity))
            else:
                through = repeater(cell)
                if through and pin == through[0]:
                    stack.append((inst.findITerm(through[1]).getNet(), parity ^ through[2]))
    return found


def trace(design, index, scan_flops, placed):
    """Elements of chain `index` from scan_in towards scan_out, and whether it gets there."""
    bterm = design.block.findBTerm(f"scan_in[{index}]")
    elements = []
    net = bterm.getNet()
    for _ in range(len(scan_flops) * 2 + 10):
        loads = chain_loads(design, net, scan_flops)
        if len(loads) != 1:
            where = plain(elements[-1][1].getName()) if elements else f"scan_in[{index}]"
            if not loads:
                miss(f"chain {index} is cut after {where}")
            else:
                names = ", ".join(sorted(plain(item.getName()) for _, item, _ in loads)[:4])
                miss(f"chain {index} branches after {where} to {len(loads)} loads ({names})")
            return elements, False
        kind, item, parity = loads[0]
        elements.append((kind, item, parity))
        if kind == "port":
            if item.getName() != f"scan_out[{index}]":
                miss(f"chain {index} ends on {item.getName()}")
                return elements, False
            return elements, True
        if kind == "flop":
            if item.getName() in placed:
                miss(f"chain {index} reaches {plain(item.getName())} again (first in chain {placed[item.getName()]})")
                return elements, False
            placed[item.getName()] = index
        net = item.findITerm("Q").getNet()
    miss(f"chain {index} does not end")
    return elements, False


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit("usage: check_scan.py DB.odb [REPORT.json]")
    sys.setrecursionlimit(20000)
    database = sys.argv[1]
    cells = read_liberty(os.path.join(os.environ.get("PDK_ROOT", ""), LIBERTY))
    if not os.path.isfile(database):
        stop(f"no database {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    design = Design(block, cells)
    say(f"reading {database}")

    # ports
    for index in range(CHAINS):
        for kind in ("scan_in", "scan_out"):
            bterm = block.findBTerm(f"{kind}[{index}]")
            if bterm is None or bterm.getNet() is None:
                stop(f"port {kind}[{index}] is missing or has no net")
    scan_enable_port = block.findBTerm(SCAN_ENABLE)
    if scan_enable_port is None or scan_enable_port.getNet() is None:
        stop(f"port {SCAN_ENABLE} is missing")
    scan_enable = scan_enable_port.getNet().getId()

    # scan flops, their clocks and groups
    flops = {inst.getName(): inst for inst in block.getInsts() if SCAN_FLOP.match(inst.getMaster().getName())}
    if not flops:
        stop("no scan flops")
    stagger = find_stagger(design, block)
    say(f"stagger bits {plain(stagger[0].getName())} (low), {plain(stagger[1].getName())} (high)")
    gate_of, root_of, group_of = {}, {}, {}
    gate_groups = {}
    for name, flop in flops.items():
        gate, root = design.clock(flop, "CLK")
        root_of[name] = root
        if gate is None:
            miss(f"{plain(name)} has no clock gate, so no group")
            continue
        if gate.getName() not in gate_groups:
            gate_groups[gate.getName()] = gate_group(design, gate, stagger, scan_enable)
            if gate_groups[gate.getName()][0] is None:
                miss(f"clock gate {plain(gate.getName())} has no group: {gate_groups[gate.getName()][1]}")
        gate_of[name] = gate.getName()
        if gate_groups[gate.getName()][0] is not None:
            group_of[name] = gate_groups[gate.getName()][0]
    roots = Counter(root_of.values())
    say(f"{len(flops)} scan flops behind {len(gate_groups)} clock gates")
    for root, count in sorted(roots.items(), key=lambda item: str(item[0])):
        say(f"clock root {plain(root) if root else 'none'}: {count} flops")
        if root is None:
            miss(f"{count} scan flops have no clock root")

    # group balance
    per_group = Counter(group_of.values())
    quarter = len(flops) / GROUPS
    for group in range(GROUPS):
        spread = per_group[group] / quarter - 1
        say(f"group {group}: {per_group[group]} flops, {100 * spread:+.1f}% of a quarter ({quarter:.0f})")
        if abs(spread) > GROUP_SPREAD:
            miss(f"group {group} holds {per_group[group]} flops, {100 * spread:+.1f}% from a quarter (2% allowed)")

    # synchronizer first stages
    by_plain = {plain(name): flop for name, flop in flops.items()}
    first_stages = set()
    for name, flop in by_plain.items():
        match = SYNC_FIRST.match(name)
        if not match:
            continue
        for other in by_plain:
            if re.match(re.escape(match.group(1)) + r"/q(\$.*)?$", other):
                first_stages.add(flop.getName())
    say(f"{len(first_stages)} synchronizer first stages")

    # chains
    placed = {}
    report = {"chains": [], "groups": {str(group): [] for group in range(GROUPS)}}
    lengths = {}
    for index in range(CHAINS):
        elements, whole = trace(design, index, flops, placed)
        chain = [item for kind, item, _ in elements if kind == "flop"]
        lengths[index] = len(chain)
        group = index // CHAINS_PER_GROUP
        strangers = Counter(group_of.get(flop.getName()) for flop in chain if group_of.get(flop.getName()) != group)
        if strangers:
            detail = ", ".join(f"{count} of group {other}" if other is not None else f"{count} with no group"
                               for other, count in sorted(strangers.items(), key=str))
            miss(f"chain {index} (group {group}) holds {detail}")

        # lockups at root changes only
        previous, latch, latches = None, None, []
        for kind, item, _ in elements:
            if kind == "latch":
                if previous is None or latch is not None:
                    miss(f"chain {index} has lockup {plain(item.getName())} right after scan_in or another lockup")
                latch = item
                latches.append(item.getName())
                continue
            if kind == "port" and latch is not None:
                miss(f"chain {index} has lockup {plain(latch.getName())} in front of its scan_out")
            if kind == "flop" and previous is not None:
                change = root_of[previous.getName()] != root_of[item.getName()]
                if change and latch is None:
                    miss(f"chain {index} changes clock root from {plain(previous.getName())} "
                         f"to {plain(item.getName())} with no lockup latch")
                if latch is not None and not change:
                    miss(f"chain {index} has lockup {plain(latch.getName())} with no change of clock root")
                if latch is not None:
                    latch_gate, latch_root = design.clock(latch, "GATE_N")
                    if not same_clock(design, latch_gate, block.findInst(gate_of.get(previous.getName(), ""))) or \
                            latch_root != root_of[previous.getName()]:
                        miss(f"lockup {plain(latch.getName())} is not clocked by its launching flop's clock")
                    if not held_high(design, latch.findITerm("RESET_B").getNet()):
                        miss(f"lockup {plain(latch.getName())} RESET_B is not tied high")
            if kind == "flop":
                previous, latch = item, None

        inversions = sum(1 for _, _, parity in elements if parity)
        if inversions:
            miss(f"chain {index} has {inversions} inverting segments")
        if whole and chain and chain[-1].getName() in first_stages:
            miss(f"chain {index} ends on synchronizer first stage {plain(chain[-1].getName())}")
        say(f"chain {index:2d} group {group}: {len(chain):5d} flops, {len(latches)} lockups, "
            f"{inversions} inversions{'' if whole else ', broken'}")
        report["chains"].append({
            "chain": index,
            "group": group,
            "length": len(chain),
            "whole": whole,
            "lockups": latches,
            "flops": [flop.getName() for flop in chain],
        })

    # every flop in one chain
    say(f"{sum(1 for index in range(CHAINS) if report['chains'][index]['whole'])} of {CHAINS} chains whole, "
        f"{len(placed)} of {len(flops)} scan flops in them")
    left = sorted(plain(name) for name in flops if name not in placed)
    if left:
        miss(f"{len(left)} scan flops are in no chain (first {', '.join(left[:3])})")

    # lengths
    shortest, longest = min(lengths.values()), max(lengths.values())
    say(f"chain lengths {shortest} to {longest}")
    if longest > LENGTH_SPREAD * shortest:
        miss(f"chain lengths {shortest} to {longest} differ by more than 5%")

    for name, group in group_of.items():
        report["groups"][str(group)].append(name)
    report["misses"] = misses
    if len(sys.argv) == 3:
        with open(sys.argv[2], "w") as handle:
            json.dump(report, handle, indent=1)
            handle.write("\n")
        say(f"wrote {sys.argv[2]}")
    if misses:
        say(f"{len(misses)} misses")
        sys.exit(1)
    say("all chains pass")


if __name__ == "__main__":
    main()
