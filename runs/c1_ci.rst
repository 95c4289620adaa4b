C1: CI on a clean clone
=======================

``bash .ci/run`` ran on a fresh clone of commit ebd5b33 with an empty HOME
and an empty build folder. It took 10 min 11 s of wall time on 15 cores.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - model tests (pytest, 32 cases)
     - pass
     - 5 s
   * - flow through global placement with its checks
     - pass in func, shift, capture and bist
     - 296 s
   * - detailed placement and setup repair
     - pass
     - 197 s
   * - ``signoff run --early`` on the placed database
     - lock, sdc (45 of 45), constrained (33 of 33), exceptions pass
     - 108 s
   * - floorplan check
     - pass
     - 2 s
   * - ``signoff run --only lock,design,bench,mutants``
     - design 14 of 14, bench 18 of 18, mutants 26 of 30 and 17 of 20
     - 580 s, beside the flow

The lock check was not applicable in that clone, because the locked files it
compares are not beside it. ``make report`` in the same clone gave setup WNS
+0.018 ns (func) and +0.041 ns (bist), the figures of run P2.

The mutants pass with no margin in the draw over all modules (26 caught, 26
needed). Survivors: the peak detector's mean_step reset (a 60 ns reset
empties it anyway), the reg_port acknowledge synchronizer reset (reg_ack has
its own reset), a squarer partial-product bit that sums above 4,096 never
reach, and the scan stagger and test-enable paths, which only act with
scan_en at 1 and need the scan netlist simulation.
