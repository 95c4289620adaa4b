Runs R6 to R8: closure
======================

Three runs of commit 1514653 and its successor 39fb233:

* R6 is the working build of 1514653, rebuilt from the floorplan on (its
  synthesis had the same inputs), then one ``make signoff``.
* R7 is one ``make signoff`` of 1514653 in a fresh clone, 2 h 10 min on
  8 threads.
* R8 is one ``make signoff`` of 39fb233 in a fresh clone, the closing run.

What 1514653 changed against R5 (commit f742ef1):

* The side keep-out of the SRAMs is 31 um, so the 60 um gaps between
  neighbours hold no rows and no cells. Their rows had been too short to
  meet a TopMetal1 strap of each supply.
* The routed repair estimates every net it changes from placement
  (``est::set_parasitics_src placement`` after ``read_spef``). Before, a net
  that a new buffer cut kept the extracted wire of the whole net and the
  new net had none: R5's last pass read hold +0.031 ns behind such a
  buffer, at an SRAM data input that measured -0.105 ns once rerouted.
* SRAM inputs are hold-repaired with 0.12 ns more margin (a pin
  uncertainty of 0.17 ns on the SRAM clock pins during ``repair_timing
  -hold`` only).
* Slew and load are repaired 10% under their limits in all three passes,
  and again after setup repair.
* A clock net with sinks over 165 ps of slew at the slow corner gets a
  buffer among its sinks (none was needed in R6).
* The clock tree step aims the SRAM clock pins 0.33 ns ahead of the flop
  mean, since routing moved them 0.023 to 0.149 ns later in R5 than its
  placement estimates.

Verdicts
--------

.. code-block:: text

   R6  make signoff                 SIGNOFF FAIL: 25 passed; failed: ir, slack, clocks, electrical (only their stale pending rows); open: record
   R6  signoff run ... --record     SIGNOFF PASS butare_ps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   R7  make signoff                 SIGNOFF FAIL: 25 passed; failed: ir, clocks (stale pending rows); open: slack, electrical, record

R6's first verdict failed only because the pending rows of slack, clocks,
electrical, IR and record had nothing left under them. With the rows
removed, the second run (same build, ``--record``) passed every check and
wrote ``runs/signoff.csv``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - R5
     - R6
     - R7
   * - setup, func, slow
     - +0.174 ns
     - +0.110 ns
     - -0.117 ns, 1 endpoint (slot_read2_a0[13] to sum_a0[15])
   * - setup, shift, slow
     - +0.556 ns
     - +0.420 ns
     - +0.421 ns
   * - hold, func, slow / fast
     - -0.105 / +0.020 ns
     - +0.212 / +0.048 ns
     - +0.214 / +0.041 ns
   * - slew and load pins over, slow
     - 7 / 4
     - 0 / 0 (worst SRAM enable 0.570 ns of 0.595; 283.6 fF of 300)
     - 1 (SRAM enable B_BIST_MEN, 0.626 ns) / 1 (read_address_a1[2], 354.8 fF)
   * - clock pin slew, typical
     - 156.2 ps
     - 117.5 ps
     - 115.6 ps
   * - static IR, VSS / VDD, workload
     - 1.86% / 0.91%
     - 1.01% / 0.95%
     - 1.01% / 0.95%
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
   * - power, workload, typical
     - 97.6 mW
     - 99.45 mW
     - 99.46 mW
   * - SRAM clock ahead of the flop mean, slow (own check)
     - 0.092 to 0.277 ns
     - 0.170 to 0.299 ns
     - 0.160 to 0.297 ns

In R6 the flow's timing report of each mode and corner, on the final
database extracted as sign-off does it, equals sign-off's: func slow setup
+0.110, hold +0.212, fast hold +0.048 ns.

Own checks, R6: 11 of 12 pass, clock_slow fails on the SRAM offset only.
Shift hold per group at least 0.224 ns slow and 0.056 ns fast; hold
buffers 1.71% of cell area; chains 572 to 580 flops; shift IR per group at
most 0.96% (VSS, group 3, typical corner estimate). R7's own checks: the
same 11 pass, the SRAM offset fails (0.160 to 0.297 ns).

Why R7 differs from R6
----------------------

The two builds have the same inputs, yet their databases first differ after
global placement (``3_3_place_gp.odb``), and the routed results differ by up
to 0.23 ns on the worst setup path. That path is the accumulator's
read-add of antenna 0, from ``slot_read2_a0`` through its select fanout to
``sum_a0``. In both runs one ``o21ai_1`` on it drives a 0.15 pF wire at
2.2 to 2.4 ns of slew and takes 1.75 ns (R6) or 1.89 ns (R7). The repairs
left it alone because its slew was under the Liberty's 2.507 ns.

R7's last repair pass estimated setup +0.160 ns and loads under 270 fF. Its
reroute of 111 nets then gave -0.117 ns, one flop output at 354.8 fF and an
SRAM enable at 0.626 ns of slew.

The fixes in 39fb233
--------------------

* Every net is repaired to 1.5 ns of slew at the slow corner, 60% of the
  Liberty's limit. On R7's final database 85 nets are over that figure.
* SRAM inputs count as over from 0.5 ns of slew, 84% of their own limit.
* Loads are repaired 20% under their limits.
* A late SRAM clock pin has every pad on its path stepped up one size a
  round, the smallest and nearest first, for up to 16 rounds. On R6's
  routed database the functional pass alone then gave 0.241 to 0.316 ns
  after extraction (trial, ``flow/route_eco.tcl`` on R6's unrepaired
  route).

R8: the closing run
-------------------

One ``make signoff`` of 39fb233 in a fresh clone, 2 h 15 min on 8 threads:

.. code-block:: text

   SIGNOFF PASS butare_ps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.150 ns (func, slow), +0.423 ns (shift); hold +0.223 ns slow,
+0.053 ns fast; 0 slew or load pins over; clock pin slew 112.2 ps typical;
IR VSS 1.01%, VDD 0.95%; power 99.84 mW; every recorded figure within its
tolerance. The flow's reports equal sign-off's slack. Own checks: 11 of 12
pass. SRAM clock offset 0.255 to 0.323 ns (in the window); clock_slow fails
on the skew over every clk pin, 0.676 ns against 0.6, listed in
``signoff/pending``. Shift hold per group 0.223 / 0.283 / 0.252 / 0.327 ns
slow, 0.055 / 0.071 / 0.069 / 0.085 ns fast; hold buffers 1.76%.

R8's run time by stage, from the times at which each stage's marker file
in ``build/flow/base/`` was written, and the last files of sign-off and of
the project's own checks:

.. code-block:: text

   synthesis                 0 min 41 s
   floorplan                 0 min 24 s
   global placement          1 min 04 s
   placement and repair      1 min 18 s
   clock tree                6 min 17 s
   global route              4 min 10 s
   detailed route           24 min 09 s
   routed repair            50 min 23 s
   fill and GDS              4 min 37 s
   extraction and reports    1 min 41 s
   views and sign-off       21 min 59 s
   own checks               18 min 44 s
   total                  2 h 15 min 27 s
