Run R4: release 1.0 candidate from a clean checkout
===================================================

Run R4 is one ``make signoff`` in a fresh clone of the repository (variant
``base``, build folder empty at the start, 8 threads from the clock tree
on). It is the first run with the accumulator pipeline of each antenna and
the BIST row stages (commit 16e1761), the fixed outline, the test control
trees, the test-mode repair and the routed repair on extracted wires.

The clone was made at commit 7aa9b95. Before its routed repair stage
started, the clone was moved to commit 67b2a5c, which changes
``flow/route_eco.tcl`` only (slew and load buffers after repair_design, and
no SRAM clock pad taken out after routing). Every earlier stage has the
same inputs at both commits, so the run is that of 67b2a5c. The hand-off
excerpts are in ``r4_handoff.rst``. The two verdicts:

.. code-block:: text

   make signoff:
   SIGNOFF FAIL butare_ps (not signed off): 23 passed; failed: crossings, antenna, drc, clocks, record; open: slack, electrical
   signoff run signoff/butare_ps.toml --release (same build, 4 jobs, 33 minutes):
   SIGNOFF FAIL butare_ps (not signed off): 23 passed; failed: crossings, antenna, drc, slack, clocks, electrical, record

The release run fails the open items too, since a release admits none.
Antenna and clocks fail only because their pending rows had nothing left
under them.

Run time by stage
-----------------

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
   * - synthesis, floorplan, global placement and stitching
     - 2.1
   * - detailed placement and setup repair
     - 1.3
   * - clock tree and test-mode repair
     - 6.2
   * - global route
     - 3.5
   * - detailed route (two antenna rounds)
     - 20.4
   * - routed repair (functional and test passes)
     - 31.8
   * - fill, final report and GDS
     - 4.2
   * - extraction and timing reports
     - 1.5
   * - views
     - 2.7
   * - ``signoff run`` (8 jobs)
     - 14.2
   * - ``scripts/own_checks.sh``
     - 14.2
   * - total
     - 102

What closed
-----------

Setup is met in all four modes at every corner. The accumulator's read-add,
which missed by 2.706 ns in R2, and the BIST compare, which missed by
0.48 ns, are gone from the worst paths:

.. code-block:: text

   pass setup/func/slow_1p08V_125C 0.26317 ns, u_profile/u_prof_b2/rd_data[3]/Q to u_profile/u_prof_b0/u_macro
   pass setup/shift/slow_1p08V_125C 0.40927 ns, tdr_update to u_tdr/test_mode/D
   pass hold/shift/fast_1p32V_m40C 0.053031 ns

The flow's own reports on the final database give sign-off's slack in
every mode and corner to the picosecond (``r4_handoff.rst``). Antennas,
clock roots in the test modes (port skew), LVS, static IR, the goal
die_area_um2 and every own check but one pass. Static IR at the workload's
97.5 mW: VDD 0.92%, VSS 0.97% (R2: 0.93% and 1.46%).

What failed
-----------

.. list-table::
   :header-rows: 1

   * - check
     - sign-off's lines
     - cause
     - since
   * - slack
     - hold/func/slow -0.11668 ns, sum_a0[21] to u_acc_a0_b2 A_DIN[21], 6
       endpoints; fast -0.024 ns
     - the routed repair read +0.147 ns after its func pass; the test pass
       then moved the register port's root, and the SRAM clock pads and
       slew buffers of the func pass had been timed on estimated wires
     - a third routed pass repairs func and bist last (65439fe)
   * - electrical
     - 7 pins over the slew limit (2.574 ns against 2.507), 6 over the
       load limit (sum_a1[26] 345.3 fF against 300)
     - slew and load buffering ran in the func pass only
     - the last pass buffers them too (862b5f6)
   * - drc
     - M5.b 2, TV1.a 15, TV1.b 33, all at x = 1,590 um
     - the 2 um side keep-out let the west gap's rails end inside a VSS
       strap, and its via stacks were cut short
     - side keep-out back to 10 um (f742ef1)
   * - crossings
     - scan_out[11] takes u_reg_port.access_addr
     - the reg_clk chain now ends on access_addr, not access_wdata
     - the entry lists every register port flop that can end the chain
       (862b5f6)
   * - antenna, clocks
     - nothing fails under the pending rows
     - both closed
     - rows removed
   * - record
     - setup, hold, cell area and timed endpoints moved from R2's record
     - the RTL and flow changes
     - renewed with ``--record`` on the last run
   * - own: clock_report (slow)
     - SRAM clock pins 0.155 to 0.303 ns ahead of the flop mean
     - the trim adds pads only, and a pad can't be taken out after
       routing (GRT-0703)
     - open

The clock insertion at the slow corner is 2.259 to 2.789 ns with 0.530 ns
of skew over every clk pin, and 0.984 to 1.265 ns (skew 0.281 ns) at the
fast corner. Shift hold per group (Q to SCD) is 0.239, 0.302, 0.288 and
0.313 ns at the slow corner and 0.072, 0.064, 0.084 and 0.086 ns at the
fast one, above the 30 ps margin. Hold buffers take 1.05% of the cell
area. The chains hold 572 to 580 flops.

Not checked: the kit's extra DRC rule sets (decks.extra_rules = false, as
at every run above 10,000 cells).
