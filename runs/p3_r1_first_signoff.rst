P3 and R1: first routed runs and whole sign-off
===============================================

P3 took the placed design of the committed RTL (4e2ea81, groups not yet
balanced, chains not stitched) through the stock clock tree, global and
detailed routing, fill and GDS, and ran every check of ``signoff``. R1 did
the same for the balanced groups with stitched chains (dd3741d). Both used 8
threads from the clock tree on.

Global route
------------

With 20 um between the SRAMs of a row, the first global route of P3 failed
with 60 overflows. Both nets crossed an accumulator SRAM straight over its
Metal2 and Metal4 blockage::

   [ERROR GRT-0116] Global routing finished with congestion.
   Metal2 ... 0 /  1 / 30
   Metal4 ... 0 /  1 / 30
   violation type: Vertical congestion  srcs: net:net8245 ... capacity:0 usage:1

At iteration 5 there were 6,411 such cells, all at the gaps of the macro
rows: the gaps are the only path from the channels into the central band
short of the west strip, and two halos (20 um) left too few tracks. The
gaps were widened to 60 um (``MACRO_GAP``), which narrows the west strip
from 919.8 to 821.8 um (at least 780 um is needed). The next global route
had no overflow, with Metal2 at 37% and Metal3 at 36% use.

.. list-table::
   :header-rows: 1

   * - item
     - P3
     - R1
   * - global route overflow
     - 60, then 0 with 60 um gaps
     - 0
   * - global route (repair and antennas included)
     - 41 min (antenna repair about 30 min)
     - 7.4 min
   * - detailed route
     - 50 min, 0 violations
     - 18.9 min, 0 violations, 0 antenna violations
   * - design area (macros included)
     - 2,621,831 um2 (56%)
     - 2,653,008 um2 (57%)
   * - standard-cell area
     -
     - 1,071,401 um2, of which hold buffers 18,525 um2 (1.73%)

Sign-off
--------

``signoff run signoff/butare_ps.toml -D variant=...`` passed lock, design,
bench, coverage, mutants, equiv, placement, routing, grid, macros,
parasitics, corners, antenna, power, gatesim, rtl, constrained, sdc and lvs
in both runs. Its misses:

.. list-table::
   :header-rows: 1

   * - check
     - P3
     - R1
     - cause and fix
   * - structure
     - scan_out constant, 26 unread inputs, lockup entry unmatched
     - pass
     - chains stitched; unread register port bits listed with reason
   * - crossings
     - 2,952 unlisted in func
     - 1 (scan_out[11] from a reg_clk flop)
     - entries named as the netlist names them; scan_out entry added
   * - electrical
     - 5,198 slews over (unstitched scan data), 44 loads over
     - 160 slews over (worst 5.89 ns), 52 loads over, one clock buffer with fanout 16
     - routed repair stage added (``flow/route_eco.tcl``)
   * - slack, func slow setup
     - -1.126 ns
     - -3.058 ns, 113 endpoints
     - one o21ai_1 driving 345 fF (5.1 ns slew) on the BIST compare; routed repair
   * - slack, func hold
     - -0.081 ns
     - -0.109 ns (fast), 21 endpoints at SRAM data inputs
     - routed repair
   * - slack, shift and capture hold
     - -2.41 ns
     - -2.41 ns, 755 endpoints
     - the register port's root was 2.4 ns ahead of the core root; it is now delayed to match
   * - clocks
     - port skew 2.65 ns, clock slew 339 ps
     - port skew 2.60 ns
     - as above, and the scripted trunk
   * - ir
     - pass
     - VSS 1.83% (limit 1.6), VDD pass
     - TopMetal1 straps widened from 2.2 to 10 um
   * - exceptions
     - 4 match no path
     - 5 match no path
     - scan_in bound removed; the scan_clk to tck bound still reads as unmatched (open)

Own checks on R1 (``scripts/own_checks.sh``): chains 16 of 16 whole, 558 to
570 flops; placed utilization 52.90%; hold buffers 1.73%; BIST, four-state
reset, test-mode and scan shift netlist simulations pass on the final
netlist. The clock report failed (stock tree, insertion 3.66 to 5.11 ns,
skew 1.45 ns, SRAMs 0.05 to 0.81 ns late), shift hold missed on 9 chain-end
pins of groups 0 to 2 (worst -0.178 ns, the flow did not repair hold from
scan_in), and the shift IR script had not been finished.
