P1 and P2: placement of the full design
=======================================

The full RTL was synthesized by the flow (ORFS with ``ABC_AREA``), swapped
to scan flops, floorplanned by ``flow/floorplan_size.py``,
``flow/place_macros.py`` and ``flow/place_pins.py``, and placed with 4
threads.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells after synthesis, without 9,032 buffers, ties and macros
     - 37,024
   * - flops
     - 9,020 (8,997 scan flops; the test data register and stagger
       counter are not scanned), 123 clock gates
   * - standard-cell area
     - 729,268 um2 without buffers and ties, 797,369 um2 with them
   * - die and core
     - 2,774.88 x 1,751.40 um and 2,740.3 x 1,712.3 um (1.60:1)
   * - utilization
     - 52.86% with 49,696 placed cells (target 52% within 1 point)

P1 placed the design without timing repair. Setup missed by 2.75 ns. The
worst paths were in the accumulator (a bank select fanning out to 65 loads),
the code unit (the phase decode into the segment store, through chains of
small buffers) and the test data register (the raw tdr_trst_n released the
falling-edge update stage without synchronization). Without wire parasitics
every path passed by 0.94 ns, so the misses came from wire load and fanout
that the placement step's design repair leaves to timing repair.

Two fixes followed. The test data register now releases its reset only
through its synchronizer, and ``flow/place_repair.tcl`` runs
``repair_timing -setup`` after detailed placement in func and then bist,
followed by detailed placement. That left -0.133 ns on clock-gate enable
checks with 16 to 24 ns of input slew. The cause was scan_en, which the
constraints hold by case analysis, so no repair had buffered it: it drove
9,060 pins (58 pF) from the port. ``flow/resize_pre.tcl`` now frees it
before resizing, so design repair builds its buffer tree.

.. list-table::
   :header-rows: 1

   * - step
     - func WNS / TNS (ns)
     - bist WNS / TNS (ns)
   * - P1: detailed placement
     - -2.752 / -102.55
     - -2.752 / -102.56
   * - setup repair
     - -0.133 / -0.18
     - -0.133 / -0.18
   * - P2: and scan_en buffered
     - +0.018 / 0.00
     - +0.041 / 0.00

Worst setup slack by unit in P2 (func, ns): u_tdr +0.02, u_reg_port +0.06,
u_acc +0.12, u_profile +0.20, u_code_unit +0.29, u_peak +0.35, filters
+0.67 and +0.66, u_reg_file +1.24, u_sample_window +1.97. The filters sit
together in the west strip instead of beside their channels, and at this
slack no region guide was justified.

Run times with 4 threads: synthesis 61 s, floorplan about 50 s, global
placement 105 s, resizing 60 s, detailed placement 94 s, setup repair 56 s.

Not checked or still open: hold (-0.544 ns with ideal clocks, to be read
after the clock tree), 3,004 scan data inputs tied to one constant net with
up to 10.9 ns of slew until the chains are stitched, SRAM BIST_DIN inputs up
to 0.01 ns over their 0.60 ns slew limit, two B_DOUT outputs just over
their 0.06 pF limit, and the scan group balance (the clock-gate groups hold
about 3,467, 4,903, 354 and 354 flops).
