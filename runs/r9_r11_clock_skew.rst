Runs R9 to R11: clock skew over every clk pin
=============================================

R8 signed off, but the project's own clock check failed at the slow corner:
0.676 ns of skew over every clk pin, SRAMs included, against 0.6 ns. These
runs tried two fixes. Neither holds, and both are reverted, so the flow is
again R8's (commit 39fb233) and R8 stays the last clean-checkout run.

* R9 is commit cc77dfa's clock tree step and every step after it, up to
  the flow's timing reports, on a copy of R8's placed database.
* R10 is one ``make signoff`` of cc77dfa in a fresh clone, stopped after
  the flow's timing reports once they showed a setup miss.
* R11 is the repeated routed pass of commit af7c190, run by hand on R9's
  routed database, then extracted and timed.

Cause of R8's skew
------------------

``scripts/clock_report.tcl`` on R8's final database and slow extraction,
and each clock pin's arrival read from the same session:

.. code-block:: text

   clk flops, 9113 pins: insertion min 2.320, mean 2.560, max 2.914 ns, spread 0.594 ns
   clk SRAMs, 40 pins: insertion min 2.238, mean 2.281, max 2.306 ns
   clk every clock pin, 9153 pins: insertion min 2.238, mean 2.559, max 2.914 ns, skew 0.676 ns

Only 15 flops lie more than 0.25 ns after the flop mean, all under the
accumulator's two antenna-0 clock gates (``u_acc/u_sum_gate_a0``,
``u_acc/u_read_gate_a0``), behind the long-wire buffers that the tree step
adds for loads over 300 um from their driver:

.. code-block:: text

   2.9139 u_acc/slot_read2_a0[13]$_DFF_PN0_/CLK  clk_wire_11303
   2.9066 u_acc/sum_a0[8]$_DFF_P_/CLK            clk_wire_11301
   2.8588 u_acc/sum_a0[27]$_DFF_P_/CLK           clk_wire_11300

Each gate's registers lie on both sides of the SRAM row a0_b2 and a0_b3
(y 1,181 to 1,401 um): most in the central band, 17 and 4 in the channel
north of the row. The trunk placed each gate at the middle of its
registers, moved out of the row's keep-out to its south edge, and hung it
on the nearest trunk node, which was the one in the north channel, across
the row. On its clock path:

.. code-block:: text

                                      cap (pF)  delay (ns)
                                      placed    routed     placed   routed
   clk_tap_7_leaf_11187/X (buf_16)    0.081     0.200      0.131    0.142
   clk_pad_11506/X (buf_2)                                 0.133    0.243

The tap net goes round the row once routed, at 2.5 times its estimated
load, and the gates' own trees cross the row again. Those registers came
out 0.20 to 0.26 ns later than their placement estimates, while the flop
mean moved 0.017 ns. A scan of R8's tree found 14 clock nets with a sink
across an SRAM row.

Attempt 1: keep the clock off the SRAM rows (cc77dfa)
-----------------------------------------------------

The trunk counted a node across a macro row 1,000 um farther when it hung
a gate or flop on a tap, and gave a clock gate a copy for each group of
registers that a row parted from the rest. On R8's placement this left no
clock net across a row, 28 gate copies (25 before) and 32 long-wire
buffers (43).

.. list-table::
   :header-rows: 1

   * - item
     - R8
     - R9
     - R10
   * - clk skew over every pin, slow
     - 0.676 ns
     - 0.496 ns
     - 0.477 ns
   * - flop spread, slow
     - 0.594 ns
     - 0.435 ns
     - 0.422 ns
   * - SRAM clock ahead of the flop mean, slow
     - 0.255 to 0.323 ns
     - 0.156 to 0.303 ns
     - 0.148 to 0.302 ns
   * - setup, func and bist, slow
     - +0.150 ns
     - -0.020 ns (TNS -0.02)
     - -0.315 ns (TNS -2.30)
   * - hold, func, slow / fast
     - +0.223 / +0.053 ns
     - +0.227 / +0.056 ns
     - +0.228 / +0.054 ns
   * - setup, shift, slow; hold, shift, fast
     - +0.423; +0.053 ns
     - +0.406; +0.038 ns
     - +0.405; +0.045 ns

The skew closes, but both builds miss setup, on the same kind of path,
from the antenna-1 sums to the squarer of antenna 1 (R10):

.. code-block:: text

   Fanout  Cap    Slew   Delay  Time
        3  0.055  0.355  0.562  3.141 ^ u_acc/sum_a1[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
        3  0.206  0.171  0.210  4.129 ^ load_slew10517/X (sg13g2_buf_8)
        4  0.179  1.126  0.992  5.121 ^ fanout13109/X (sg13g2_buf_1)
       11  0.210  1.327  1.261  6.382 ^ fanout13134/X (sg13g2_buf_1)
           ...
                                10.777   data arrival time
                                -0.315   slack (VIOLATED)

The buf_1 buffers were added by the routed repair at about (1,810, 295) um
in the south channel, and drive nets up to the squarer in the central band,
across the SRAM row a1_b2 and a1_b3. The repair estimates such a net from
placement, without the detour: R9's last pass estimated func setup
+0.194 ns and read -0.020 ns once extracted. In R8 the same squarer's worst
path had +0.281 ns. The clocks of both ends hardly moved (sum_a1 mean
2.579 ns in R8, 2.592 ns in R9), so the miss comes from where the routed
repair put its buffers, which differed between R9 and R10 although their
clock trees matched.

The SRAM offset also left its window at one SRAM. In the first routed pass
u_acc_a1_b2 stood 0.379 ns ahead, and a pad was added on its clock; after
the later reroutes it stood 0.156 ns ahead.

Attempt 2: repeat the last routed pass where it misses (8cb47d9, af7c190)
-------------------------------------------------------------------------

The routed repair extracted its last pass's database and ran the pass once
more where func or bist missed setup or hold at either corner, or an SRAM
clock pin was outside its window, stepping the SRAM's pads up as the first
pass does. On R9's routed database (R11):

.. code-block:: text

   route_eco: missed on the extracted wires of final: u_acc/u_acc_a1_b2/u_macro/A_CLK 0.173 ns ahead, ...
     u_acc/u_acc_a1_b2/u_macro/B_CLK 0.156 ns ahead, ..., func slow setup -0.020 ns, bist slow setup -0.020 ns
   route_eco: SRAM clock pins 0.199 to 0.303 ns ahead of the flop mean (slow)
   route_eco: 0 SRAM clock pads added, 3 pad size steps
   route_eco: func after repair, slow, setup WNS 0.194 ns, hold WNS 0.227 ns
   route_eco: 104 nets to reroute

Extracted and timed, func setup read -0.758 ns on the R9 path: the pass
had stepped one buffer up to buf_2 and added a fourth buf_1
(``fanout13174``, 0.202 pF at 1.278 ns of slew). The SRAM's pads ran out
of sizes at 0.199 ns ahead. The repeated pass makes the miss worse, so it
is reverted with attempt 1.

What remains
------------

The routed repair's estimate of a net across an SRAM row is the open cause
of both misses. A fix would have to give such nets their detour in the
estimate, or keep the repair's buffers from being placed across a row;
neither has been tried. The clock skew stays listed in
``signoff/pending`` with R8's figure.
