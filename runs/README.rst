Runs
====

Each run that decided something has a record in this folder. Slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty,
in func and bist, with ideal clocks and placement parasitics. There is no
clock tree, routing or DRC yet, so overflow and DRC counts are not
available.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - 9f1812e
     - synthesis (standalone Yosys)
     -
     -
     -
     -
     -
     - 716,444
     - ``s1_first_synthesis.rst``
   * - P1
     - ebd5b33 less the repair step
     - detailed placement
     - -2.752
     - -102.55
     - -0.541
     - not run
     - not run
     - 797,369 with ties and buffers
     - ``p1_p2_placement.rst``
   * - P2
     - ebd5b33
     - detailed placement and setup repair
     - +0.018 (func), +0.041 (bist)
     - 0.00
     - -0.544 (ideal clocks)
     - not run
     - not run
     - 797,369 with ties and buffers
     - ``p1_p2_placement.rst``
   * - C1
     - ebd5b33
     - CI on a clean clone
     - same as P2
     -
     -
     -
     -
     -
     - ``c1_ci.rst``
