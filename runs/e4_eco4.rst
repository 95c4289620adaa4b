E4: ECO 4 on release 1.3's database
===================================

Revision 0x4250_0103 (release 1.3) loaded the capture stage of the test
data register with the fail bits straight from the SRAM wrappers on clk
and with done from ``done_sync``, the second of two tdr_tck flops. rst_n,
and the start of a new run, clear done and the fail bits together on clk,
between tdr_tck edges. For the next two tdr_tck edges the capture then
paired the old done with cleared fail bits, so a capture there read done
1 with no fail bit for a failing SRAM, a pass. The interface gave this a
rule (capture while rst_n is 1, and ignore done in the first capture
after starting a run), which a tester cannot keep when the chip's TAP and
core reset are driven independently.

The mend keeps the fail bits in tdr_tck. ``fail_held`` samples them on the
falling edge of tdr_tck while ``done_sync`` is 0 and keeps its value once
``done_sync`` is 1. ``done_last`` follows ``done_sync``, and the capture
takes ``done_held = done_sync & done_last`` with ``fail_held`` masked by
it. When ``done_held`` is 1, the last sample was taken half a tdr_tck
cycle after one sample of done at 1 and half a cycle before the next, so
done and the fail bits were steady around it. A capture therefore shows
done 1 with the run's fail bits or done 0 with none, from before a clear
or from after it. The same mend removes the stale done after the start
of a run, whose rule goes with it. Done now reaches the capture one
tdr_tck edge later, and the fail bits read 0 while done reads 0.

How it ran
----------

E4 ran ``make eco4-signoff`` in the build folder of R21, from a clone at
the path of R21's clone at commit 153fc48. The hash stamps of every base
stage and of ECOs 1 to 3 were unchanged, so make ran only ECO 4's copy,
reference synthesis, stage, extraction, reports and views. The sign-off
run that make started was stopped, since ``runs/signoff.csv`` had no
``butare_ps_eco4`` rows yet, and ``signoff run --record`` ran in its
place on the same build, with the own checks beside it. Run R22 then
built the same from a clean checkout (``r22_release14.rst``).

``flow/eco4.tcl`` (``eco4:`` lines of its log, 712 s at 8 threads; the
function checks of all 15 capture bits before and after the edit are
left out here):

::

    eco4: done_sync cleared by net11118 (8 loads) from fanout11119 on net11120 (5 loads)
    eco4: fail bits 5:0 clocked from clknet_2_3__leaf_tdr_tck, 7.9 um from their capture registers
    eco4: fail bits 11:6 clocked from clknet_2_1__leaf_tdr_tck, 4.1 um from their capture registers
    eco4: _00684_ computes shift_stage[3] capturing fail_held[0] & done_sync & done_last
    eco4: eco4_fail_hold_0_net computes done_sync ? fail_held[0] : u_acc/u_acc_a0_b0/bist_fail
    eco4: removed eco3_block_id at (644.88, 213.57); wire12836/A reads access_rdata[0] again
    eco4: removed eco2_block_id at (632.88, 66.15); u_reg_port/rdata_hold[1]$_DFF_P_/D reads access_rdata[1] again
    eco4: eco4_block_id_net computes read data bit 2 | (access_addr == 0)
    eco4: 52 cells added, 2 removed, none resized, 305 fill cells removed
    eco4: 72 nets to reroute: ...
    eco4: 1 antenna repair rounds, no antenna violation
    eco4: 0 routing violations, 4 antenna diodes added

The new cells stand between x 866 and 952 um and y 270 and 327 um, beside
the capture registers. The first try of the script stopped in the antenna
repair (``[ERROR DPL-0036] Detailed placement failed``): the block is
filled, so the diodes had no room. The script now takes the fill out
before the reroute and puts it back after, as the hold step does. A try
that branched the hold multiplexers off the wrappers' long fail nets left
4 antenna violations, so the six bits that the capture read through an
inverter far away get a local inverter instead. The Liberty fanout limit
of 8 splits the clock of ``fail_held``, ``done_held``, the multiplexers'
select and the new registers' clear in two.

The hold step's tables on the edited database, with ECO 4's constraints:

::

    hold_scan: func fast, 39910 endpoint pins, 22852 timed, least hold 0.054 ns, least setup 1.026 ns
    hold_scan: func slow, 39910 endpoint pins, 22852 timed, least hold 0.206 ns, least setup 0.137 ns
    hold_scan: shift fast, 39910 endpoint pins, 21670 timed, least hold 0.048 ns, least setup 1.026 ns
    hold_scan: shift slow, 39910 endpoint pins, 21670 timed, least hold 0.224 ns, least setup 0.409 ns
    hold_eco: 0 endpoint pins under 0.030 ns of hold, least 0.048 ns
    hold_eco: no change

Tests that fail before the mend
-------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - revision 0x0103
     - revision 0x0104
   * - ``scripts/netlist_sim.py bist NETLIST``, runs ``reset_capture_0``
       to ``_2``: a failing run (one macro's BIST pin faulted), then rst_n
       low for 60 ns, falling 0.5 to 80.5 ns before a Capture-DR edge in
       steps of 2.5 ns, spread over the clk period
     - R21's final netlist and the RTL: ``FAIL bist: 4 of 8 runs failed``.
       16 of the 33 leads, 15.5 to 53.0 ns, capture 0x0006 (done 1, no
       fail bit)
     - E4's final netlist and the RTL: ``PASS bist: 8 runs``. The capture
       switches from the run's result to done 0 with no fail bit between
       leads of 53.0 and 55.5 ns
   * - the same, run ``run_start``: after a failing run, bist_run is
       updated to 0 and 1, and Capture-DR follows after 0 to 3 cycles in
       Run-Test/Idle
     - both: the capture in the shortest path shows 0x0006
     - both: that capture shows the previous run's result (0x0046), later
       ones 0x0002
   * - testbench run ``bist`` (Verilator): fail bits set by scan_clk edges
       in test mode, then a restart and rst_n at four leads before a
       capture
     - ``BENCH FAIL bist: capture 48 after the restart: capture
       111111111111010 shows done 0 with fail bits fff`` (the old capture
       shows the bits of a run in progress)
     - BENCH PASS, on the RTL and, in sign-off's gatesim, on the reference
       and final netlists
   * - sign-off's mutants of revision 0x0104's RTL, with the testbench
       of release 1.3 and with the new ``bist`` run
     - release 1.3's testbench: 25 of 30 caught (bar 26), survivors in
       ``tdr`` at ``done_held`` in the mask and at ``done_sync`` as the
       hold condition
     - new testbench: 26 of 30 and 18 of 20, both caught
   * - crossing check with ECO 4's entries
     - R21's final netlist: ``FAIL crossings 14 of 15 items passed``,
       ``u_tdr.shift_stage[10] takes u_acc.u_acc_a1_b3.bist_fail with no
       select, enable or clock gate that follows from a listed
       synchroniser``, 24 such
     - ``PASS crossings 15 of 15 items passed``

The testbench may not reach inside the design, so its run gets fail bits
through the ports: eight scan_clk edges in test mode, where every SRAM is
disabled, drop the writes of those edges, and the next element reads the
old pattern in all 12 SRAMs (fail bits 0xFFF). The netlist simulation
covers single bits.

Sign-off
--------

``signoff run --record`` on E4's build: 28 checks passed, and ``frozen``
failed on the clock tree, whose 15 changes are the ECO's own new sinks of
tdr_tck (``done_last``, the twelve ``fail_held`` registers and the two
inverters that clock them). The record check wrote 17 figures. The frozen
table of ``signoff/butare_ps_eco4.toml`` now lists those names with the
ID gates, with a reason, and ``signoff run --only frozen`` with it
passed, 7 of 7. Commit 96d819c holds that table and the rows. The own
checks passed 14 of 14.

.. list-table::
   :header-rows: 1

   * - figure
     - R21 (release 1.3)
     - E4
   * - setup, func and bist, slow
     - +0.137 ns
     - +0.137 ns
   * - setup, shift, slow (a clock gate's SCE)
     - +0.167 ns
     - +0.210 ns
   * - hold func, slow / typical / fast
     - +0.206 / +0.121 / +0.054 ns
     - same
   * - hold shift and capture, slow / typical / fast
     - +0.229 / +0.121 / +0.047 ns
     - +0.224 / +0.121 / +0.048 ns
   * - shift hold per group, fast (own check)
     - 0.063 / 0.074 / 0.056 / 0.031 ns
     - 0.056 / 0.074 / 0.056 / 0.031 ns
   * - clock pin slew, typical
     - 53.5 ps
     - 78.3 ps at ``u_tdr/fail_held[3]`` (limit 150)
   * - cells added, removed, resized, moved
     - 1, 0, 0, 0
     - 52, 2, 0, 0 (goals 60, 2, 0, 0)
   * - nets rerouted
     - 75 (goal 90)
     - 179, of which 72 changed pins (goal 200)
   * - coverage, lines / branches
     - 99.17 / 98.44%
     - 99.73 / 99.23%

Group 0's shift hold went back to R20's figures (0.224 ns slow, 0.056 ns
fast at ``u_sample_window/window_a0[124]``), and the SCE setup of groups
2 and 3 moved to 0.244 and 0.246 ns slow (own check; R21 0.202 and
0.259). None of these paths touches the ECO's cells; the router rewired
107 nets beside the 72 it had to, and these changes were not traced
further. Not run on E4: ``--release``.
