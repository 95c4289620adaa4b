Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and were given only the requirements and the plan. They worked concrete
cases through it by reading and arithmetic, and reported only faults they
could show. A second reading of the plan and the requirements added the
cases R14 to R18. Each row gives the failing case, its severity, the fix
that the specification now carries, and the test or run that covers it.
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
