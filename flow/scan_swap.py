#!/usr/bin/env python3
# Scan flop swap

import json
import sys
from collections import Counter

import odb

SCAN_TWINS = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}
STORAGE_PREFIXES = ("sg13g2_df", "sg13g2_sdf", "sg13g2_dl")
CLOCK_GATE = "sg13g2_slgcp_1"
TIE_LOW = ("sg13g2_tielo", "L_LO")
SCAN_ENABLE_PORT = "scan_en"


def is_storage(master_name):
    return master_name.startswith(STORAGE_PREFIXES) and not master_name.startswith("sg13g2_dlygate")


def clock_driver(inst):
    clock = inst.findITerm("CLK") or inst.findITerm("GATE") or inst.findITerm("GATE_N")
    net = clock.getNet() if clock else None
    if net is None:
        return None
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm.getInst()
    return None


def select_flops(block):
    """Split the storage cells into those behind a clock gate and the rest."""
    gated, other = [], []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if not is_storage(name):
            continue
        driver = clock_driver(inst)
        if driver is not None and driver.getMaster().getName() == CLOCK_GATE:
            gated.append((inst, driver))
        else:
            other.append(inst)
    return gated, other


def swap(block, db, report_path=None):
    scan_enable = block.findBTerm(SCAN_ENABLE_PORT)
    if scan_enable is None or scan_enable.getNet() is None:
        sys.exit(f"scan_swap: no net on port {SCAN_ENABLE_PORT}")
    scan_enable_net = scan_enable.getNet()

    gated, other = select_flops(block)
    missing = sorted({inst.getMaster().getName() for inst, _ in gated} - set(SCAN_TWINS))
    if missing:
        sys.exit(f"scan_swap: no scan twin for {', '.join(missing)}")

    # tie SCD low with one tie cell per clock gate until the chains are stitched
    tie_master = db.findMaster(TIE_LOW[0])
    tie_nets = {}
    swapped = Counter()
    for inst, gate in gated:
        gate_name = gate.getName()
        if gate_name not in tie_nets:
            index = len(tie_nets)
            tie = odb.dbInst.create(block, tie_master, f"scan_tie_{index}")
            net = odb.dbNet.create(block, f"scan_tie_{index}_low")
            tie.findITerm(TIE_LOW[1]).connect(net)
            tie_nets[gate_name] = net

        old_master = inst.getMaster().getName()
        name = inst.getName()
        connections = [(it.getMTerm().getName(), it.getNet()) for it in inst.getITerms() if it.getNet()]
        odb.dbInst.destroy(inst)

        # recreate the flop under its old name as its scan twin
        twin = odb.dbInst.create(block, db.findMaster(SCAN_TWINS[old_master]), name)
        for pin, net in connections:
            twin.findITerm(pin).connect(net)
        twin.findITerm("SCE").connect(scan_enable_net)
        twin.findITerm("SCD").connect(tie_nets[gate.getName()])
        swapped[old_master] += 1

    kept = Counter(inst.getMaster().getName() for inst in other)
    summary = {
        "swapped": dict(swapped),
        "flops": sum(swapped.values()),
        "unscanned": {inst.getName(): inst.getMaster().getName() for inst in other},
        "clock_gates": len(tie_nets),
    }
    print(f"scan_swap: {summary['flops']} flops swapped behind {len(tie_nets)} clock gates")
    for master, count in sorted(swapped.items()):
        print(f"scan_swap:   {master} -> {SCAN_TWINS[master]}: {count}")
    print(f"scan_swap: {len(other)} storage cells left unscanned ({dict(kept)})")
    if report_path:
        with open(report_path, "w") as handle:
            json.dump(summary, handle, indent=2, sort_keys=True)
    return summary


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: scan_swap.py IN.odb OUT.odb [REPORT.json]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    swap(block, db, sys.argv[3] if len(sys.argv) > 3 else None)
    odb.write_db(db, sys.argv[2])


if __name__ == "__main__":
    main()
