R2: scripted clock trunk, routed repair and wide straps
=======================================================

R2 rebuilt the block from synthesis with the flow of a00917d: balanced
groups and stitched chains, the clock trunk placed by
``flow/cts_trunk.tcl`` with clock nets on Metal4 and Metal5, the register
port's root delayed to the core root, TopMetal1 straps of 10 um, and the
routed repair stage. Stages ran on 8 threads: clock tree 5.7 min, global
route 4.2 min (no overflow), detailed route 14.3 min (0 violations), routed
repair 6.5 min (175 nets rerouted, 0 violations), final report 3.3 min.

Clock tree
----------

``scripts/clock_report.tcl`` on the final database with the flow's SPEF:

.. list-table::
   :header-rows: 1

   * - corner
     - insertion min / mean / max (ns)
     - skew over every clock pin (ns)
     - SRAM pins ahead of the flop mean (ns)
   * - slow
     - 2.132 / 2.483 / 2.649
     - 0.517
     - 0.168 to 0.353 (plan 0.25 to 0.35)
   * - fast
     - 0.954 / 1.135 / 1.252
     - 0.298
     - 0.018 to 0.182 (not judged)

The stock tree of R1 read 3.66 to 5.11 ns with 1.45 ns of skew. The
register port's root sits 3.79 to 3.90 ns late on purpose: 7 cells meet
the core root within 0.07 ns in the test modes.

Routed repair
-------------

::

   route_eco: routed, setup WNS -2.664 ns, TNS -21.35 ns, hold WNS -0.012 ns
   route_eco: func after repair, setup WNS -1.384 ns, TNS -6.49 ns, hold WNS 0.036 ns
   route_eco: bist after repair, setup WNS -1.319 ns, TNS -5.94 ns, hold WNS 0.036 ns

The remaining setup misses are the accumulator's read-add path
(``slot_read2`` to ``sum_a1``) and the BIST compare, which fans out from
``u_mbist`` to the wrappers of all 12 SRAMs across the die.

Net names
---------

The first sign-off run of R2 stopped its netlist checks (gatesim, equiv,
rtl, structure, crossings, power, ir) with::

   ERROR: Cannot add cell `\clk_fanout_12738' because a signal with the same
   name was already created

``flow/cts_trunk.tcl`` gave each inserted buffer and its new net the same
stem, and OpenROAD numbers both from one counter, so 445 nets shared a
name with a cell. The script now names the nets apart (``_net_``). R2 was
not rebuilt: its final database had those 445 nets renamed by a one-off
``dbNet.rename`` (name plus ``_net``), and the second sign-off run read
that database. The netlist simulations read a copy of the netlist with the
clashing cells renamed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan chains
     - 16 of 16 whole, 558 to 570 flops, one lockup latch
   * - placed utilization
     - 52.89%
   * - hold buffers
     - 0.34% of cell area
   * - shift hold per group, slow (ns)
     - 0.184, 0.156, 0.271, 0.260
   * - shift hold per group, fast (ns)
     - 0.027, 0.011, 0.037, 0.041
   * - shift IR per group at 1.25 x (VDD / VSS %)
     - 0.526 / 0.545, 0.523 / 0.535, 0.627 / 0.648, 0.912 / 1.485
   * - netlist simulations
     - BIST (4 runs, faults on macros 2, 5 and 11), reset (3 orders),
       test mode and scan shift pass
   * - clock report, slow
     - fails: SRAM pins 0.168 ns ahead at the least, against 0.25

Sign-off
--------

The second ``signoff run`` on R2 (``--record``, which wrote
``runs/signoff.csv``; extra DRC rule sets left out) passed drc, lvs, lock, design, size, structure, bench, placement, equiv,
coverage, grid, parasitics, corners, gatesim, macros, power, constrained,
exceptions, routing, mutants, rtl and ir. Static drop at the workload's
power (96.4 mW at the typical corner): VDD 0.93%, VSS 1.46% (limit 1.6; R1
read 1.83% on VSS with 2.2 um straps). crossings failed on an entry that
named two registers no chain ends on; with the entry narrowed it passes
(``--only crossings``). Its misses, each in ``signoff/pending`` unless fixed since:

.. list-table::
   :header-rows: 1

   * - check
     - figure
   * - slack
     - func setup -2.706 ns (27 endpoints, 23.13 ns in all); func hold
       -0.056 ns (1 endpoint); shift setup -2.63 ns (scan_en to clock-gate
       enables, 31 endpoints); shift and capture hold -0.36 ns (clk to
       reg_clk paths, 69 endpoints); removal -0.13 ns (4 endpoints)
   * - electrical
     - 92 slews over (worst 6.24 ns on test_mode's fanout), 43 loads over
   * - antenna
     - 10 nets over the ratio, all rerouted by the routed repair
   * - clocks
     - register port flops 0.628 ns from the scan clock's mean in shift and
       capture (limit 0.6)
   * - sdc
     - the zero input delay on scan_in in func and bist read as 'max above 0';
       scan_in now takes 4.0 ns against clk there, and ``--early`` on the
       placed database passes sdc (45 of 45). R2 was not rerun with it.
