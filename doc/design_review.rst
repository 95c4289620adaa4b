Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it by reading and arithmetic, and reported only faults they
could show. A second reading of the plan and the requirements added the
cases R14 to R18. R19 and R20 are setup failures of the routed sign-off
run R2 (``runs/r2_signoff.rst``), answered by RTL changes after the
freeze. F1 to F4, P1 and P2 come from the review of that accumulator and
BIST change, made in the same way. F1 to F4 concern the change itself,
and P1 and P2 are faults the block had before it. Those six rows keep the
severity the review gave (high, medium or low). Each row gives the failing
case, its severity, the fix that the specification now carries or the
reason for none, and the test or run that covers it.
The bench runs are those of ``tb/butare_ps_tb.sv``, named by their
``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Searched delays sat 126 half-chips early, because chip 0 of a
       segment sits on the oldest tap. A path at offset + 10 was never
       reported.
     - serious
     - The phase subtracts the window length less one tap, so a report's
       delay d means offset + d.
     - ``delays`` run: paths at offset + 10 and + 127 come out as ranks 0 and 1 at those delays, equal to the model
   * - R2
     - A registered rpt_ready loses the report shown when ready falls and
       sends the next one twice when it rises.
     - serious
     - rpt_ready drives the FIFO pop and the output register load
       directly. rpt_valid and rpt_data stay registered.
     - ``ready`` run: random rpt_ready with one-cycle drops and stalls, each word once and in order, whole lists dropped and counted
   * - R3
     - BIST drove both ports of a two-port macro in lockstep, which hides
       a fault on either port.
     - serious
     - March C- writes through port A and reads through port B, never both
       in one cycle.
     - ``bist`` run passes on the RTL. ``scripts/netlist_sim.py bist`` passes on the final netlist of run R1, and a port fault forced on macros 2, 5 (port B) and 11 sets exactly that macro's fail bit
   * - R4
     - An empty or dropped list left no trace at the finger manager.
     - minor
     - Every list ends with a summary word that carries the path count.
       Dropped lists are counted.
     - ``dwell`` run: a noise-only user sends a summary word with count 0
   * - R5
     - The sidelobe mask had no tie rule, so a plateau gave no path or two.
     - minor
     - A path is strictly greater than the two entries before it and at
       least equal to the two after it.
     - model tests of the path search on hand-built plateaus of two and three entries
   * - R6
     - A late word made the next on-time word be dropped, and every phase
       stayed a half-chip off.
     - serious
     - A one-word holding register. A word is dropped only if one is still
       held.
     - ``gaps`` run: gaps of 15, 16 and 14 cycles, no drop, lists equal to the model
   * - R7
     - reg_ack rose during a core reset with read data 0.
     - serious
     - rst_n, synchronized into reg_clk, clears the acknowledge
       synchronizer and keeps requests from being taken. The held request
       is answered after the reset.
     - ``regreset`` run: each reset in each cycle of a transfer, alone and together, at the minimum length
   * - R8
     - Scan patterns could write all 12 SRAMs and toggle BIST_EN in shift
       and capture.
     - serious
     - Each wrapper holds MEN, BIST_MEN and BIST_EN at 0 while test_mode
       is 1.
     - wrapper gating in ``sram_1p`` and ``sram_2p``. ``scripts/netlist_sim.py testmode`` and ``scan`` hold every MEN, BIST_MEN and BIST_EN pin at 0 through shift and capture on the final netlist of run R1
   * - R9
     - Each unit decided a user's start on its own, so an enable near a
       frame boundary could start the dwell against a stale code.
     - serious
     - The code unit alone decides the start and sends an active bit with
       the slot descriptor to every later unit.
     - ``boundary`` run: enable written in 32 cycles around a frame boundary, each start at exactly one boundary
   * - R10
     - A dwell length written below the running count was missed. A sample
       just after reset was lost uncounted. The scan deadline was misstated.
     - minor
     - The dwell length is taken at each dwell start. The first accepted
       sample after reset is specified. The deadline is 5,775 cycles.
     - ``dwell`` run (length changed mid-dwell) and ``resets`` run (first accepted word at the third edge)
   * - R11
     - The IR target was held at the workload's average power, not at full
       load.
     - serious
     - The workload runs at full load with updates and a scan overlapping,
       and the power window is set on it.
     - ``workload`` run marks its full-load window (load_start_ns, load_end_ns), which ``[power]`` in ``signoff/butare_ps.toml`` uses. Sign-off IR on it: run R1 read VDD within 1.6% and VSS 1.83%, so the TopMetal1 straps were widened (see ``runs/``). The shift IR per group is ``scripts/shift_ir.tcl``
   * - R12
     - The core was sized on an area that already held scan flops, so the
       scan swap took utilization to 55%.
     - minor
     - The core is sized from the synthesized area plus 14.5 um2 a flop.
     - ``scripts/check_floorplan.py`` on the placed database, in CI
   * - R13
     - The accumulator and energy budget of 3,000 cells was too small for
       four squarers.
     - minor
     - Budget of 4,000 cells, with folded squarers.
     - cell count by module in ``runs/``
   * - R14
     - The half-chip count had no frame reference. A core reset alone or a
       lost word misaligned every code for good, and no register showed it.
     - serious
     - smp_frame marks half-chip 0. A mismatch counts a frame error, stops
       every user, and each restarts at its next frame boundary. HALF_CHIP
       shows the count.
     - ``frame`` run: core reset alone, a dropped word and a marked word off the count, with lists only from aligned dwells
   * - R15
     - A user disabled and enabled again within a frame never stopped, and
       its dwell mixed two codes.
     - serious
     - Clearing the enable stops the user within one sample period. Settings
       and a new enable are ignored until the active bit, which is readable,
       has fallen.
     - ``user_ctrl`` run: disable and enable within 2 us, ignored writes, readable active bit
   * - R16
     - The 24-bit profile entry had no stated mapping to the 18-bit report
       field, so a large peak could wrap to a small one.
     - serious
     - The field carries bits 23:6 of the entry, and the summary word bits
       23:6 of the mean.
     - every list compare against the model, which takes bits 23:6; model tests of saturated entries
   * - R17
     - A core reset lowered reg_ack while reg_req was still high, and the
       repeated request answered the next access.
     - serious
     - reg_ack and the registered read data hold until reg_req falls, even
       through rst_n. An acknowledged request is withdrawn at once and never
       offered again.
     - ``regreset`` run: a slow master holds reg_req through rst_n and gets one acknowledge
   * - R18
     - reg_rst_n alone cleared the held address and data while the core was
       writing, which could store mixed bits.
     - serious
     - The held address, write flag and data have no reset and load only
       when a request is taken outside reset.
     - ``regreset`` run: reg_rst_n during a write leaves the old or the new value, never a mix
   * - R19
     - In run R2 the accumulator's read-add path missed setup in func at
       the slow corner by 2.706 ns, from ``u_acc/slot_read2[13]`` to
       ``u_acc/sum_a1[31]``. One select register drove the bank
       multiplexers of both antennas, whose banks face channels about
       1 mm apart, and a multiplexer output drove 408 fF with a 6.0 ns
       slew, which broke the slew limit (2.507 ns at the slow corner) as
       well as setup. The routed repair had not fixed it. The read enable
       from the filter's slot register to all 8 banks missed by 0.173 ns
       (``u_acc/u_acc_a0_b3/u_macro/B_MEN``).
     - serious
     - Each antenna has its own pipeline, behind its own clock gates, from
       an input register that takes the descriptor and the antenna's
       partials to the write back, so the multiplexer net is gone. Both
       input registers take the descriptor from ``u_filter_a0``'s slot
       register, register to register. The accumulator takes one cycle
       more, and a sum is still written back 3 cycles after its read, with
       1,920 cycles between reads of one address. Long nets remain: the
       BIST controller to the row stages (about 2 to 2.5 mm), each stage's
       pattern and address bits across its row (1.83 mm) and the slot
       register to antenna 1's input register. The flow now extracts the
       routed wires as sign-off does (max RC at the slow corner) and
       repairs slew and load on them in every routed repair pass, which
       covers the row stage nets too.
     - all 12 bench runs pass with the longer pipeline, with lists equal
       to the model and PARTIALS at 2,000 per 1,000 cycles. Setup, slew
       and load on these nets are covered by the routed result of the
       release run
   * - R20
     - In run R2 the BIST compare missed setup in func at the slow corner
       by 0.479 ns at ``u_profile/u_prof_b0/bist_fail`` and by 0.113 ns
       at ``u_acc/u_acc_a0_b2/bist_fail``, both from
       ``u_mbist/expect_odd[1]``. The controller drove the expected word
       to all 12 wrappers in one cycle.
     - serious
     - A BIST stage for each SRAM row (``bist_stage``) registers the March
       controls and the two pattern bits of the write data and of the
       expected word, and drives the wrappers of its row. The drain after
       the last read takes one cycle more, so done rises with the last
       fail bit, 10,256 cycles after the synchronized bist_run.
     - ``bist`` run passes on the RTL. ``scripts/netlist_sim.py bist``
       passes on the flow's synthesis netlist, and a fault forced on
       macros 2, 5 (port B) and 11 sets exactly that macro's fail bit.
       Setup on the routed layout is to be shown by the next sign-off run
   * - F1
     - R19 cited a multiplexer output that drove 408 fF with 6.0 ns of
       slew in run R2, over the slow corner's slew limit of 2.507 ns as
       well as setup, and the routed repair had not fixed it. The new RTL
       removes that net but keeps long ones: the BIST controller to the
       row stages (about 2 to 2.5 mm), each stage's pattern and address
       bits across its row (1.83 mm) and ``u_filter_a0``'s slot register
       to antenna 1's input register.
     - medium
     - The flow extracts the routed wires as sign-off does (max RC at the
       slow corner) and repairs slew and load on them in every routed
       repair pass. The row stage nets get the same repair. R19 states
       this.
     - slew, load and setup on the routed result of the release run
   * - F2
     - The run length was given as 10,255 cycles. That is the count from
       the clear state through the exit state (1 + 10,240 + 11 + 2 + 1),
       and done rises 10,256 clk cycles after the synchronized bist_run
       (10,258 after bist_run rises at the block).
     - low
     - The specification and the interface give 10,256 cycles. You wait at
       least 10,260 cycles (89.1 us) and check that done is 1 before you
       read the fail bits.
     - counted from the states of ``mbist``. The ``bist`` run polls done
       and does not time the run, so no bench run checks the figure
   * - F3
     - The specification said that no register drives logic of both
       antennas. Both input registers take the output of ``u_filter_a0``'s
       slot register, register to register over about 1.1 mm with one
       whole cycle.
     - low
     - The specification names that register and its path. No change to
       the RTL, because the path has the whole cycle.
     - setup and slew on the routed result of the release run (see F1)
   * - F4
     - The specification counted 8,997 flops for
       ``flow/floorplan_size.py``, while the script counts the flops that
       the scan swap replaces, 9,189 with the new RTL. The cells by unit
       and the 765 cells over the plan at 64 chips predate the 192 flops
       and 8 clock gates that the change adds. The package and the delay
       profile numbered the SRAM rows from 0 where the specification
       numbers them 1 to 4.
     - low
     - The specification says what the script counts. The cells by unit
       were counted again on the new RTL with the method of run S1, which
       gives S1's figures on S1's RTL. The filter length comparison is
       marked as S1's and was not recounted. The comments of the package
       and the delay profile say "row index 0 to 3, north to south".
     - ``floorplan.json`` of the flow's placement of the new RTL
       (``scan_flops`` 9,189)
   * - P1
     - The interface said that tdr_trst_n stops BIST. ``mbist`` reacts
       only to the rising edge of bist_run and has no abort, so a run in
       progress completes. A tdr_trst_n pulse 1,000 cycles into a run
       leaves about 9,250 more cycles of BIST.
     - high
     - No RTL change. The interface says that tdr_trst_n clears bist_run
       and test_mode, that a run in progress runs to its end and keeps the
       SRAMs until done rises, and that you wait for done before you use
       the SRAMs functionally.
     - none. No bench run pulses tdr_trst_n during BIST
   * - P2
     - After a run is started again, a capture in the shortest TAP path
       after Update-DR can show done at 1 with all fail bits 0, because
       ``done_sync`` in ``tdr`` still holds the 1 of the previous run.
     - medium
     - Documented in the interface. You ignore done in the first capture
       after starting a run, or wait the run length first.
     - none. The ``bist`` run starts BIST only once
