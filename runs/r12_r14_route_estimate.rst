Runs R12 to R14: routed repair on global-route estimates
========================================================

Runs R9 and R10 showed that keeping clock nets off the SRAM rows closes the
clock skew, but that the routed repair then buffered nets across an SRAM
row with buf_1 fanout buffers, which it had estimated from placement
without the detour round the row. These runs bring back the clock trunk of
commit cc77dfa and estimate each net that the routed repair changes from
its global route instead.

* R12 is one ``make signoff`` in a fresh clone of commit 3956575 (the
  trunk of cc77dfa on the R8 flow) up to the detailed route, with the
  routed repair of commit a776408. Its functional pass ran, and its test
  pass stopped in ``repair_design`` with RSZ-0074.
* R13 is R12's routed database with the routed repair of commit 3956575,
  which is R8's (placement estimates), up to the flow's timing reports.
  It shows what the estimate alone changes.
* R14 is R12's functional pass, then the test and final passes of commit
  83d8d7a run by hand with the Makefile's settings, then ``make signoff``
  for the remaining stages in the same build. Commit 83d8d7a differs from
  a776408 only where a repair stops on RSZ-0074, which the functional
  pass did not meet, so R14's database is what ``make signoff`` of 83d8d7a
  from a clean checkout is expected to give. That run has not been made.

R12 ran beside the CI run and R13 beside R12, so their stage times are
longer than R8's (detailed route 51 minutes against 24, routed repair
functional pass 62 and 66 minutes).

Cause
-----

The routed repair keeps the extracted wires of every net it leaves alone
and estimates the nets it changes. Estimated from placement (a Steiner
tree), a net from the south channel to the squarer in the central band runs
straight across the SRAM row a1_b2/a1_b3, while the router takes it round
the row. In R13 the last pass estimated +0.256 ns and the extracted
database read -0.376 ns, on the same kind of path as R10:

.. code-block:: text

   route_eco: func after repair, slow, setup WNS 0.256 ns, hold WNS 0.214 ns

   Fanout  Cap    Slew   Delay  Time
        3  0.191  1.201  1.148  3.708 ^ u_acc/sum_a1[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        6  0.258  0.217  0.377  4.765 ^ load_slew10616/X (sg13g2_buf_8)
        2  0.205  1.295  1.119  5.884 ^ fanout12876/X (sg13g2_buf_1)
        2  0.221  1.394  1.326  7.210 ^ fanout13112/X (sg13g2_buf_1)
        9  0.226  1.428  1.369  8.579 ^ fanout13140/X (sg13g2_buf_1)
           ...
                               10.800   data arrival time
                               -0.376   slack (VIOLATED)

Fix
---

Each routed pass now routes every net globally (``global_route
-allow_congestion``, which reports congestion on the routed database),
takes global-route estimates for all nets and then reads the extracted
wires over them, so that only the nets a repair changes carry an estimate,
taken from their global route. Two tool limits shaped the script:

* ``insert_buffer`` stops with a floating-point exception when the source is
  global routing. The buffers that the script inserts itself (slew
  drivers, clock splits, SRAM clock pads) go in on placement estimates
  inside an incremental global route, and their nets are estimated again
  from their routes once the batch is in.
* ``repair_design`` stopped with RSZ-0074 ("found route to 1 pins, expected
  2") on a two-pin net in the test pass and in the final pass. The
  repair is then run again on placement estimates, inside an incremental
  global route, and the pass goes on. In R14 this happened once in each of
  those passes, so their slew and load repair used placement estimates.
  Timing repair ran on global-route estimates in every pass.

Results
-------

Flow figures are the flow's timing reports on the final database's
extraction, sign-off figures the ``signoff`` command's.

.. list-table::
   :header-rows: 1

   * - item
     - R8
     - R13 (placement estimates)
     - R14 (global-route estimates)
   * - last pass's estimate, func setup, slow
     - not recorded
     - +0.256 ns
     - +0.231 ns
   * - setup, func and bist, slow
     - +0.150 ns
     - -0.376 ns (TNS -1.25)
     - +0.198 ns (sign-off and flow)
   * - setup, shift and capture, slow
     - +0.423 ns
     - +0.403 ns
     - +0.438 ns
   * - hold, slow / typical / fast
     - +0.223 / +0.121 / +0.053 ns
     - +0.208 / not run / +0.043 ns (flow)
     - +0.161 / +0.102 / +0.053 ns
   * - clk skew over every pin, slow
     - 0.676 ns
     - 0.492 ns
     - 0.471 ns
   * - clk flop spread, slow
     - 0.594 ns
     - 0.427 ns
     - 0.401 ns
   * - SRAM clock ahead of the flop mean, slow
     - 0.255 to 0.323 ns
     - 0.171 to 0.301 ns
     - 0.183 to 0.311 ns
   * - sign-off verdict
     - SIGNOFF PASS, 30 checks
     - not run
     - SIGNOFF PASS, 30 checks

R14 closes func setup with the flow's estimate 33 ps from the extracted
result, against 632 ps in R13, and the skew over every clk pin is within
0.6 ns. Sign-off's own clock figures for R14 are 0.381 ns of skew, 0.158 ns
at the port registers and 53.4 ps of clock slew, and its static IR drop
1.01%. The placed utilization by sign-off's count is 56.36%. Of the
project's own checks 11 of 12 pass on R14 (``scripts/own_checks.sh``),
among them every group's shift hold (at least 0.054 ns at the fast
corner), shift IR, the chains and the BIST, scan, reset and test-mode
netlist simulations.

What remains
------------

The project's clock check still fails in R14, now on the SRAM clock
offset: five of the 12 SRAMs stand less than 0.25 ns ahead of the flop
mean at the slow corner (u_acc_a1_b2 at 0.183 to 0.206 ns, u_acc_a0_b1 at
0.217 ns, u_prof_b1 at 0.225 ns, u_acc_a0_b3 at 0.226 ns and u_prof_b0 at
0.230 ns). The functional pass
left every SRAM clock pin 0.262 to 0.308 ns ahead on its estimates, and
the later passes, which do not adjust the SRAM clock pads, moved them
after rerouting. Timing at the SRAM pins meets at every corner (func setup
+0.198 ns, hold +0.053 ns at the fast corner), so the offset is a miss of
the plan's window, not of a timing limit. Not tried: adjusting the pads
in the final pass on its extracted wires, as a scripted ECO on the routed
database. The slew and load repair of the test and final passes ran on
placement estimates after RSZ-0074, which leaves the cause of R10's miss
open for those two repairs.
