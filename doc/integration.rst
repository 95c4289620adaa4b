Butare-PS integration
=====================

Butare-PS is the uplink path searcher of the WCDMA NodeB channel card, one
flat hard block, ``butare_ps``, in IHP SG13G2 with 12 SRAMs. You place it
in the chip as a macro, connect its supplies to the chip's TopMetal2 taps,
feed its clocks and run its test set-up through the chip's TAP. The ports
and registers are specified in ``interface.rst`` and the structure in
``spec.rst``. This guide adds what the chip needs around them.

Figures measured on a build name the run in ``runs/`` that gave them. The
figures marked (run R2) are those of the last routed run and will be
replaced by those of the release run.

Outline
-------

The outline is fixed in ``flow/config.mk`` (DIE_AREA and CORE_AREA). The
origin is the die's southwest corner, as in the LEF view.

.. list-table::
   :header-rows: 1

   * - area
     - southwest corner (um)
     - northeast corner (um)
     - size (um)
   * - die
     - 0, 0
     - 2,774.88, 1,751.40
     - 2,774.88 x 1,751.40
   * - core
     - 17.28, 17.64
     - 2,757.60, 1,733.76
     - 2,740.32 x 1,716.12

The block routes its signals on Metal2 to Metal5 and its grid on Metal5
and TopMetal1. The LEF view shows Metal1 to TopMetal1 as obstruction over
the whole outline, so the chip can cross the block on TopMetal2 only.

Signal pins
-----------

The 181 signal pins are 0.2 um wide and reach 1 um into the die. They are
on Metal3 on the west and east edges and on Metal2 on the south edge. The
north edge carries supply pins only. Positions are pin centres, measured
from the die's southwest corner: y on the west and east edges, x on the
south edge. Within a bus, bit 0 is the southmost or westmost pin.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - position (um, run R2)
   * - west
     - ``smp_data[0]`` to ``smp_data[15]``
     - 1,627.08 to 1,687.14
   * - west
     - ``smp_frame``, ``smp_valid``
     - 1,691.34, 1,695.12
   * - west
     - clk, rst_n
     - 1,699.32, 1,703.10
   * - east
     - ``rpt_data[0]`` to ``rpt_data[31]``
     - 808.92 to 933.24
   * - east
     - ``rpt_ready``, ``rpt_valid``
     - 937.02, 941.22
   * - south
     - ``tdr_capture``, ``tdr_sel``, ``tdr_shift``, ``tdr_tck``,
       ``tdr_tdi``, ``tdr_tdo``, ``tdr_trst_n``, ``tdr_update``
     - 50.40 to 92.64
   * - south
     - ``scan_clk``, ``scan_en``
     - 98.88, 105.12
   * - south
     - ``scan_in[0]`` to ``scan_in[15]``
     - 110.88 to 202.08
   * - south
     - ``scan_out[0]`` to ``scan_out[15]``
     - 208.32 to 299.52
   * - south
     - ``reg_ack``
     - 305.76
   * - south
     - ``reg_addr[0]`` to ``reg_addr[15]``
     - 311.52 to 402.72
   * - south
     - ``reg_clk``
     - 408.96
   * - south
     - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - 415.20 to 603.36
   * - south
     - ``reg_req``, ``reg_rst_n``
     - 609.60, 615.36
   * - south
     - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - 621.60 to 810.24
   * - south
     - ``reg_we``
     - 816.00

``flow/place_pins.py`` places clk and rst_n about 30 um below the core's
north edge and the sample pins 40 um below them. The report pins are
centred on the band between the second and third SRAM rows, and the
south pins are spread from 30 um east of the
core's west edge to 30 um short of the westmost SRAM. The east and south
positions therefore follow the SRAM placement. Take the final positions
from the LEF view.

Supplies
--------

The block has one supply, VDD and VSS at 1.2 V, and uses no TopMetal2. The
chip owns TopMetal2 over the block and taps each rail at one sixth, one
half and five sixths of the block's width, on the north and on the south
edge. At each tap the block has one TopMetal1 pin per rail, 5 um wide and
1.64 um deep at the die edge, with the VSS pin 9 um west of the VDD pin.
Under each pin a 5 um TopMetal1 strap runs the full height of the die
(``flow/pdn.tcl``), and ``flow/supply_pins.tcl`` stops the floorplan if a
pin is more than 9 um from its tap.

.. list-table::
   :header-rows: 1

   * - tap
     - tap position x (um)
     - VSS pin centre x (um)
     - VDD pin centre x (um)
   * - one sixth
     - 462.48
     - 455.48
     - 464.48
   * - one half
     - 1,387.44
     - 1,380.44
     - 1,389.44
   * - five sixths
     - 2,312.40
     - 2,305.40
     - 2,314.40

Each position has a pin on the north edge (y 1,749.76 to 1,751.40 um) and
one on the south edge (y 0 to 1.64 um). Connect all six pins of each rail.
The block's drop is computed with every pin shape held at the supply, so
tap onto the pin shapes themselves.

Static drop
~~~~~~~~~~~

The static drop from the chip's supply to any cell must stay within 2% of
the supply per rail (24 mV) at 1.25 times the block's full-load power. The
block is held to 1.6% at the workload's power from its pins to its cells,
which is 2% at 1.25 times, since drop scales with current. The chip's own
drop from its supply to the pins comes on top of the block's. The 2% is
therefore split per rail: the block takes the drop it measures, and the
chip must keep its own drop, at 1.25 times the block's current, within
what is left.

At the workload's power of 96.4 mW (run R2, estimate at the typical
corner) each rail carries 80.3 mA, or 100.4 mA at 1.25 times:

.. list-table::
   :header-rows: 1

   * - rail
     - block at the workload (run R2)
     - block at 1.25 times (run R2)
     - left for the chip at 1.25 times (run R2)
     - chip resistance to the six pins (run R2)
   * - VDD
     - 0.93% (11.2 mV)
     - 1.16% (14.0 mV)
     - 0.84% (10.0 mV)
     - 0.10 ohm at most
   * - VSS
     - 1.46% (17.5 mV)
     - 1.83% (21.9 mV)
     - 0.17% (2.1 mV)
     - 0.021 ohm at most

These figures rest on the power at the typical corner alone, so they are
estimates at the other corners. VSS leaves the chip little room, and the
release run's figures set the final split.

Scan shift draws less. The worst group reaches 1.485% on VSS at 1.25
times its shift power of 24.6 mW (group 3, run R2), which leaves 0.515%
(6.2 mV) at 25.6 mA. This is an estimate at the typical corner with 50%
data toggle, so the functional figures above bind.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - clk
     - clk
     - 8.68 ns (115.2 MHz)
     - core clock
   * - reg_clk
     - reg_clk
     - 20 ns
     - asynchronous to clk
   * - scan_clk
     - scan_clk
     - 20 ns
     - test only, replaces clk and reg_clk in test mode
   * - tck
     - tdr_tck
     - 20 ns at most
     - from the chip's TAP, asynchronous to the others

clk enters at the west pin near the northwest corner and passes its port
buffer and the test clock mux (``u_test_ctrl/u_clk_mux``), which selects
scan_clk in test mode, before the block's trunk and tree. reg_clk passes a
mux of its own (``u_test_ctrl/u_reg_clk_mux``). Its root is delayed on
purpose, so that the register port's flops meet the core's flops when
scan_clk drives both.

Balance the chip's clock trees against the mean arrival of each clock at
the block's registers, measured from the port:

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - slow (ns, run R2)
     - typical (ns, run R2)
     - fast (ns, run R2)
   * - clk
     - func, bist
     - 2.452
     - 1.578
     - 1.086
   * - reg_clk
     - func, bist
     - 3.695
     - 2.327
     - 1.579
   * - tck
     - every mode
     - 0.552
     - 0.348
     - 0.231
   * - scan_clk
     - shift, capture
     - 3.979
     - 2.469
     - 1.622

These are the sign-off means of run R2. Over every clk pin, SRAMs
included, the insertion delay runs from 2.132 to 2.649 ns with 0.517 ns of
skew at the slow corner, and from 0.954 to 1.252 ns with 0.298 ns at the
fast corner (run R2, ``scripts/clock_report.tcl``). The target is 3.0 ns
at the slow corner. The Liberty views of each corner carry the built
figures.

Port timing
-----------

The block's constraints (``sdc/butare_ps.sdc``) leave each port a part of
its clock period outside the block: an input delay before the pin, or an
output delay after it. Both count from the mean arrival of the port's
clock at the block's registers (table above). Every minimum delay is 0, so
the chip must not change an input before that edge. The block assumes
that every input is driven by ``sg13g2_buf_4`` and that every output sees
20 fF, or 40 fF for the report outputs, which cross the die to the finger
manager.

.. list-table::
   :header-rows: 1

   * - ports
     - func and bist
     - shift and capture
   * - ``smp_valid``, ``smp_frame``, ``smp_data``
     - input, 3.5 ns of 8.68 on clk
     - input, 8 ns of 20 on scan_clk
   * - ``rpt_ready``
     - input, 4.3 ns of 8.68 on clk
     - input, 8 ns of 20 on scan_clk
   * - ``rpt_valid``, ``rpt_data``
     - output, 4.3 ns of 8.68 on clk
     - output, 8 ns of 20 on scan_clk
   * - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr``,
       ``reg_wdata``
     - input, 9 ns of 20 on reg_clk
     - input, 8 ns of 20 on scan_clk
   * - ``reg_ack``, ``reg_rdata``
     - output, 9 ns of 20 on reg_clk
     - output, 8 ns of 20 on scan_clk
   * - rst_n
     - asynchronous, at most 8.68 ns from the pin to the synchronizers
     - input, 8 ns of 20 on scan_clk (reaches the registers directly)
   * - ``scan_in``
     - input, 4.0 ns of 8.68 on clk (chains idle)
     - input, 8 ns of 20 on scan_clk
   * - ``scan_out``
     - at most 8.68 ns from the last register (chains idle)
     - output, 8 ns of 20 on scan_clk
   * - ``scan_en``
     - held at 0
     - input, 8 ns of 20 on scan_clk in shift, held at 0 in capture
   * - ``tdr_trst_n``, ``tdr_sel``, ``tdr_capture``, ``tdr_shift``,
       ``tdr_update``, ``tdr_tdi``
     - input, 8 ns of 20 on tck
     - input, 8 ns of 20 on tck
   * - ``tdr_tdo``
     - output, 8 ns of 20 on tck
     - output, 8 ns of 20 on tck

In shift and capture, clk and reg_clk are inputs of the deselected mux
legs and take the scan_clk budget too. In func and bist, scan_clk takes the
tck budget, although no path starts from it there.

The register port's flops are clocked late in the test modes, so its
inputs miss hold there. In run R2 ``reg_addr[11]`` misses by 0.235 ns at
the slow corner and 0.118 ns at the fast corner in shift and capture.
Until that is repaired, the tester must hold the ``reg_*`` inputs that
long after the scan_clk edge.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock, so its clock must run for the release to
take effect. The three resets may be asserted and released in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - first edge that acts after the release
   * - rst_n
     - 60 ns
     - the third rising edge of clk takes the first sample word
   * - reg_rst_n
     - 60 ns
     - the third rising edge of reg_clk after the later of rst_n and
       reg_rst_n takes the first request
   * - tdr_trst_n
     - 40 ns
     - the third rising edge of tdr_tck takes capture, shift and update

tdr_trst_n clears the test data register at once, even with tdr_tck
stopped, so test_mode and bist_run fall to 0. A BIST run that has started
goes on to its end, because only the rising edge of bist_run acts. The
minimum lengths of rst_n and reg_rst_n cover two periods of reg_clk, the
slower functional clock.

Test set-up
-----------

The block's test data register follows IEEE Std 1149.1 (see the thesis on
IEEE 1149 test infrastructure, section 2.3.1). Give it an instruction of
your TAP, which drives ``tdr_sel`` and the Capture-DR, Shift-DR and
Update-DR decodes. The register is 15 bits long with bit 0 nearest
``tdr_tdo``, so the first bit you shift in ends in bit 0. Capture loads all
15 bits. The update stage takes bits 1:0 on the falling edge of
``tdr_tck`` in Update-DR and ignores the others.

.. list-table::
   :header-rows: 1

   * - bit
     - update stage
     - capture stage
   * - 0
     - test_mode
     - test_mode
   * - 1
     - bist_run
     - bist_run
   * - 2
     - ignored
     - BIST done, synchronized into tck
   * - 3
     - ignored
     - fail bit 0, ``u_acc/u_acc_a0_b0``
   * - 4
     - ignored
     - fail bit 1, ``u_acc/u_acc_a0_b1``
   * - 5
     - ignored
     - fail bit 2, ``u_acc/u_acc_a0_b2``
   * - 6
     - ignored
     - fail bit 3, ``u_acc/u_acc_a0_b3``
   * - 7
     - ignored
     - fail bit 4, ``u_acc/u_acc_a1_b0``
   * - 8
     - ignored
     - fail bit 5, ``u_acc/u_acc_a1_b1``
   * - 9
     - ignored
     - fail bit 6, ``u_acc/u_acc_a1_b2``
   * - 10
     - ignored
     - fail bit 7, ``u_acc/u_acc_a1_b3``
   * - 11
     - ignored
     - fail bit 8, ``u_profile/u_prof_b0``
   * - 12
     - ignored
     - fail bit 9, ``u_profile/u_prof_b1``
   * - 13
     - ignored
     - fail bit 10, ``u_profile/u_prof_b2``
   * - 14
     - ignored
     - fail bit 11, ``u_profile/u_prof_b3``

The fail bits are captured without a synchronizer. They settle before
done rises and hold until the next run, and done reaches the capture two
``tdr_tck`` edges late, so a capture that shows done 1 shows settled fail
bits.

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 12 SRAMs at once, with two data backgrounds.
Counted from the first rising edge of clk that sees bist_run at 1, done
rises after

.. code-block:: text

   N = 2 + 1 + 1 + 20 W + (2 x 6 - 1) + 2 + P clk cycles

for the synchronizer, the start, the clear cycle, 10 operations a word of
March C- on W = 512 words in each of two backgrounds, one cycle between
each two of the 12 elements, and the compare latency of 2 cycles. P is
the number of register stages on the BIST bus between the controller and
the SRAM wrappers, each of which adds a drain cycle. With P = 0, as in
the RTL of run R2, N is 10,257 cycles (89.0 us at 115.2 MHz).

1. Clear CTRL bit 0 through the register port, because BIST owns the
   SRAMs while it runs.
2. Shift test_mode 0 and bist_run 1 into the test data register and
   update it. BIST starts on the rising edge of bist_run, so bist_run must
   have been 0 before.
3. Wait at least N + 1 clk cycles after the update, and capture no
   earlier than the third rising edge of ``tdr_tck`` after that. You can
   also poll done, in bit 2 of a capture or bit 16 of the BIST register.
4. Read the fail bits, bits 14:3 of a capture or bits 11:0 of the BIST
   register. A 0 is a pass.
5. Shift bist_run 0. Done and the fail bits hold until the next run.

Scan
~~~~

The scanned flops form 16 chains, from ``scan_in[n]`` to ``scan_out[n]``,
in four shift groups. Group g holds chains 4g to 4g+3 and is clocked on
scan_clk edge k after scan_en rises when k modulo 4 is g, counting the
first edge as 0. Every chain therefore moves one bit per four
edges, and a load of the longest chain of L flops takes 4L edges. In run
R2 the 8,997 scanned flops formed chains of 558 to 570 flops, the longest
in group 3, so a load takes 2,280 edges (45.6 us at 20 ns).

1. Shift test_mode 1 and bist_run 0 into the test data register and
   update it, with ``scan_clk`` held low. In test mode scan_clk clocks
   every scanned register, rst_n and reg_rst_n reach the registers
   directly, and no SRAM is enabled.
2. Hold rst_n and reg_rst_n at 1 while you shift.
3. Raise ``scan_en`` and give 4L edges of ``scan_clk``. scan_en must stay
   1 for a multiple of four edges. The output of chain c changes only
   after the edges of group c / 4 (rounded down).
4. Lower ``scan_en`` and give the capture edges, which clock every group.
5. Repeat from step 3 for each pattern, unloading the last one with a
   final load. To leave test mode, shift test_mode 0 with ``scan_clk``
   low, or pulse tdr_trst_n.

The clock roots are plain multiplexers, so the switch of test_mode is not
glitch-free. Apply rst_n after you return to functional mode.

Hand-off views
--------------

``make views VARIANT=V`` builds the block to GDS, extracts it, writes the
timing reports to ``build/reports/V/`` and then writes the views below to
``build/views/V/`` (V is ``base`` by default). ``make signoff`` does the
same and then runs every sign-off check. ``scripts/excerpts.py`` collects
the figures of a run from these folders into a record in ``runs/``.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - content
   * - GDS
     - ``butare_ps.gds``
     - layout, SRAM cells included
   * - LEF
     - ``butare_ps.lef``
     - abstract: size, signal and supply pins, obstruction on Metal1 to
       TopMetal1
   * - netlist
     - ``butare_ps.v``
     - Verilog, with the scan chains stitched
   * - Liberty
     - ``butare_ps_slow.lib``, ``butare_ps_typ.lib``,
       ``butare_ps_fast.lib``
     - timing model in functional mode, with the built clock tree
   * - SPEF
     - ``butare_ps_slow.spef``, ``butare_ps_typ.spef``,
       ``butare_ps_fast.spef``
     - parasitics of the final layout
   * - SDC
     - ``butare_ps_func.sdc``, ``butare_ps_shift.sdc``,
       ``butare_ps_capture.sdc``, ``butare_ps_bist.sdc``
     - constraints of one mode, with the port budgets resolved against
       the built tree

Each Liberty view is written in an OpenROAD session of its own corner,
from the extracted netlist of that corner and from constraints without a
driving cell, so that the chip's own driver is timed against the model.

.. list-table::
   :header-rows: 1

   * - corner
     - cells
     - SRAMs
     - parasitics
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - max RC, capacitance 1.12 times nominal
   * - typical
     - 1.2 V, 25 C
     - 1.2 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - min RC, capacitance 0.88 times nominal

The kit's extraction rules are nominal only, so ``flow/extract.tcl``
scales the capacitance for the slow and fast corners, as sign-off does.
The kit has no fast SRAM view at -40 C, so the fast corner uses the one at
-55 C.

Not signed off
--------------

The block is routed and streamed (run R2) but not signed off. Every check
that still misses is listed with its figure in ``signoff/pending``. These
matter to the chip:

* Setup in func and bist misses by 2.706 ns at the slow corner, on the
  accumulator's read-add path and the BIST compare (run R2).
* In shift, scan_en reaches the clock-gate enables 2.63 ns late, and hold
  misses by 0.36 ns on the register port's clk to reg_clk paths (run R2).
* 92 pins break the slew limit, the worst on the fanout of test_mode, and
  43 break the load limit (run R2).
* The register port's flops sit 0.628 ns from scan_clk's mean in shift and
  capture, against 0.6 ns (run R2).
* A dwell-end scan can miss its deadline when users whose dwells end a
  few sample periods apart meet updates on their banks (``spec.rst``, Open
  points).
