Run R5: the fixes that followed R4
==================================

Run R5 is one ``make signoff`` in a fresh clone at commit f742ef1, with
the changes that followed R4's sign-off: a third routed repair pass (func
and bist after the test pass), slew and load buffering in that pass too,
the crossing entry widened, and the SRAM side keep-out back at 10 um. The
project's own checks had not finished when this record was written.

.. code-block:: text

   SIGNOFF FAIL butare_ps (not signed off): 23 passed; failed: crossings, antenna, ir, record; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - item
     - R4 (release)
     - R5
   * - setup, slow, func / shift
     - +0.263 / +0.409 ns
     - +0.174 / +0.556 ns
   * - hold, func, slow
     - -0.117 ns, 6 endpoints
     - -0.105 ns, 1 endpoint (sum_a0[9] to u_acc_a0_b2 A_DIN[9])
   * - hold, func, fast
     - -0.024 ns
     - +0.020 ns
   * - slew / load pins over, slow
     - 7 / 6
     - 7 (2.723 ns) / 4 in func, 7 in shift (356.7 fF)
   * - clock pin slew, typical
     - pass
     - 3 pins at 156.2 ps (limit 150)
   * - DRC (main deck)
     - 50 markers at one SRAM gap
     - clean
   * - static IR, VSS
     - 0.97%
     - 1.86% at clk_pad_11540 (1,547, 1,297 um), over the 1.6% limit
   * - LVS, antennas
     - clean
     - clean

The last pass read hold +0.031 ns on its estimated wires; after its
reroute and extraction the one SRAM data input missed by 0.105 ns. The
SRAM data inputs take 0.98 ns of hold at the slow corner, and the wires of
the cells that the pass itself adds are only estimated there.

The side keep-out trades DRC against IR. With 2 um (R4) the rows of the
west SRAM gaps reach a strap of each supply, VSS drops 0.97%, and the VSS
strap's via stacks where it meets the rail ends break TopVia1 and Metal5
rules. With 10 um (R2, R5) DRC is clean and the gap rows hang on a short
VSS strap piece: 1.46% in R2, 1.86% in R5, where more clock pads stand in
the gap. A strap pair placed inside each gap, which no regular strap offset
gives at this pitch, would serve both; it has not been tried.

The crossings miss was the entry that listed four register port flops,
three of which matched nothing in R5; it now names the unit. Antenna
failed only on its stale pending row.
