Runs R15 and R16: SRAM clock pads on extracted wires, and a repeatable stitch
=============================================================================

R14 left five SRAM clocks 0.183 to 0.230 ns ahead of the flop mean at the
slow corner, below the plan's window of 0.25 to 0.35 ns. These runs find
where the offset was lost, set the pads on the extracted wires, and show
why two clean checkouts of the same flow gave different databases.

* R15 is one ``make signoff`` in a fresh clone of commit fe318f1 (the flow
  of R14) with an empty build folder.
* R16 is R14's build from the routed repair's test pass on, with the
  routed repair of commit a9e4e28 run outside make with the Makefile's
  settings (``flow/sram_clock.tcl`` round 1, extraction, the final pass,
  extraction, round 2, fill cells), then ``make signoff`` for the remaining
  stages in the same build. R16 is not a clean-checkout run.

Cause
-----

The extracted databases of R14's routed passes, read with
``scripts/clock_report.tcl``, show that the functional pass had already
left the SRAM clocks out of the window, and that the later passes moved
them little:

.. list-table::
   :header-rows: 1

   * - database
     - SRAM clock ahead of the flop mean, slow
   * - functional pass, on its own estimates
     - 0.262 to 0.308 ns
   * - functional pass, extracted
     - 0.170 to 0.306 ns
   * - test pass, extracted
     - 0.174 to 0.309 ns
   * - final pass, extracted
     - 0.183 to 0.311 ns

The functional pass steps the pads on global-route estimates of the nets
that it changes. Its log shows the loop swinging (``SRAM clock pins -0.043
to 0.393 ns`` in its second round) and ending after 109 size steps and 4
added pads, with the chains of the late SRAMs at buf_8 throughout and a
trim buffer (buf_8, 0.18 ns) in front of u_acc_a1_b2's A_CLK. The
estimates of the pads' nets were up to 0.09 ns off their extracted delays,
so the record of R14, which put the loss on the later passes, was wrong.

Fix
---

``flow/sram_clock.tcl`` reads the slow corner's extraction alone, as the
clock report does, and for each SRAM whose pins leave the window by less
than a 0.01 ns guard takes out the one pad of its chain that brings its
pins nearest the window's middle (the pad's loads move to its input net),
or puts a buf_2 in front of early pins. Each pad's delay is read from the
extraction before the edit. The changed nets lose their wires and are
routed again, with the antenna repair of the routed repair. The Makefile
runs it once after the test pass, so that the final pass's setup repair
sees the new SRAM clocks, and once after the final pass. No run has yet
had an early pin, so the branch that puts a pad in has not run.

On R14's final database (a trial, not part of the flow), it took out five
pads and gave 0.284 to 0.333 ns once extracted, against 0.286 to 0.331 ns
that it expected. The profile SRAMs' input setup fell by 0.09 ns there
(u_prof_b0 +0.198 to +0.106 ns), since their clocks came earlier.

In R16 (lines from ``5_2_sram_clock_1.log`` and ``_2.log``):

.. code-block:: text

   sram_clock: u_acc/u_acc_a0_b1/u_macro 0.217 to 0.217 ns ahead, late: take out clk_sram_pad_11588 (0.099 ns), expected 0.316 to 0.316 ns
   sram_clock: u_acc/u_acc_a1_b2/u_macro 0.174 to 0.192 ns ahead, late: take out clk_sram_pad_11614 (0.115 ns), expected 0.288 to 0.306 ns
   sram_clock: u_profile/u_prof_b0/u_macro 0.230 to 0.231 ns ahead, late: take out clk_sram_pad_11599 (0.100 ns), expected 0.331 to 0.331 ns
   sram_clock: before: flop mean 2.553 ns, SRAM pins 0.174 to 0.309 ns ahead
   sram_clock: 5 pads taken out, 0 put in, 5 nets to reroute
   ...
   sram_clock: before: flop mean 2.553 ns, SRAM pins 0.278 to 0.332 ns ahead
   sram_clock: no change

The final pass started from func setup +0.106 ns (the profile SRAM inputs)
and repaired it to +0.231 ns on its estimates, +0.204 ns extracted.

Results of R16
--------------

Flow figures are the flow's timing reports on the final database's
extraction, sign-off figures the ``signoff`` command's; they are equal in
every mode at both corners.

.. list-table::
   :header-rows: 1

   * - item
     - R14
     - R16
   * - setup, func and bist, slow
     - +0.198 ns
     - +0.204 ns
   * - setup, shift and capture, slow
     - +0.438 ns
     - +0.438 ns
   * - hold, func and bist, slow / typical / fast
     - +0.161 / +0.102 / +0.053 ns
     - +0.190 / +0.093 / +0.037 ns
   * - hold, shift and capture, slow / typical / fast
     - +0.216 / +0.118 / +0.053 ns
     - +0.222 / +0.119 / +0.053 ns
   * - SRAM clock ahead of the flop mean, slow
     - 0.183 to 0.311 ns (miss)
     - 0.278 to 0.333 ns
   * - clk skew over every pin, slow / fast
     - 0.471 / 0.233 ns
     - 0.493 / 0.232 ns
   * - clk flop spread, slow
     - 0.401 ns
     - 0.400 ns
   * - project's own checks
     - 11 of 12
     - 12 of 12
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 30 checks

The worst func hold is at the fast corner, from u_acc/sum_a0[3] to an input
of u_acc_a0_b1, whose clock the first round made earlier. Sign-off's own
clock figures are 0.381 ns of skew, 0.158 ns at the port registers and
53.4 ps of clock slew; its static IR drop is 1.01% on VSS and 0.95% on VDD
at 99.5 mW; utilization by its count 56.35%. The own checks give shift
hold per group at the slow corner 0.222 / 0.274 / 0.271 / 0.324 ns and at
the fast corner 0.062 / 0.077 / 0.054 / 0.092 ns, shift IR per group
(VDD / VSS, typical corner, an estimate) 0.55 / 0.59, 0.51 / 0.54,
0.62 / 0.67 and 0.94 / 0.96%, 1,069 hold buffers at 1.65% of cell area,
chains of 572 to 580 flops in groups of 2,288 / 2,293 / 2,290 / 2,318, and
pass the BIST, reset, test-mode and scan netlist simulations.

R16 stage times, beside R15: round 1 18.5 minutes (most of it the detailed
router's passes over the whole block for five nets), the final pass with
its extraction 46 minutes, round 2 38 s, fill cells to GDS 6 minutes,
timing reports and views 7 minutes, sign-off 33 minutes (``lvs`` and
``drc`` in parallel, 30 and 33 minutes), own checks 22 minutes.

Two clean checkouts differ
--------------------------

R15's functional pass started from func setup -0.131 ns, where R12's (a
clean checkout of 3956575, whose flow up to the routed repair equals
fe318f1's) started from -0.355 ns. The stages' databases are equal up to
the floorplan and differ from global placement on, although the ORFS
global placement itself wrote the same database in both (sha1 90bed205 in
its log). The stitching script (``flow/scan_stitch.py``) destroyed the
old scan nets in the order of a Python set, which follows the hash seed
drawn at each start. Run twice on the same build with PYTHONHASHSEED 1
and 2, the placement stage gave two different databases; with the nets
in name order (commit eb7e29e), it gave the same one (sha1 fb681278) under
both seeds. The Makefile now also fixes the seed. The placement of commit
eb7e29e therefore differs from that of R12 to R16, and no run of it past
global placement has been made.

Results of R15
--------------

R15, one ``make signoff`` from a clean checkout of fe318f1 with an empty
build folder, ends in **SIGNOFF FAIL: 29 checks passed, slack failed** on
hold at the fast corner in func and bist:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.005658 ns (at least 0), u_acc/sum_a0[3]$_DFF_P_/Q to u_acc/u_acc_a0_b1/u_macro/A_DIN[3]; 2 of 19083 endpoints miss, by 0.009695 ns in all

The path is the accumulator's write data: sum_a0[3], a buf_8 (load_slew),
a buf_4 (wire) and the SRAM pin, 0.40 ns of data path and no hold buffer.
The SRAM's clock stands 0.218 ns ahead of the flop mean at the slow corner,
late by the plan, so its input hold is short. The final pass estimated
func hold +0.224 ns at the slow corner and +0.056 ns at the fast one after
its repair; the extracted database reads +0.042 and -0.006 ns. Its slew
repair had stopped on RSZ-0074 and run again on placement estimates, and
both buffers on the path carry that repair's names, so the two buffers'
nets may have been estimated from placement; this was not traced further.
The same path is R16's worst func hold, +0.037 ns, with that SRAM's clock
0.314 ns ahead.

.. list-table::
   :header-rows: 1

   * - item
     - R15 (clean checkout of fe318f1)
   * - setup, func and bist / shift and capture, slow
     - +0.152 / +0.404 ns (flow and sign-off equal)
   * - hold, func and bist, slow / typical / fast
     - +0.042 / +0.034 / -0.006 ns (miss)
   * - hold, shift and capture, slow / typical / fast
     - +0.222 / +0.121 / +0.050 ns
   * - SRAM clock ahead of the flop mean, slow
     - 0.182 to 0.314 ns (miss)
   * - clk skew over every pin, slow / fast
     - 0.481 / 0.237 ns
   * - shift hold per group, slow / fast
     - 0.222 / 0.270 / 0.273 / 0.323 and 0.055 / 0.078 / 0.052 / 0.031 ns
   * - shift IR per group, VDD / VSS (estimate)
     - 0.55 / 0.59, 0.51 / 0.54, 0.62 / 0.67, 0.94 / 0.96%
   * - hold buffers, chains
     - 1.66% of cell area; 572 to 580 flops
   * - static IR, utilization (sign-off)
     - 1.01%; 56.36% routed
   * - project's own checks
     - 11 of 12 (clock_slow on the SRAM offset)

The fast-corner shift hold of group 3 is 0.031 ns, at
u_acc/u_acc_a1_b0/rd_data[0], just over the 0.03 ns margin. R15's stage
times, beside R16 and the CI run: synthesis to placement 8 minutes, clock
tree and test-mode repair 13, global route 8, detailed route 55, the
three routed passes 54, 41 and 31, fill cells to GDS 5, sign-off 30 and
own checks 24 minutes; about 4 h 35 min in all.

Run R17, a clean checkout of da4ab2e (the current flow), was started
after R16. Its placement stage gave the same database as the seed trial
above (sha1 fb681278); its placed setup (+0.026 ns after legalization)
and global route (no overflow) equal R15's. Its detailed route took 50
minutes, and the routed repair's functional pass read the routed database
at func setup -0.161 ns (slow) and hold -0.006 ns (fast) before its
repairs, against R15's -0.131 and -0.006 ns. It had not finished the
functional pass when these records were written; its finish and
sign-off are in ``r17_r18_hold_step.rst``.
