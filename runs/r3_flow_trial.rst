Run R3: flow trial on the frozen RTL
=====================================

Run R3 (variant ``r3``, flow of commit b27419b with the routed repair of
041a6b7) rebuilt the block from synthesis on the RTL of R2, with the fixed
outline, the test control trees, the test-mode repair after the clock
tree, extraction as sign-off does it and the routed repair by mode family.
It stopped in the timing reports (see below) and was not signed off. Its
purpose was to show which R2 misses the flow closes by itself and which
need the RTL.

Extraction
----------

``flow/extract.tcl`` now takes the cut resistances from the technology LEF
and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast
one, as sign-off does. Read back on R2's final database, the flow gives
sign-off's figures exactly:

.. list-table::
   :header-rows: 1

   * - R2 final database
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - sign-off
     - -2.706
     - -0.0556
     - -0.0367
   * - flow, new extraction
     - -2.706
     - -0.0556
     - -0.0367
   * - R2's routed repair (old extraction)
     - -1.384
     -
     -

Test modes
----------

The scan_en tree (1,296 buffers in four levels of at most eight loads, with
a buffer at the port) and the repair in shift and capture after the clock
tree close the test modes, which R2 missed by 2.63 ns of setup and 0.36 ns
of hold:

.. code-block:: text

   test_repair: shift, placed, slow, setup WNS 0.067 ns, hold WNS -0.208 ns
   test_repair: shift after repair, slow, setup WNS 0.203 ns, hold WNS 0.114 ns
   route_eco: register port flops at 4.632 ns, core flops at 4.079 ns (slow)
   route_eco: roots 0.030 ns apart at the slow corner
   route_eco: shift after repair, fast, setup WNS 1.004 ns, hold WNS 0.063 ns

The register port's root was 0.553 ns late after routing; four size steps
of its delay cells brought it to 0.030 ns.

Flow timing of the final database
---------------------------------

From ``make reports`` (``flow/report_modes.tcl``, one session a mode and
corner, extracted as above):

.. list-table::
   :header-rows: 1

   * - mode
     - setup WNS slow
     - TNS slow
     - hold WNS slow
     - setup WNS fast
     - hold WNS fast
   * - func, bist
     - -2.834
     - -26.81
     - 0.130
     - 1.000
     - 0.034
   * - shift, capture
     - 0.453
     - 0.00
     - 0.241
     - 1.000
     - 0.054

The func miss is the accumulator's read-add, as in R2:

.. code-block:: text

   Startpoint: u_acc/slot_read2[13]$_DFF_PN0_
   Endpoint: u_acc/sum_a1[31]$_DFF_P_
   -2.834   slack (VIOLATED)
   max slew  _48823_/A  2.51  6.34  -3.83 (VIOLATED)

Its shared select and the gate that drives the other antenna's rows keep
6.3 ns of slew after the routed repair (repair_design reports RSZ-0075,
makeBufferedNet failed, on these drivers), so this path needs the RTL
change of the accumulator. About 40 more pins stay over the slew limit
(up to 3.7 ns) and some SRAM DOUT pins over 0.06 pF. The routed repair now
buffers such drivers itself, and the read data flops sit at their pins
(``flow/dout_flops.py``), both after this run.

Routing and antennas
--------------------

Global route had no overflow (Metal2 36%, Metal3 36%). The routing step's
antenna repair ran five rounds, three of which inserted no diode for one
net and only rerouted, about five minutes each. The flow now allows two
such rounds, and the routed repair stops when a round fixes nothing. Both
routed repair passes ended with no antenna violation.

What failed
-----------

The shift and capture port-path reports did not finish: ``report_checks
-from [all_inputs]`` searched from clk and reg_clk, which reach the clock
muxes as data in the test modes, and stalled for 12 minutes. The clock
ports are now left out, and the shift report takes 24 s. R3's reports were
then written by hand with the fixed script; the views were written by hand
to check ``flow/write_views.tcl``. Sign-off was not run on R3.

The SRAM clock trim found pins 0.192 to 0.330 ns ahead and took out no
pad, since each pad drives a macro's port and BIST clock pins together. It
now takes out a pad whose every load is late.
