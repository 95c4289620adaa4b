Runs R17 and R18: a hold step on the extracted routed database
===============================================================

R15, the last clean-checkout run before the SRAM clock step, failed
sign-off on func and bist hold at the fast corner by 0.006 ns at two
write-data pins of u_acc_a0_b1, where the routed repair's last pass had
estimated +0.056 ns. That pass repairs hold on estimates of the nets it
changes, and its buffers are then routed and extracted with no look at
hold afterwards. These runs add a step that reads hold from the extraction
and mends it there, and give the current flow its clean-checkout run.

* R18 is the new hold step run outside make on R15's routed repair result
  (``5_route.odb`` of R15, copied), then the remaining stages of R15's
  flow (``make views`` in a clone of fe318f1 on a copy of R15's build) and
  ``signoff run signoff/butare_ps.toml`` on the result. The project's own
  checks were not run on R18.
* R17 is one ``make signoff`` in a fresh clone of da4ab2e with an empty
  build folder, stopped by the end of a working period in the routed
  repair's functional pass and started again in the same clone, then
  fast-forwarded to the hold step's commit after the routed repair, with
  ``make signoff`` going on from there.

The hold step
-------------

``flow/hold_scan.tcl`` reads the extracted database at one corner with
one mode's constraints, as sign-off does, and tables the hold and setup
slack of every register data pin and SRAM input. The Makefile's ``hold``
stage extracts the routed repair's result, runs the scan for each of the
four modes at the slow, typical and fast corners (12 sessions, 4 at a
time), and ``flow/hold_eco.tcl`` reads the tables. Each pin under 0.03 ns
of hold at any corner gets the smallest of dlygate4sd1_1, sd2_1 and sd3_1
whose delay, from the timer's delay calculation on the cell's own slew
and load with the early derate, lifts the pin's worst hold to 0.06 ns at
every corner and leaves 0.3 ns of setup at every corner. The new cells
are legalized with every other cell locked, their nets are rerouted
(``flow/reroute.tcl``, with antenna repair), and fill is placed again.
A pin that no cell mends within its setup is reported and left.

R18
---

On R15's routed database the scan read (``hold_scan:`` lines):

.. code-block:: text

   hold_scan: func fast, 39884 endpoint pins, 22828 timed, least hold -0.006 ns
   hold_scan: func slow, 39884 endpoint pins, 22828 timed, least hold 0.042 ns
   hold_scan: func typ, 39884 endpoint pins, 22828 timed, least hold 0.034 ns
   hold_scan: shift fast, 39884 endpoint pins, 21646 timed, least hold 0.050 ns

and the step (``hold_eco:`` lines, cut at the setup figures):

.. code-block:: text

   hold_eco: 5 endpoint pins under 0.030 ns of hold, least -0.006 ns
   hold_eco: u_acc/u_acc_a0_b1/u_macro/A_DIN[6] slow hold 0.157 ... fast hold 0.026 ...: sg13g2_dlygate4sd1_1, hold then slow 0.363, typ 0.209, fast 0.110 on estimates
   hold_eco: u_acc/u_acc_a0_b1/u_macro/A_DIN[3] slow hold 0.098 ... fast hold -0.006 ...: sg13g2_dlygate4sd1_1, hold then slow 0.305, typ 0.161, fast 0.079 on estimates
   hold_eco: u_acc/u_acc_a0_b2/u_macro/A_DIN[6] slow hold 0.066 ... fast hold 0.024 ...: sg13g2_dlygate4sd1_1, hold then slow 0.271, typ 0.180, fast 0.108 on estimates
   hold_eco: u_acc/u_acc_a0_b3/u_macro/A_DIN[6] slow hold 0.161 ... fast hold 0.028 ...: sg13g2_dlygate4sd1_1, hold then slow 0.364, typ 0.209, fast 0.111 on estimates
   hold_eco: u_acc/u_acc_a0_b3/u_macro/A_DIN[3] slow hold 0.102 ... fast hold -0.004 ...: sg13g2_dlygate4sd1_1, hold then slow 0.306, typ 0.162, fast 0.080 on estimates
   hold_eco: 5 delay cells put in, 0 pins left, 8 nets to reroute
   hold_eco: 0 antenna repair rounds, no antenna violation
   hold_eco: 1152 s

The five pins' setup was 7.6 ns or more at every corner. The router
reported no violation. Run again with 4 threads in place of 6, the step
wrote the same database byte for byte.

Sign-off on R18: **SIGNOFF PASS, 30 checks passed**. Its slack items:

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow
     - hold, slow / typical / fast
     - least hold endpoint
   * - func, bist
     - +0.152
     - +0.038 / +0.045 / +0.033
     - u_acc_a0_b0 A_DIN[6] (not mended: +0.035 ns fast before the step)
   * - shift, capture
     - +0.404
     - +0.223 / +0.122 / +0.050
     - u_filter_a0 node_i[17] (slow), scan_in[12] to u_acc_a1_b0 (fast)

The flow's report on the extracted final database (``flow_timing.txt``)
gives the same slow and fast figures to the picosecond. The least hold
moved to u_acc_a0_b0's A_DIN[6], which shares its net (net10632, from
the wire buffer wire10633) with u_acc_a0_b2's mended pin and lost
0.002 ns when that net was rerouted to the new cell. R18 keeps R15's SRAM clock offset (0.182 ns, a miss of the own
check clock_slow): it is a trial of the hold step, not a release.

R17
---

R17 ran the current flow from an empty build folder in a fresh clone.
Its placement stage gave the same database as the seed trial of
``r15_r16_sram_clock.rst`` (sha1 fb681278). The routed repair's passes:

.. code-block:: text

   route_eco: SRAM clock pins 0.263 to 0.306 ns ahead of the flop mean (slow)
   route_eco: 4 SRAM clock pads added, 91 pad size steps
   route_eco: func after repair, slow, setup WNS 0.184 ns, hold WNS 0.228 ns
   route_eco: 1659 nets to reroute
   route_eco: roots -0.003 ns apart at the slow corner
   route_eco: capture after repair, fast, setup WNS 1.033 ns, hold WNS 0.054 ns
   sram_clock: u_acc/u_acc_a1_b2/u_macro 0.166 to 0.186 ns ahead, late: take out clk_sram_pad_11614 (0.112 ns), expected 0.278 to 0.298 ns
   sram_clock: 1 pads taken out, 0 put in, 1 nets to reroute
   route_eco: final modes, routed, slow, setup WNS 0.142 ns, hold WNS 0.067 ns
   route_eco: func after repair, slow, setup WNS 0.186 ns, hold WNS 0.207 ns
   route_eco: func after repair, fast, setup WNS 1.033 ns, hold WNS 0.054 ns
   sram_clock: before: flop mean 2.553 ns, SRAM pins 0.257 to 0.314 ns ahead
   sram_clock: no change

The final pass's hold repair (with the SRAM inputs' extra 0.12 ns) read
-0.082 ns at u_acc_a0_b1's A_DIN[24] on its estimates, and ended at
+0.034 ns with two hold buffers and one resize. Its repair_design stopped
on a global-route estimate (RSZ-0074 at net _08441_) and ran again on
placement estimates, as in R14 to R16. On the extraction of its result
the hold step read the write data of u_acc_a0_b0 short at the slow corner:

.. code-block:: text

   hold_scan: func slow, 39884 endpoint pins, 22828 timed, least hold -0.001 ns, least setup 0.137 ns
   hold_scan: func typ, 39884 endpoint pins, 22828 timed, least hold 0.022 ns, least setup 0.813 ns
   hold_scan: func fast, 39884 endpoint pins, 22828 timed, least hold 0.018 ns, least setup 1.028 ns
   hold_eco: 1 endpoint pins under 0.030 ns of hold, least -0.001 ns
   hold_eco: u_acc/u_acc_a0_b0/u_macro/A_DIN[3] slow hold -0.001 setup 7.829 typ hold 0.022 setup 7.965 fast hold 0.018 setup 8.064: sg13g2_dlygate4sd1_1, hold then slow 0.201, typ 0.148, fast 0.101 on estimates
   hold_eco: 1 delay cells put in, 0 pins left, 2 nets to reroute
   hold_eco: 1072 s

Without the step, R17 would have missed hold in func and bist at the
slow corner by 0.001 ns, at a pin that the final pass had estimated at
+0.207 ns or more after its repair (its slow hold WNS), so that pass's
estimate of the pin was off by at least 0.21 ns. Which of the pass's
edits or reroutes moved the pin is not traced.

Sign-off: **SIGNOFF PASS, 30 checks passed** (``build/signoff_base.log``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup, slow / typical / fast
     - hold, slow / typical / fast
   * - func
     - +0.137 / +0.813 / +1.028
     - +0.206 / +0.121 / +0.054
   * - bist
     - +0.137 / +0.755 / +0.993
     - +0.206 / +0.121 / +0.054
   * - shift, capture
     - +0.412 / +0.805 / +1.028
     - +0.224 / +0.121 / +0.048

The worst setup path runs from u_profile/stage2_user[0] to u_prof_b0's
A_DIN[1], an SRAM input behind the early SRAM clock. The flow's report on
the extracted final database (``build/reports/base/flow_timing.txt``)
equals sign-off's WNS and hold in every mode at the slow and fast corners
to the picosecond; the flow reports no typical corner.

Other sign-off figures: clock skew 0.370 ns, port skew 0.158 ns (scan_clk
in shift), clock slew 53.5 ps at the typical corner; no pin over a slew or
load limit; static drop VDD 0.95% and VSS 1.01% at 99.5 mW; utilization
56.35% routed; 0 router violations, DRC and LVS clean.

Stage times (8 threads from the clock tree on, 4 for extraction and the
scans, beside R18's stages and a CI run): synthesis to placement 6
minutes, clock tree and test-mode repair 11, global route 8, detailed route
50, the routed repair's functional pass 49, test pass 34, SRAM clock round
1 16, final pass 44, round 2 under 1, the hold step 21 (18 of them in
``hold_eco.tcl``, most of that its detailed route), fill to GDS 5,
reports 3, views 5, sign-off 34, own checks 23; about 5 h 10 min in all.
The run was stopped once in the functional pass by the end of a working
period, and make started again at the routed repair, the stage that had
not finished. It was stopped again, on purpose, in the final stage
(metal fill and GDS), to take the hold step's commits (d7350d5 and
8708bbd, with the records of 8cdae28); make then ran the new stage and
every later one, and no earlier stage, since their inputs' content had
not changed.
