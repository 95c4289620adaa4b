Butare-PS integration
=====================

Butare-PS is the uplink path searcher of the WCDMA NodeB channel card, one
flat hard block, ``butare_ps``, in IHP SG13G2 with 12 SRAMs. You place it
in the chip as a macro, connect its supplies to the chip's TopMetal2 taps,
feed its clocks and run its test set-up through the chip's TAP. The ports
and registers are specified in ``interface.rst`` and the structure in
``spec.rst``. This guide adds what the chip needs around them.

Block
-----

The die is sized at every floorplan run from the synthesized area. With
the first synthesis it measures 2,736.0 x 1,724.9 um, with the core 17.28
um inside the east and west edges and 17.64 um inside the north and south
edges (``spec.rst``, Floorplan). Take the final size from the LEF view.

The 181 signal pins sit on three edges:

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - edge
   * - clk, rst_n
     - rst_n is asynchronous
     - west, at the northwest corner
   * - ``smp_valid``, ``smp_frame``, ``smp_data``
     - clk
     - west, below clk
   * - ``rpt_valid``, ``rpt_data``, ``rpt_ready``
     - clk
     - east, in the middle of the edge
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - reg_clk
     - south, west part
   * - ``scan_clk``, ``scan_en``, ``scan_in``, ``scan_out``
     - scan_clk
     - south, west part
   * - ``tdr_tck``, ``tdr_trst_n``, ``tdr_sel``, ``tdr_capture``,
       ``tdr_shift``, ``tdr_update``, ``tdr_tdi``, ``tdr_tdo``
     - tdr_tck
     - south, west part

The north edge carries only supply pins. The block's constraints assume
that every input is driven by ``sg13g2_buf_4`` and that every output sees
20 fF, or 40 fF for the report outputs, which cross the die to the finger
manager.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - clk
     - 8.68 ns (115.2 MHz)
     - core clock
   * - reg_clk
     - 20 ns
     - asynchronous to clk
   * - scan_clk
     - 20 ns
     - test only, replaces clk and reg_clk in test mode
   * - tdr_tck
     - 20 ns at most
     - from the chip's TAP, asynchronous to the others

The input and output delays that the block leaves to the chip are counted
from the mean arrival of the port's clock:

.. list-table::
   :header-rows: 1

   * - ports
     - delay outside the block
   * - ``smp_*``
     - 3.5 ns of 8.68
   * - ``rpt_*``
     - 4.3 ns of 8.68
   * - ``reg_*``
     - 9 ns of 20
   * - ``scan_*`` and ``tdr_*``
     - 8 ns of 20

clk enters at the northwest corner and passes the block's test clock mux
before its tree. The insertion delay from the clk pin to the flops is
targeted at 3.0 ns at the slow corner. Run R2 measured 2.13 to 2.65 ns
(0.95 to 1.25 ns at the fast corner), and the Liberty view written by
``make views`` carries the built figure.

Supplies
--------

The block has one supply, VDD and VSS, and no TopMetal2. The chip owns
TopMetal2 over the block and taps each rail at one sixth, one half and five
sixths of the block's width, on the north and on the south edge. At each
of these six places the block has a TopMetal1 supply pin per rail, the VSS
pin just west of the VDD pin, each within 9 um of the tap position. Connect
all six pins of each rail.

The block's power is estimated at 63 mW at the typical corner. This is an
estimate, not yet measured. The grid inside the block is sized for a static
drop of 1.6% of the supply at the workload's power (2% at 1.25 times it),
in functional mode and in scan shift. The chip's own drop to the taps comes
on top of this.

Resets
------

The three resets (rst_n, reg_rst_n, tdr_trst_n) may be asserted and
released in any order, with the minimum lengths given in
``interface.rst`` (60, 60 and 40 ns).

Test set-up
-----------

The block's test data register follows IEEE Std 1149.1 (see the thesis on
IEEE 1149 test infrastructure, section 2.3.1). Give it an instruction of
your TAP, which drives ``tdr_sel`` and the Capture-DR, Shift-DR and
Update-DR decodes. The register is 15 bits long with bit 0 nearest
``tdr_tdo``, so the first bit you shift in ends in bit 0. Bit 0 is
test_mode and bit 1 bist_run. The update stage loads on the falling edge
of ``tdr_tck`` in Update-DR. After tdr_trst_n, capture, shift and update
are taken from the third rising edge of ``tdr_tck``.

Memory BIST
~~~~~~~~~~~

1. Clear CTRL bit 0 through the register port, because BIST owns the
   SRAMs while it runs.
2. Shift test_mode 0 and bist_run 1 into the test data register and
   update it. BIST starts on the rising edge of bist_run.
3. Wait at least 10,254 clk cycles (89 us), or poll done, in bit 2 of a
   capture or bit 16 of the BIST register.
4. Read the fail bits, bits 14:3 of a capture or bits 11:0 of the BIST
   register. A 0 is a pass.
5. Shift bist_run 0. Done and the fail bits hold until the next run.

Scan
~~~~

1. Shift test_mode 1 and bist_run 0 into the test data register and
   update it, with ``scan_clk`` held low. In test mode scan_clk clocks
   every scanned register, rst_n and reg_rst_n reach the registers
   directly, and no SRAM is enabled.
2. Hold rst_n and reg_rst_n at 1 while you shift.
3. Raise ``scan_en`` and give a multiple of four ``scan_clk`` edges. Edge
   k after scan_en rises clocks shift group k mod 4 (chains 4g to 4g+3
   form group g), so every chain moves one bit per four edges. A load of
   the longest chain of L flops takes 4L edges, 2,280 edges (46 us) for
   the 570 flops of the longest chain in run R2.
4. Lower ``scan_en`` and give the capture edges, which clock every group.
5. Repeat from step 3 for each pattern. To leave test mode, shift
   test_mode 0 with ``scan_clk`` low, or pulse tdr_trst_n.

The clock roots are plain multiplexers, so the switch of test_mode is not
glitch-free. Apply rst_n after you return to functional mode.

Hand-off views
--------------

``make views`` builds the block to GDS and writes the hand-off views below.
``make signoff`` does the same and then runs every sign-off check.

.. list-table::
   :header-rows: 1

   * - view
     - content
     - status
   * - GDS
     - layout, SRAM cells included
     - written by ``make views`` to ``build/views/base/``
   * - LEF
     - size, pins, supply pins and blockages
     - written by ``make views`` to ``build/views/base/``
   * - Liberty
     - timing of the ports and the clock insertion, slow, typical and fast
     - written by ``make views`` to ``build/views/base/``
   * - netlist
     - Verilog, with the scan chains stitched
     - written by ``make views`` to ``build/views/base/``
   * - SPEF
     - extracted parasitics
     - written by ``make views`` to ``build/views/base/``
   * - SDC
     - functional, scan shift, scan capture and BIST modes
     - ``butare_ps_<mode>.sdc``, written with the tree built (sources in ``sdc/``)

Not signed off
--------------

The block is routed and streamed (run R2 in ``runs/``) but not signed off.
These points matter to the chip:

* Setup in functional mode misses by up to 2.71 ns on 27 endpoints, and the
  test modes miss setup on scan_en at the clock-gate enables and hold on
  the register port's clk to reg_clk paths (``signoff/pending``).
* The clk insertion delay is 2.65 ns at the slow corner with 0.52 ns of
  skew over every clock pin. Balance the chip's clk tree against that
  figure, or against the Liberty view written by ``make views``.
* The register port's reg_clk root is delayed to about 3.9 ns at the slow
  corner, so that both roots meet in the test modes. Its port budgets
  count from that arrival.
* Static IR at the workload's power and the shift IR per group are in the
  run record; the shift figures are estimates at the typical corner.
* The scan deadline can be exceeded when users whose dwells end a few
  sample periods apart meet updates on their banks in the worst alignment
  (``spec.rst``, Open points).
