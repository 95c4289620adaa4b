Runs
====

Each run that decided something has a record in this folder. Slack is at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.26 ns setup uncertainty.
Runs up to C1 are placed only (ideal clocks, placement parasitics). From P3
on, slack is the sign-off command's own, on extracted parasitics with the
built clock tree, and hold is the worst over the slow, typical and fast
corners in func; DRC is the sign-off command's count on the GDS.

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
   * - P3
     - 4e2ea81 RTL, flow of dd3741d
     - GDS and whole sign-off (stock clock tree, no chains)
     - -1.126
     - see record
     - -0.081
     - 60, then 0 with 60 um SRAM gaps
     - 0 (main deck; 2 extra sets unfinished)
     - 2,621,831 with macros
     - ``p3_r1_first_signoff.rst``
   * - R1
     - dd3741d
     - GDS and whole sign-off (stock clock tree, stitched chains)
     - -3.058
     - -72.73
     - -0.109
     - 0
     - 0 (main deck; 2 extra sets unfinished)
     - 2,653,008 with macros; cells 1,071,401
     - ``p3_r1_first_signoff.rst``
   * - R2
     - a00917d
     - GDS and whole sign-off (scripted trunk, routed repair, wide straps)
     - -2.706
     - -23.13
     - -0.056
     - 0
     - 0 (main deck), LVS clean
     - 2,608,798 with macros
     - ``r2_signoff.rst``
   * - R3
     - b27419b (routed repair of 041a6b7)
     - GDS and flow reports, no sign-off (flow trial on R2's RTL)
     - -2.834 (flow, extracted as sign-off)
     - -26.81
     - 0.034
     - 0
     - not run
     - not counted
     - ``r3_flow_trial.rst``
   * - R4
     - 67b2a5c (release 1.0, clean checkout)
     - GDS, views and whole sign-off, SIGNOFF FAIL with 23 checks passed
     - +0.263
     - 0.00
     - -0.117
     - 0
     - 50 (main deck, one SRAM gap), LVS clean
     - 1,107,112 without macros
     - ``r4_release.rst``, ``r4_handoff.rst``
   * - R5
     - f742ef1 (clean checkout)
     - GDS, views and sign-off, SIGNOFF FAIL with 23 checks passed
     - +0.174
     - 0.00
     - -0.105
     - 0
     - 0 (main deck), LVS clean
     - not counted
     - ``r5_after_release.rst``
   * - R6
     - 1514653 (working build from the floorplan on)
     - GDS, views and whole sign-off; SIGNOFF PASS once the stale pending rows were removed (``--record`` run)
     - +0.110
     - 0.00
     - +0.048 (fast)
     - 0
     - 0 (main deck), LVS clean
     - 1,117,340 without macros
     - ``r6_r8_closure.rst``
   * - R7
     - 1514653 (clean checkout)
     - GDS, views and sign-off, SIGNOFF FAIL with 25 checks passed
     - -0.117
     - -0.12
     - +0.041 (fast)
     - 0
     - 0 (main deck), LVS clean
     - not counted
     - ``r6_r8_closure.rst``
   * - R8
     - 39fb233 (clean checkout)
     - GDS, views and whole sign-off, SIGNOFF PASS (30 passed)
     - +0.150
     - 0.00
     - +0.053 (fast)
     - 0
     - 0 (main deck), LVS clean
     - 1,121,300 without macros
     - ``r6_r8_closure.rst``
   * - R9
     - cc77dfa, from the clock tree on R8's placed database
     - flow's timing reports (same extraction as sign-off); clock skew 0.496 ns
     - -0.020
     - -0.02
     - +0.056 (fast)
     - 0
     - not run
     - not counted
     - ``r9_r11_clock_skew.rst``
   * - R10
     - cc77dfa (clean checkout)
     - flow's timing reports, then stopped; clock skew 0.477 ns
     - -0.315
     - -2.30
     - +0.054 (fast)
     - 0
     - not run
     - not counted
     - ``r9_r11_clock_skew.rst``
   * - R11
     - af7c190's repeated routed pass on R9's routed database
     - extraction and timing of the pass's output
     - -0.758
     - not read
     - +0.056 (fast)
     - not read
     - not run
     - not counted
     - ``r9_r11_clock_skew.rst``
   * - R12
     - 3956575 (clean checkout) to detailed route, routed repair of a776408
     - routed repair's test pass, stopped on RSZ-0074
     - +0.245 (functional pass's estimate)
     - 0.00
     - +0.052 (fast, estimate)
     - not read
     - not run
     - not counted
     - ``r12_r14_route_estimate.rst``
   * - R13
     - R12's routed database, routed repair of 3956575 (placement estimates)
     - flow's timing reports; clock skew 0.492 ns
     - -0.376
     - -1.25
     - +0.043 (fast)
     - not read
     - not run
     - not counted
     - ``r12_r14_route_estimate.rst``
   * - R14
     - R12's functional pass, test and final passes of 83d8d7a by hand, then ``make signoff``
     - SIGNOFF PASS, 30 checks; clock skew 0.471 ns, SRAM offset 0.183 ns (miss)
     - +0.198
     - 0.00
     - +0.053 (fast)
     - 0 (global route stage of R12)
     - 0 (main deck), LVS clean
     - not counted
     - ``r12_r14_route_estimate.rst``
   * - R16
     - R14's test pass, then the routed repair of a9e4e28 outside make, then ``make signoff``
     - SIGNOFF PASS, 30 checks; own checks 12 of 12; SRAM offset 0.278 to 0.333 ns
     - +0.204
     - 0.00
     - +0.037 (fast)
     - 0 (global route stage of R12)
     - 0 (main deck), LVS clean
     - 1,120,292 without macros
     - ``r15_r16_sram_clock.rst``
   * - R15
     - fe318f1 (clean checkout)
     - GDS, views and whole sign-off, SIGNOFF FAIL (29 passed; slack: func and bist hold at the fast corner); own checks 11 of 12
     - +0.152
     - 0.00
     - -0.006 (fast, miss)
     - 0
     - 0 (main deck), LVS clean
     - not counted
     - ``r15_r16_sram_clock.rst``
   * - R17
     - da4ab2e (clean checkout), fast-forwarded to 8cdae28 before the hold step
     - GDS, views and whole sign-off, SIGNOFF PASS, 30 checks; own checks 12 of 12
     - +0.137
     - 0.00
     - +0.054 (fast)
     - 0
     - 0 (main deck), LVS clean
     - 1,120,093 without macros
     - ``r17_r18_hold_step.rst``, ``r17_handoff.rst``
   * - R18
     - R15's routed repair result, the hold step of d7350d5 outside make, then R15's flow (fe318f1) to GDS and ``signoff run``
     - SIGNOFF PASS, 30 checks; own checks not run
     - +0.152
     - 0.00
     - +0.033 (fast)
     - 0 (R15's global route)
     - 0 (main deck), LVS clean
     - 1,120,706 without macros
     - ``r17_r18_hold_step.rst``
   * - R19
     - 4392972 (clean checkout, release 1.1), one uninterrupted ``make signoff``
     - GDS, views and whole sign-off, SIGNOFF PASS, 30 checks, and the same with ``--release``; own checks 12 of 12
     - +0.137
     - 0.00
     - +0.054 (fast)
     - 0
     - 0 (main deck), LVS clean
     - 1,120,093 without macros
     - ``r19_release.rst``, ``r19_handoff.rst``
   * - E1
     - ECO 1 (``flow/eco1.tcl`` outside make, 4 threads) on R17's final database, sign-off of c6f8c98 in the patched copy
     - ECO's GDS and whole sign-off of ``butare_ps_eco1``, SIGNOFF PASS, 29 checks (after one run whose record check had no row); own checks 12 of 12
     - +0.137
     - 0.00
     - +0.054 (fast)
     - not run (incremental)
     - 0 (main deck), LVS clean
     - 1,120,165 without macros
     - ``e1_eco1.rst``
   * - R20
     - cb04874 (base, ECO 1) and c803d82 (ECO 2, sign-off) in one fresh clone (release 1.2)
     - release 1.1 and ECO 1 rebuilt, ECO 2's GDS, views and whole sign-off of ``butare_ps_eco2``: 29 passed, record without a row; with ``--record`` SIGNOFF PASS; with ``--release`` (163dc83) SIGNOFF PASS, 30 checks; own checks 12 of 12
     - +0.137
     - 0.00
     - +0.054 (fast)
     - not run (incremental)
     - 0 (main deck), LVS clean
     - 1,120,171 without macros
     - ``r20_release12.rst``, ``r20_handoff.rst``
   * - E3
     - ECO 3 by make (54662a5) in R20's build, sign-off in the patched copy of 4413d59 up to document text
     - ECO 3's GDS, views and whole sign-off of ``butare_ps_eco3``: 29 passed, record without a row; with ``--record`` SIGNOFF PASS, 29 checks; own checks 14 of 14
     - +0.137
     - 0.00
     - +0.054 (fast)
     - not run (incremental)
     - 0 (main deck), LVS clean
     - 1,120,180 without macros
     - ``e3_eco3.rst``
   * - R21
     - 4413d59 (clean checkout, release 1.3), one uninterrupted ``make signoff``
     - release 1.1, ECO 1 and ECO 2 rebuilt byte for byte, ECO 3's GDS, views and whole sign-off of ``butare_ps_eco3``: SIGNOFF PASS, 30 checks, and the same with ``--release``; own checks 14 of 14
     - +0.137
     - 0.00
     - +0.054 (fast)
     - 0
     - 0 (main deck), LVS clean
     - 1,120,180 without macros
     - ``r21_release13.rst``, ``r21_handoff.rst``
   * - E4
     - ECO 4 by make (153fc48) in R21's build; ``--record`` on it, and the frozen table of 96d819c with ``--only frozen``
     - ECO 4's GDS, views and whole sign-off of ``butare_ps_eco4`` with ``--record``: 28 passed, frozen failed on the new tdr_tck sinks; with the table of 96d819c frozen passed; own checks 14 of 14
     - +0.137
     - 0.00
     - +0.054 (fast)
     - not run (incremental)
     - 0 (main deck), LVS clean
     - 1,121,240 without macros
     - ``e4_eco4.rst``
   * - R22
     - 96d819c (clean checkout, release 1.4), one uninterrupted ``make signoff``
     - release 1.1 and ECOs 1 to 3 rebuilt byte for byte, ECO 4's database equal to E4's, its GDS, views and whole sign-off of ``butare_ps_eco4``: SIGNOFF PASS, 30 checks, and the same with ``--release``; own checks 14 of 14
     - +0.137
     - 0.00
     - +0.054 (fast)
     - 0
     - 0 (main deck), LVS clean
     - 1,121,240 without macros
     - ``r22_release14.rst``, ``r22_handoff.rst``
