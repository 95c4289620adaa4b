Butare-PS integration
=====================

Butare-PS is the uplink path searcher of the WCDMA NodeB channel card, one
flat hard block, ``butare_ps``, in IHP SG13G2 with 12 SRAMs. You place it
in the chip as a macro, connect its supplies to the chip's TopMetal2 taps,
feed its clocks and run its test set-up through the chip's TAP. The ports
and registers are specified in ``interface.rst`` and the structure in
``spec.rst``. This guide adds what the chip needs around them.

Figures measured on a build name the run in ``runs/`` that gave them.
Those marked (run R17) come from run R17 (``runs/r17_r18_hold_step.rst``),
whose databases the release 1.1 run R19 rebuilt byte for byte
(``runs/r19_release.rst``), so they hold for release 1.1. Those marked
(run R4) come from the run that built release 1.0 (``runs/r4_release.rst``).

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
     - position (um, run R4)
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

At the workload's power of 99.50 mW (run R17, estimate at the typical
corner) each rail carries 82.9 mA, or 103.6 mA at 1.25 times:

.. list-table::
   :header-rows: 1

   * - rail
     - block at the workload (run R17)
     - block at 1.25 times (run R17)
     - left for the chip at 1.25 times (run R17)
     - chip resistance to the six pins (run R17)
   * - VDD
     - 0.951% (11.4 mV)
     - 1.189% (14.3 mV)
     - 0.811% (9.7 mV)
     - 0.094 ohm at most
   * - VSS
     - 1.011% (12.1 mV)
     - 1.263% (15.2 mV)
     - 0.737% (8.8 mV)
     - 0.085 ohm at most

These figures rest on the power at the typical corner alone, so they are
estimates at the other corners.

Scan shift draws less. The worst group reaches 0.957% on VSS at 1.25
times its shift power of 25.7 mW (group 3, run R17), which leaves 1.043%
(12.5 mV) at 26.8 mA. This is an estimate at the typical corner with 50%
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
scan_clk drives both. The register port's 79 reg_clk pins see 3.130 to
3.256 ns of insertion delay at the slow corner and 1.332 to 1.392 ns at
the fast corner (run R17, ``scripts/clock_report.tcl``).

Balance the chip's clock trees against the mean arrival of each clock at
the block's port registers, measured from the port:

.. list-table::
   :header-rows: 1

   * - clock
     - modes
     - slow (ns, run R17)
     - typical (ns, run R17)
     - fast (ns, run R17)
   * - clk
     - func, bist
     - 2.432
     - 1.563
     - 1.077
   * - reg_clk
     - func, bist
     - 3.062
     - 1.930
     - 1.307
   * - tck
     - every mode
     - 0.491
     - 0.307
     - 0.204
   * - scan_clk
     - shift, capture
     - 4.046
     - 2.503
     - 1.640

These are the sign-off means of run R17. Over every clk pin, SRAMs
included, the insertion delay runs from 2.238 to 2.702 ns with 0.464 ns of
skew at the slow corner, and from 0.983 to 1.213 ns with 0.230 ns at the
fast corner (run R17, ``scripts/clock_report.tcl``). The target for clk is
3.0 ns of insertion and 0.6 ns of skew at the slow corner; both are met.
The script takes late arrivals, with the
constraints' 5% derate. The Liberty views of each corner carry the built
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

In run R4 every port meets setup and hold at the slow and fast corners
in every mode. The least hold slack is 0.083 ns at an input
(``scan_in[1]``) and 0.075 ns at an output (``reg_rdata[27]``), both in
shift and capture at the fast corner.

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
goes on to its end, because only the rising edge of bist_run acts. It
keeps the SRAMs until done rises, so wait for done before you use them
functionally. The minimum lengths of rst_n and reg_rst_n cover two
periods of reg_clk, the slower functional clock.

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
bits. The first capture after a run is started again is the exception
(see Memory BIST).

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all 12 SRAMs at once, with two data backgrounds.
Counted from the rise of bist_run at the block, done rises after

.. code-block:: text

   N = 2 + 1 + 1 + 20 W + (2 x 6 - 1) + 2 + 1 clk cycles

for the synchronizer, the cycle in which the synchronized bist_run rises,
the clear cycle, 10 operations a word of March C- on W = 512 words in
each of two backgrounds, one cycle between each two of the 12 elements,
two drain cycles (one of them for the row stage between the controller
and the SRAM wrappers) and the exit cycle. N is 10,258 cycles, of which
10,256 follow the synchronized bist_run.

1. Clear CTRL bit 0 through the register port, because BIST owns the
   SRAMs while it runs.
2. Shift test_mode 0 and bist_run 1 into the test data register and
   update it. BIST starts on the rising edge of bist_run, so bist_run must
   have been 0 before.
3. Wait at least 10,260 clk cycles (89.1 us at 115.2 MHz) after the
   update, and capture no earlier than the third rising edge of
   ``tdr_tck`` after that. Check that done, bit 2 of a capture or bit 16
   of the BIST register, is 1 before you read the fail bits. If you poll
   done, ignore it in the first capture after the update. The two
   ``tdr_tck`` flops that carry done can still hold the 1 of the previous
   run while the new run has cleared the fail bits, which reads as a
   pass.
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
R17 the 9,189 scanned flops formed chains of 572 to 580 flops, the longest
in group 3, so a load takes 4 x 580 = 2,320 edges (46.4 us at 50 MHz).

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
     - size (run R4)
   * - GDS
     - ``butare_ps.gds``
     - layout, SRAM cells included
     - 90.8 MB
   * - LEF
     - ``butare_ps.lef``
     - abstract: size, signal and supply pins, obstruction on Metal1 to
       TopMetal1
     - 28.4 kB
   * - netlist
     - ``butare_ps.v``
     - Verilog, with the scan chains stitched
     - 7.2 MB
   * - Liberty
     - ``butare_ps_slow.lib``, ``butare_ps_typ.lib``,
       ``butare_ps_fast.lib``
     - timing model in functional mode, with the built clock tree
     - 138 kB each
   * - SPEF
     - ``butare_ps_slow.spef``, ``butare_ps_typ.spef``,
       ``butare_ps_fast.spef``
     - parasitics of the final layout
     - 60.7 MB each
   * - SDC
     - ``butare_ps_func.sdc``, ``butare_ps_shift.sdc``,
       ``butare_ps_capture.sdc``, ``butare_ps_bist.sdc``
     - constraints of one mode, with the port budgets resolved against
       the built tree
     - 75, 765, 80 and 75 kB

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

Sign-off status
---------------

Run R17, one ``make signoff`` from a clean checkout of the current flow,
gives SIGNOFF PASS: setup, hold, slew, load and port timing in every mode
and corner, DRC, LVS, antennas and static drop, and every check of the
project's own passes. Its skew over every clk pin is 0.464 ns at the slow
corner against the block's 0.6 ns, and the SRAM clocks stand 0.258 to
0.315 ns ahead of the flop mean, in the plan's window of 0.25 to 0.35 ns.
R17 was stopped twice on its way and went on from the stage that had not
finished; before its hold step the checkout was fast-forwarded from
commit da4ab2e to 8cdae28, which carries that step (commits d7350d5 and
8708bbd), and no earlier stage ran again. ``signoff/pending`` has no row.

The clock, drop and chain figures in this guide are R17's, except where
a figure names another run. When balancing the chip's clocks, use the
port means above; the port registers' own skew is within sign-off's
limits.
