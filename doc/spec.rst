Butare-PS specification
=======================

Butare-PS is the uplink path searcher of the WCDMA NodeB channel card. It
correlates the samples of two antennas with the long scrambling codes of 15
users, builds a delay profile of 128 half-chip delays for each user and
sends up to six paths per user and dwell to the finger manager. It is one
flat block, ``butare_ps``, in IHP SG13G2 at 115.2 MHz (8.68 ns), with 12
SRAMs. What the ports and registers do is specified in ``interface.rst``.
This document gives the structure behind them, which you need to change,
verify or integrate the block.

Schedule of the data path
-------------------------

Everything runs on the sample period of 15 clk cycles. The chip rate is
3.84 Mcps and clk runs at 30 cycles per chip, so one sample word arrives in
every 15 cycles. In each sample period every user gets exactly one cycle,
its slot, on both matched filters, in user order 0 to 14.

A sample period starts when the previous 15 slots are done and a word is
held. The half-chip count ``hc`` then advances (or is set to 0 by a marked
word), the window shifts the word in, and slots 0 to 14 follow in the next
15 cycles. With words every 15 cycles there is no idle cycle. A late word
leaves idle cycles and an early one waits in the holding register.

In the slot of user u in the period of count hc, the user's phase is

    p = (hc - offset(u) - (2 x FILTER_CHIPS - 2)) mod 76,800

Its fields decide everything the units do with the slot:

.. list-table::
   :header-rows: 1

   * - field
     - value (FILTER_CHIPS = 64)
     - use
   * - delay d
     - p mod 128
     - accumulator and profile address
   * - segment k
     - p div 128, 0 to 599
     - which 64 chips of the code the filter uses
   * - partial q
     - k mod 4
     - 0 loads the coherent sum, 3 ends the symbol
   * - symbol end
     - p mod 512 = 511
     - the dwell count advances after this slot
   * - frame boundary
     - p = 0
     - the user starts here; x is reloaded from the code number

A user's delay advances by one every sample period and covers all 128
delays in 128 periods (1,920 cycles), so the accumulator and profile see
each (user, delay) once every 1,920 cycles at most, far beyond any pipeline
depth. The last term of the phase is the window's length less one tap. It
puts chip 0 of the segment on the oldest tap, so delay d correlates with the
path that arrives d half-chips after the offset.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - sample window
     - ``sample_window``
     - input register, holding register, sample-period scheduler, half-chip
       count and frame check, two 128-sample windows
   * - code unit
     - ``code_unit``
     - per-user phase, start and stop, dwell count, LFSRs, 64-chip
       generator and segment store
   * - matched filter
     - ``matched_filter`` (two)
     - one 64-chip complex partial per cycle
   * - coherent accumulator
     - ``coherent_acc``
     - sums of four partials in 8 two-port SRAMs, one pipeline per antenna,
       energy stage
   * - delay profile
     - ``delay_profile``
     - energy summed over the dwell in 4 single-port SRAMs
   * - peak detector
     - ``peak_detector``
     - mean, CFAR threshold, sidelobe mask, sorted insert, report FIFO
   * - register port
     - ``reg_port``, ``reg_file``
     - handshake across reg_clk and clk, settings and status
   * - memory BIST
     - ``mbist``, ``bist_stage`` (four)
     - March C- on all 12 SRAMs through their BIST ports, with a register
       stage for each SRAM row
   * - test control
     - ``test_ctrl``, ``tdr``
     - clock muxes, reset synchronizers and bypass, shift stagger, test
       data register

Wrappers keep kit cells out of the units: ``sram_2p`` and ``sram_1p`` for
the SRAMs, ``clock_gate`` for every clock gate, ``clock_mux`` for the clock
roots, and ``sync_2ff`` and ``reset_sync`` for every synchronizer.

Slot descriptor
~~~~~~~~~~~~~~~

The code unit turns each slot into a descriptor (``slot_t`` in
``butare_pkg``) that travels with the data through every later unit, so no
unit decides on its own whether a user runs.

.. list-table::
   :header-rows: 1

   * - field
     - meaning
   * - valid
     - the user is active in this slot, so the slot is processed
   * - user
     - 0 to 14
   * - delay
     - d
   * - first
     - q = 0: the coherent sum is loaded, not added
   * - last
     - q = 3: the coherent sum goes to the energy stage instead of memory
   * - dwell_first
     - the slot belongs to the first symbol of a dwell: the profile entry
       is replaced, not added to
   * - dwell_end
     - the slot is the last one of the dwell's last symbol (p mod 512 =
       511): the peak detector may scan the user once its write is done

Sample window
~~~~~~~~~~~~~

smp_valid, smp_frame and smp_data are registered at the west pins. The word
then waits in the holding register. A word that arrives while the holding
register is full is dropped and counted. The scheduler starts a sample
period when the last slot of the previous one has been issued and a word is
held. At the start it takes the word: hc advances (76,799 wraps to 0), or is
set to 0 by a marked word, with the frame check of the interface document.
It then issues slots 0 to 14, one per cycle, with the user and hc.

Each antenna has a 128-sample shift register of 8-bit samples ({Q, I}),
behind its own clock gate, that shifts only when a period starts. Position 0
is the newest sample. Because the code unit needs ``CODE_LATENCY`` cycles
for a slot, the window shifts that many cycles after the period's first slot
is issued, so that the filters always see the window of the slot's own
period. The window is cleared by rst_n, so samples before the first
accepted word read as 0.

A period starts in the cycle that takes the held word, and slot 0 is issued
in the next cycle. With ``CODE_LATENCY`` = 2 the windows shift 2 cycles
after slot 0 is issued, so the filters see the new window in the same cycle
as slot 0's descriptor and code bits.

Outputs: ``slot_issue``, ``slot_user``, ``half_chip``, ``aligned``,
``frame_error`` (a pulse at the period that fails the check), ``smp_drop``
(a pulse per dropped word) and the two windows, flattened with position n
at bits 8n+7 to 8n.

Code unit
~~~~~~~~~

For each slot the code unit reads the user's settings from the register
file, computes the phase, and outputs the descriptor and the 128 code bits
of the user's current segment, ``CODE_LATENCY`` cycles after the slot is
issued. Code bit 2c is the sign of the I part of chip c of the segment, and
bit 2c+1 the sign of its Q part (1 is -1).

The first register stage holds the user's phase, settings and start
decision. The second holds the user's ring entry (LFSR states, code bits and
dwell count) and the descriptor, so the descriptor and the code bits come
out 2 cycles after the slot is issued.

Start and stop. A user becomes active in the slot where p = 0 if the count
is aligned and CTRL bit 0 and its own enable are both 1. It stops in its
first slot where either enable is 0. At a frame error every user stops in
the period that failed the check, so no slot of that period is processed,
and a user can start again from the next period on. A stopped slot is not
processed. The 15 active bits go to the register
file, which blocks settings writes while a user is active.

Dwell. Each user has a dwell count of symbols and the dwell length that it
took from DWELL at the start of its dwell (0 acts as 1). The count starts
at 0 when the user starts. In the slot where p mod 512 = 511 the count
advances, and when it reaches the length the slot is marked dwell_end, the
count returns to 0 and the next symbol starts a new dwell.

Codes. Each user has the two 25-bit LFSR states of 3GPP TS 25.213, section
4.3.2.2, for the first chip of its next segment, and the 128 code bits of
its current segment. x(i+25) = x(i+3) + x(i) and y(i+25) = y(i+3) + y(i+2)
+ y(i+1) + y(i), modulo 2. At a frame boundary x is loaded with the code
number (bit 0 is x(0)) and x(24) = 1, and y with all ones. The sign of c1(i)
is x(i) + y(i). The sign of c2(i) is x(i+S) + y(i+S) with S = 16,777,232,
which is x(i+4) + x(i+7) + x(i+18) + y(i+4) + y(i+6) + y(i+17). The I sign
of chip i is that of c1(i), and the Q sign is that of c1(i) plus i mod 2
plus that of c2(2 floor(i/2)). When the user crosses into a new segment,
the generator computes the segment's 64 chips and advances both LFSRs by 64
steps in one cycle, with the LFSRs unrolled. In the worst case all 15 users
cross in one sample period, so the generator must be able to do this in
every slot.

Matched filter
~~~~~~~~~~~~~~

Each filter takes its antenna's window and the code bits and computes the
sum over the 64 taps of sample times the conjugate code chip. Tap c is
window position 126 - 2c. With sample (I, Q) and code signs (a, b), the
product is (aI + bQ) + j(aQ - bI), a sum or difference of I and Q per
component, so no multiplier is needed. The results are 12-bit signed
partials. The filter has ``FILTER_LATENCY`` (3) pipeline stages and passes
the descriptor along with its partials, so the partials of a slot reach the
accumulator 3 cycles after its descriptor leaves the code unit and 5 cycles
after the slot is issued.

Coherent accumulator
~~~~~~~~~~~~~~~~~~~~

Each antenna has four two-port SRAMs of 512 words, holding the complex sum
{I[15:0], Q[15:0]} of each user and delay: bank user[3:2], address
{user[1:0], delay}. Port B reads the sum, the partial is added (or loaded
for q = 0) and port A writes it back. For q = 3 the sum goes to the energy
stage and is not written. The energy stage squares I and Q of both antennas
with four pipelined, folded 16-bit squarers, adds the squares, shifts right
by ESHIFT and saturates to 24 bits. It also gives a pulse for each processed
slot, which advances PARTIALS by 2.

The banks of antenna 0 face the north channel and those of antenna 1 the
south channel, about 1 mm apart. Each antenna therefore has a pipeline of
its own, behind its own clock gates. An input register takes the
descriptor and the antenna's two partials on their way from the filters to
the channel. The read enables and address, the delay registers, the 4:1
bank multiplexer, the two adders, the sum register and the write enables
and address of the antenna all follow from it. Only the descriptor is
shared. Both input registers take it from the slot register of
``u_filter_a0``, which therefore drives logic of both antennas. That path
runs register to register, about 1.1 mm to antenna 1's input register, and
has the whole cycle. The partial count and the energy stage take
antenna 0's copy of the descriptor, which equals antenna 1's. The squares
of the two antennas meet only at the energy stage's total, with the
squarers' output registers before it and the total register after it.

Counted from the cycle t in which the partials and the descriptor arrive
from the filters:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - t + 1
     - descriptor and partials in each antenna's input register, port B
       read issued for the slot's bank and address
   * - t + 3
     - stored sum in the wrapper's output register, partials added
   * - t + 4
     - sum registered and written back through port A, ``partial_done``
       pulses
   * - t + 6
     - squares of the four sums registered
   * - t + 7
     - squares added, sum shifted by ESHIFT
   * - t + 8
     - ``energy`` and ``energy_slot``

Only slots with q = 3 are valid in the energy stage. Because the shift is
applied in cycle t + 7, ``energy`` carries the ESHIFT value of the cycle
before it appears.

A slot's sum is read in cycle t + 1 and written back in cycle t + 4, so a
read of the same address in cycles t + 2 to t + 4 would see the old sum.
None can fall there. The address is the user and delay, and a user's
delay advances by one in every sample period of at least 15 cycles, so
each address is read at most once every 128 periods (1,920 cycles). A
frame error stops every user for the period that failed the check, and a
user that starts again does so at p = 0, where the sum is loaded and the
stored one is not used. The sum therefore needs no bypass from the write
back to the read. A read on port B and a write on port A in the same
cycle always have different addresses.

Delay profile
~~~~~~~~~~~~~

Four single-port SRAMs hold each user's 128 profile entries: bank user mod
4, address {user div 4, delay}. An update reads in cycle t and writes the
saturated sum in cycle t + 2 in the same bank. Users come in order, so the
next two users use other banks, also across the wrap from user 14 to user 0,
and the read-modify-write never meets itself. The first symbol of a dwell
writes without reading, which leaves the bank free for the peak detector
in cycle t. After the write of a slot marked dwell_end, the profile tells
the peak detector that the user's profile is complete: ``scan_request``
pulses with ``scan_user`` in cycle t + 3.

The peak detector reads through a port of its own. It asks for a bank and
address, and the profile grants the read in a cycle where the bank has no
update access. The data comes back two cycles after the grant.

Peak detector
~~~~~~~~~~~~~

The peak detector keeps a pending bit for each user whose dwell has ended
and scans one user at a time, in any order. The first pass reads the 128
entries and sums them for the mean. The threshold is then (mean x CFAR) >>
4. The second pass reads the entries again, in delay order, and judges each
entry against the threshold and the sidelobe mask of the interface
document, with a window of five entries. A path is inserted into a sorted
list of six candidates in one cycle: the entry is compared with all six
(24-bit compares), the slot is selected by priority and the lower entries
shift down. When the list is complete it goes to the report FIFO (16 words)
whole, or is dropped whole and counted if the FIFO has too little room.
rpt_ready drives the FIFO pop and the output register load directly.

The detector sets the user's pending bit in the cycle after
``scan_request`` and asks for its first read in the cycle after that, 2
cycles after the request. It then asks in every cycle and advances the
address on every grant, and each grant returns its entry 2 cycles later.
The next pending user starts in the cycle of the last grant, so scans run
back to back. With free banks the two passes take 256 cycles, and the first
word of the list is in the output register about 268 cycles after
``scan_request``. A list of n paths follows with its other n words in the
next n cycles while rpt_ready is 1.

The FIFO holds 16 words behind the output register. A list of n paths is
n + 1 words long and is taken if the fill in the cycle the list completes
plus n + 1 is at most 16. A word that leaves the FIFO in that cycle is not
credited.

Scan deadline
~~~~~~~~~~~~~

A scan reads the finished profile while the user's next dwell already
runs. The next dwell writes delay 0 in the slot where p mod 512 = 384, 385
sample periods after the dwell end, and one more delay in every period
after that. With the write in cycle t + 2 and ``scan_request`` in cycle
t + 3 of their slots, delay 0 is overwritten 385 x 15 - 1 = 5,774 cycles
after the request. The second pass must read every entry before that. A
scan gets at least 8 grants in every 15 cycles (see below), and the writes
advance by one entry in 15 cycles, so the deadline is met when the second
pass reads delay 0 before cycle 5,774.

The bound follows from the profile's access pattern:

* An update reads its bank in cycle t and writes it in cycle t + 2. The
  first symbol of a dwell only writes. The users of one bank are four slots
  apart, so their accesses never meet, and a bank with m users that read
  and write has 15 - 2m free cycles in each period. Periods longer than 15
  cycles add free cycles but no updates, so 15-cycle periods are the worst.
* A user updates only in segment 3 of each symbol, the 128 periods up to
  p mod 512 = 511, and not at all in the 384 periods after its dwell end.
* A scan takes 256 grants. Only the other users of its bank (three, or two
  in bank 3) and the first-symbol writes of its own user can take its
  cycles, so it lasts 480 cycles at most. Fifteen scans last 7,200 cycles
  at most, less than one symbol (7,680 cycles), so the peak detector is
  idle at least once per symbol and scans nobody twice while a user waits.
  The last user to be scanned waits for 14 scans at most.
* A scan is slowed by another user of its bank only while that user is in
  the last symbol of its dwell and has not ended yet. Such a user is
  scanned later, so in each bank the first scan can be slowed by three
  users, the next by two, then one, then none. A user that is not scanned
  ahead adds at most 2 of every 15 cycles in which its bank is scanned
  (about 190 cycles), less than the 256 cycles its scan would add.

A scan slowed by m users lasts 256 x 15 / (15 - 2m) cycles. The RTL
scans the lowest pending user first, so only user 14 (bank 2) can wait for
all 14 other scans, and its own first pass is not slowed because the other
users of its bank have ended:

.. code-block:: text

   slowed     m = 3: 426.7 - 256 = 170.7   m = 2: 93.1   m = 1: 39.4 cycles
   banks 0, 1 (four scans each)   2 x (170.7 + 93.1 + 39.4)  =   606.4
   banks 2, 3 (three scans each)  2 x (93.1 + 39.4)          =   265.0
   first read 2 + 14 x 256 + 606.4 + 265.0                   = 4,457.4
   read       delay 0 of the second pass, 128 grants later     4,586
   margin     5,774 - 4,586                                  = 1,188 cycles (79 periods)

The specification lets the detector scan in any order. If a user of bank
3 were scanned last, banks 0 to 2 would take four scans each (909.6
cycles slowed) and bank 3 two (39.4), and the margin would still be at
least 5,774 - 4,663 = 1,111 cycles. The deadline therefore holds for any
order, any alignment of the dwell ends, any DWELL values, late words and
restarts (a restarted user writes its profile 384 periods after its start
at the earliest). A full report FIFO does not hold a scan back.

The ``scan_deadline`` case of the testbench reaches this alignment. In
each bank the users end their dwells in the order of their scans, over 246
periods. User 14 ends in the first of them, together with user 10, and is
scanned last:

.. list-table::
   :header-rows: 1

   * - bank
     - scans in order (cycles)
   * - 0
     - 0 (427), 8 (349), 4 (296), 12 (256)
   * - 1
     - 5 (427), 9 (348), 1 (296), 13 (256)
   * - 2
     - 10 (351), 2 (296), 6 (256), then 14
   * - 3
     - 7 (349), 11 (294), 3 (256)

The port monitors (see Verification) measure 1,188 cycles between the
second-pass read of user 14's delay 0 and the next dwell's write of it.

Register port
~~~~~~~~~~~~~

``reg_port`` has a reg_clk half and a clk half. The reg_clk half registers
the request, captures address, write flag and data (in flops with no reset,
loaded only when a new request is taken), and raises a level request to the
clk half. The clk half synchronizes it, performs one access on the register
file, holds the read data and raises a level acknowledge. The reg_clk half
synchronizes that, registers the read data, raises reg_ack and withdraws its
request at once, so an acknowledged request is never offered again. reg_ack
falls after reg_req falls. A new request is taken only when the clk half's
acknowledge has fallen.

rst_n reaches the reg_clk half through a synchronizer of its own, which
clears the acknowledge synchronizer and keeps a new request from being
taken. It does not touch reg_ack once it is high. reg_rst_n clears only the
reg_clk half.

``reg_file`` holds the registers of the interface document in the clk
domain, with the counters and the write protection of the user settings.

An access passes two synchronizers, one core cycle and the reg_clk output
register. In simulation reg_ack rises at most 6 reg_clk edges after the
edge that samples reg_req at 1, against the limit of 10 in the interface
document.

Memories
--------

Every macro sits behind a wrapper that ties DLY high and the bit masks to
all ones (every write is a full word), registers DOUT at the macro with no
logic in between, and holds a sticky BIST fail bit. While test_mode is 1
the wrapper holds MEN, BIST_MEN and BIST_EN at 0, so scan patterns never
access a macro.

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - size (um)
     - use
   * - u_acc_a0_b0 to b3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - coherent sums, antenna 0
   * - u_acc_a1_b0 to b3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - coherent sums, antenna 1
   * - u_prof_b0 to b3
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 416.64 x 191.34
     - delay profile

A read is requested in cycle t, the macro latches it at the next edge, and
the wrapper's output register holds the data from cycle t + 2.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source port
     - period
     - what it clocks
   * - clk
     - clk
     - 8.68 ns
     - the core
   * - reg_clk
     - reg_clk
     - 20 ns
     - the reg_clk half of the register port
   * - scan_clk
     - scan_clk
     - 20 ns
     - every scanned register in shift and capture, and the stagger counter
   * - tck
     - tdr_tck
     - 20 ns
     - the test data register

test_mode switches the clk and reg_clk roots to scan_clk through a
``clock_mux`` at each root and bypasses the reset synchronizers. Every
register of the clk and reg_clk domains sits behind exactly one
``clock_gate``, whose functional enable is masked by scan_en and whose test
enable is scan_en and its group's phase. A 2-bit counter on scan_clk,
cleared while scan_en is 0, gives the phase, so scan edge k after scan_en
rises clocks group k mod 4. The test data register and the stagger counter
are not scanned, because they hold the test set-up.

Resets and clock gates
~~~~~~~~~~~~~~~~~~~~~~

Every register with a reset has an asynchronous one. Simulation applies an
asynchronous reset only on its falling edge, and a synchronized reset can
start low without one. A clock gate with a functional enable is therefore
opened while its reset is asserted (the enable is ORed with the inverted
reset) where the registers behind it have a non-zero reset value, so they
take it at the next clock edge. The register file opens every gate this
way, for DWELL (150) and CFAR (0x40) and also for the codes, offsets,
counters and PARTIALS. The register port does the same for reg_rdata, and
the BIST controller for its March state. Registers with a non-zero reset
behind a gate that is always enabled, such as the slot counter parked on
15, need nothing more.

The test data register has a reset of its own. tdr_trst_n clears it at
once through the asynchronous clear of two tdr_tck flops, and the release
passes both of them, so the register is cleared even while tdr_tck is
stopped. The update stage (test_mode and bist_run) falls to 0 with the
reset, which takes the block out of test mode.

The stagger counter runs on scan_clk and is cleared asynchronously while
scan_en is 0. The first scan_clk edge after scan_en rises therefore always
clocks group 0, whatever capture edges came before.

Memory BIST
-----------

A March C- controller on clk runs when bist_run (from the test data
register, synchronized into clk) rises, on all 12 SRAMs at once. It reacts
only to that rising edge and has no abort, so a run that has started
completes even if bist_run falls or tdr_trst_n clears it. On the
two-port macros it writes through port A and reads through port B, never
both in one cycle, because the macro has no conflict handling and a write
on both ports would hide a fault on either. Each wrapper compares its
registered read data with the expected word and keeps its fail bit, which
is sticky until the next run clears it. The controller keeps MEN and
BIST_MEN at 0 in the cycle before and after BIST_EN changes, as the macros
require.

The controller drives no wrapper itself. Its enable, write, read, address,
compare and clear outputs and the two pattern bits of the write data and
of the expected word go to four BIST stages (``bist_stage``), one for each
SRAM row. Each stage registers them behind a clock gate of its own,
repeats the two pattern bits over the 32-bit word ({16{odd, even}}), and
drives the wrappers of its row:

.. list-table::
   :header-rows: 1

   * - stage
     - floorplan row
     - wrappers
   * - ``g_bist_row[0].u_stage``
     - 1 (north)
     - ``u_acc_a0_b0``, ``u_acc_a0_b1``, ``u_prof_b0``
   * - ``g_bist_row[1].u_stage``
     - 2
     - ``u_acc_a0_b2``, ``u_acc_a0_b3``, ``u_prof_b1``
   * - ``g_bist_row[2].u_stage``
     - 3
     - ``u_acc_a1_b2``, ``u_acc_a1_b3``, ``u_prof_b2``
   * - ``g_bist_row[3].u_stage``
     - 4 (south)
     - ``u_acc_a1_b0``, ``u_acc_a1_b1``, ``u_prof_b3``

Every control reaches the macros one cycle after the controller issues it,
so the March sequence at the macros is unchanged. The controller compares
two cycles after each read, and the stage delays the compare as much as
the read. After the last read the controller drains for two cycles, one
of them for the stage, so that the last compare is in every fail bit when
done rises.

A run has two data backgrounds of 5,120 operations each (March C- is 10
operations per address, 512 addresses). The controller spends 10,255 clk
cycles from its clear cycle through its exit cycle (1 + 10,240 + 11 + 2 +
1), with 11 gap cycles between elements and between the backgrounds and
two drain cycles. The clear cycle follows the cycle in which the
synchronized bist_run rises, and done rises at the end of the exit cycle,
so done rises 10,256 clk cycles after the synchronized bist_run (10,258
after bist_run rises at the block). You must wait at least 10,260 cycles
(89.1 us at 115.2 MHz) and check that done is 1 before you read the fail
bits.

Scan
----

After synthesis ``flow/scan_swap.py`` replaces every flop behind a clock
gate with its scan twin (``sg13g2_dfrbpq_1`` with ``sg13g2_sdfrbpq_1``),
connects SCE to scan_en and ties SCD low through one tie cell per clock
gate. The first synthesis had 9,020 flip-flops behind 123 clock gates, and
the split of the code unit's ring (see below) brought the clock gates to
138. With a pipeline for each antenna in the accumulator and the BIST row
stages, the flow's synthesis has 9,212 flip-flops behind 146 clock gates.
The 23 flops that are not swapped are the 21 of the test data register and
the 2 of the stagger counter, so 9,189 flops go into the chains. The
chains are stitched at placement, so the RTL ties ``scan_out`` to 0 and
only the netlist shifts.

Chains and groups
~~~~~~~~~~~~~~~~~

The 16 chains run from scan_in(n) to scan_out(n) and are ordered by
placement. Their lengths must be within 5% of one another. With 9,189
flops a chain holds about 9,189 / 16 = 574, so two chains may differ by no
more than about 29 flops.

Shift group g is made of chains 4g to 4g+3, and every flop of a group is
clocked through a clock gate of that group. Each group must hold a quarter
of the flops within 2% (2,297 flops, plus or minus 46) and lie in a
compact region of the core.

A clock gate takes its group from the ``GROUP`` parameter, which the units
set from the ``GROUP_*`` values in ``butare_pkg``. The code unit's ring
(15 entries of 200 flops) is a third of all flops, so every entry has a
clock gate of its own (``u_code_unit/g_entry[n].u_gate``), all with the
same enable as the slot registers. Groups 0 and 1 each take the window
and filter of one antenna and four ring entries in the west strip, and the
accumulator's input registers of that antenna. Group 2 takes the other
seven entries with the register file, register port, BIST controller, the
BIST stages of floorplan rows 1 to 3 and reset synchronizers in the
south-west, and group 3 holds the east units. The code and offset
registers of user 14 and the BIST stage of row 4 are moved to group 1 to
balance it. The placer puts the accumulator's input registers between the
filters and the banks, and the BIST stages in the channel their rows face,
so these few flops lie outside the regions of their groups.

The table gives the flops behind the clock gates of each group in the
flow's synthesis of the RTL at this assignment (``make synth``, then the
ORFS ``1_synth`` database). Each flop is counted on the clock gate cell
that drives its CLK pin.

.. list-table::
   :header-rows: 1

   * - group
     - clock gates
     - flops
     - off a quarter
   * - 0
     - sample window antenna 0 (1,016) and its pin, holding and period
       registers (78), matched filter antenna 0 (354), ring entries 0 to 3
       (800), accumulator input registers antenna 0 (40)
     - 2,288
     - -0.40%
   * - 1
     - sample window antenna 1 (1,016), matched filter antenna 1 (306),
       ring entries 4 to 7 (800), code unit stage 1 and slot registers
       (74), code and offset of user 14 (41), accumulator input registers
       antenna 1 (38), BIST stage of row 4 (18)
     - 2,293
     - -0.19%
   * - 2
     - ring entries 8 to 14 (1,400), the rest of the register file (692),
       register port (110), BIST controller (28), BIST stages of rows 1 to
       3 (54), reset synchronizers (6)
     - 2,290
     - -0.32%
   * - 3
     - coherent accumulator (977), delay profile (223), peak detector
       (1,118)
     - 2,318
     - +0.90%

The largest and smallest groups differ by 30 flops. Group 3 cannot be
made much smaller without taking flops from the west strip into the east
group.

Chain rules
~~~~~~~~~~~

* Where a chain passes from a flop on one clock root (``u_clk_mux``) to a
  flop on the other (``u_reg_clk_mux``), a lockup latch
  (``sg13g2_dllrq_1``) is placed between them. Both roots carry scan_clk
  in test mode, but they reach their flops with different insertion
  delays.
* No chain ends on the first stage of a synchronizer, so the scan_out
  wire never loads that node.
* Shift hold violations are repaired on the path from Q to the next flop's
  SCD pin, with delay cells. A clock is never moved to repair them,
  because the clock tree is balanced for the functional paths.

Floorplan
---------

The floorplan is made by Python scripts that run in OpenROAD and find
every object by query: ``flow/place_macros.py`` finds the 12 SRAMs by master and instance name and
places them, and ``flow/place_pins.py`` places the signal ports by name
prefix. Each script stops with an error when it meets an object it has no
rule for, and ``flow/place_macros.py`` also when the west strip or the
central band would fall below its minimum. ``scripts/check_floorplan.py``
checks the result on the placed database.

Size
~~~~

The die and core are fixed in ``flow/config.mk`` (DIE_AREA and CORE_AREA)
at 2,774.88 x 1,751.40 um and 2,740.32 x 1,716.12 um. They were sized at
RTL freeze from the synthesized cell area, the area that the scan
swap will add (14.5 um\ :sup:`2` a flop, the difference between
``sg13g2_sdfrbpq_1`` and ``sg13g2_dfrbpq_1``) and the macros, at 52%
utilization. The core is 1.6 times as wide as it is tall. With the first
synthesis (716,444 um\ :sup:`2` of standard cells, 9,020 flops):

.. code-block:: text

   macros  8 x 685.49 x 219.77 + 4 x 416.64 x 191.34  = 1,524,081 um2
   cells   716,444 + 14.5 x 9,020 = 716,444 + 130,790  =   847,234 um2
   needed  847,234 + 1,524,081                         = 2,371,315 um2
   core    2,371,315 / 0.52                            = 4,560,221 um2
   width   sqrt(1.6 x 4,560,221) = 2,701.2, on the 0.48 um site  = 2,701.44 um
   height  2,701.44 / 1.6 = 1,688.4, on the 3.78 um row          = 1,689.66 um

The rounding leaves a planned utilization of 2,371,315 / (2,701.44 x
1,689.66) = 51.95%. For the ring, the die adds 36 Metal2 tracks (17.28 um)
east and west and 42 Metal3 tracks (17.64 um) north and south, so it
measures 2,736.0 x 1,724.9 um (1.59:1).

The floorplan step starts the rows at the first multiple of the row height
above the core's south edge, 18.90 um in place of 17.64 um. The core it
builds is therefore one row (3.78 um) shorter than computed, and the
central band below is narrower by as much.

The outline above is that of the first synthesis. The synthesis at RTL
freeze gave a core of 2,740.32 x 1,716.12 um (51.89% planned), which is the
fixed outline. Changes made after freeze for timing closure may take the
planned utilization above 52%. ``flow/floorplan_util.py`` reports it from
the flow's own synthesis netlist. It leaves out the buffers that ABC
inserts, adds one tie cell for every tied pin (as the floorplan will), and
counts only the flops that the scan swap will replace (9,189 with the
current RTL). Its figures are written to ``floorplan.json`` in the
variant's build folder.

SRAMs
~~~~~

The SRAMs stand in four rows of three, with the profile SRAM at the east
end of each row:

.. list-table::
   :header-rows: 1

   * - row, north to south
     - west
     - middle
     - east
     - orientation
   * - 1, flush with the north core edge
     - ``u_acc_a0_b0``
     - ``u_acc_a0_b1``
     - ``u_prof_b0``
     - R0
   * - 2
     - ``u_acc_a0_b2``
     - ``u_acc_a0_b3``
     - ``u_prof_b1``
     - MX
   * - 3
     - ``u_acc_a1_b2``
     - ``u_acc_a1_b3``
     - ``u_prof_b2``
     - R0
   * - 4, flush with the south core edge
     - ``u_acc_a1_b0``
     - ``u_acc_a1_b1``
     - ``u_prof_b3``
     - MX

The profile SRAMs are flush with the east core edge. The macros' signal
pins lie on their south edge in R0, so rows 1 and 2 face each other across
a channel of 110 um (``ROUTING_CHANNEL``), and rows 3 and 4 across another.
Every macro has a keep-out of 10 um in front of and behind its pin edge
(``MACRO_HALO``) and of 31 um at its sides (``MACRO_SIDE_HALO``), and
neighbours in a row stand 60 um apart (``MACRO_GAP``). The side keep-outs
of two neighbours overlap, so the gaps hold no rows and no cells and serve
as routing passages between the channels and the central band. Rows in a
gap would be too short to meet a TopMetal1 strap of each supply at the
strap pitch of 77.08 um: with a side keep-out of 10 um their VSS rail hung
on a short strap piece and gave the block's worst VSS drop (1.86%, run R5),
and with 2 um the straps met the rail ends part way and their via stacks
broke TopVia1 and Metal5 rules (run R4).

The main sizes follow, as first planned with gaps of 20 um:

.. code-block:: text

   row width      416.64 + 2 x 685.49 = 1,787.62 um of macros, + 2 x 20 = 1,827.62 um
   column height  4 x 219.77 + 2 x 110                                 = 1,099.08 um
   central band   1,689.66 - 1,099.08                                  =   590.58 um (at least 530)
   west strip     2,701.44 - 1,827.62 - 10                             =   863.82 um (at least 780)

The three columns are each snapped down to the 0.48 um site, so the west
strip can lose up to about 1.4 um more. With the row lost as described
above, the central band comes to 586.80 um. With the gaps of 60 um and the side
keep-out of 31 um, ``flow/place_macros.py`` reports a west strip of
800.8 um and a central band of 613.3 um on the fixed core.

Regions
~~~~~~~

The central band, between rows 2 and 3, is meant for the energy stage, the
profile update and the peak detector. It is open to the east edge, where
the report pins are. The west strip is meant for the sample window, the
code unit and the two filters, next to the sample pins. No region
constraints are set, so the global placer decides where each cell goes.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - position
   * - clk, rst_n
     - west
     - northwest corner, 30 um below the core's north edge
   * - ``smp_*``
     - west
     - 70 um below the core's north edge
   * - ``rpt_*``
     - east
     - centred on the central band
   * - ``tdr_*``, ``scan_*``, ``reg_*``
     - south
     - in this order from west to east, spread from 30 um east of the
       core's west edge to 30 um short of the end of the west strip

Pins on the west and east edges are on Metal3 and those on the south edge
on Metal2, at least 4 um apart. The supply pins are described with the
power grid.

Clock tree
----------

The tree is built by ``flow/cts_trunk.tcl``, ``flow/cts_sram.tcl`` and
``flow/cts_post.tcl`` in the flow's clock tree step. The figures in this
section are the plan's estimates; measured figures are in ``runs/``. The
SRAM figures rest on the macros' Liberty views.

clk enters at the northwest corner and passes its port buffer and the test
clock mux (``u_test_ctrl/u_clk_mux``). A scripted trunk then carries it
along three kinds of branch: one into the west strip, which holds about
three quarters of the flops, one east along each accumulator channel, and
one east along the central band. From the ends of the trunk the tree
builder (clock tree synthesis) buffers the rest of the way to the clock
gates and the flops.

No clock net crosses an SRAM row. A wire across a row has to go round it,
at about 2.5 times the load that placement estimates for it, so a gate or
flop hangs on a trunk node on its own side of the rows, and a clock gate
whose registers lie on both sides of a row gets a copy on each side. A
gate also gets a copy for each trunk node that at least 48 of its
registers are nearest to.

The longest branch runs about 1.4 mm south from the corner and 2.7 mm east
along the south channel, about 4 mm. The insertion delay at the slow
corner is estimated as follows:

.. list-table::
   :header-rows: 1

   * - stage
     - estimate (ns)
   * - port buffer and clock mux
     - 0.3
   * - trunk, 4 mm at about 0.26 ns/mm
     - 1.04
   * - clock gate
     - 0.5
   * - two or three leaf levels
     - 0.6 to 0.8
   * - total
     - 2.44 to 2.64
   * - total with the 5% late derate
     - 2.6 to 2.8

The target is 3.0 ns. The flops must lie within 0.25 ns of one another, and
the SRAM clock pins 0.25 to 0.35 ns ahead of the flops' mean. That keeps
the whole tree within the skew limit of 0.6 ns (0.25 + 0.35).

The early SRAM clock is for the read path. The wrapper registers DOUT at
the macro. DOUT is valid 6.6 ns after the macro's clock in the slow
(1.08 V, 125 C) Liberty view, 6.95 ns with the 5% derate, so

.. code-block:: text

   8.68 - 0.26 (uncertainty) - 6.95 (DOUT) - 0.25 (setup) = 1.22 ns

remain for the DOUT wire and the skew, plus the 0.25 to 0.35 ns of the
early SRAM clock. The paths into the SRAMs (address, data and enables) lose
the same 0.25 to 0.35 ns, which must be checked once the tree is built.
The flow sets the pads on the SRAM clocks from the extraction of the
routed database and routes their nets again (``flow/sram_clock.tcl``). In
run R17 the SRAM clock pins stood 0.258 to 0.315 ns ahead of the flops'
mean at the slow corner, and the paths into the profile SRAMs, the
tightest of the block, kept +0.137 ns of setup (u_prof_b0's A_DIN[1]).

The early SRAM clock leaves the least functional hold at the SRAMs'
write-data pins: in run R15 sign-off read -0.006 ns at the fast corner at
u_acc_a0_b1's A_DIN[3], where the last routed pass had estimated
+0.056 ns. After the routed repair the flow therefore reads hold and setup
at every endpoint in each mode and corner from the extracted database
(``flow/hold_scan.tcl``) and puts the smallest delay cell that lifts a pin
under 0.03 ns to 0.06 ns, within the pin's setup, in front of it
(``flow/hold_eco.tcl``). On R15's routed database (run R18) it put five
such cells at write-data pins of u_acc_a0_b1, a0_b2 and a0_b3, and the
least hold in func and bist rose to +0.033 ns at the fast corner. In run
R17 it put one at u_acc_a0_b0's A_DIN[3] (-0.001 ns at the slow corner),
and sign-off read func and bist hold at +0.206 ns slow, +0.121 ns typical
and +0.054 ns fast.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - followpins on every row, 0.44 um
   * - Metal4
     - vertical
     - the SRAMs' own supply pins (VDD!, VDDARRAY!, VSS!)
   * - Metal5
     - horizontal
     - straps across every SRAM, 1.8 um wide at a 20 um pitch, which reach
       its Metal4 pins, and the ring (5 um)
   * - TopMetal1
     - vertical
     - straps 2.2 um wide at about 76 um, a pair of 5 um straps under each
       chip tap, and the ring (5 um)

The ring runs 4.5 um outside the core, on Metal5 and TopMetal1. The
standard cell rows are fed from the TopMetal1 straps through via stacks
down to Metal1. There are no Metal5 straps over the rows, because in the
core grid they stop the grid generator's via stacks from Metal1 to
TopMetal1. VDD! and VDDARRAY! of every SRAM both connect to VDD. TopMetal2
belongs to the chip, and the block uses none of it. Signals are routed on
Metal2 to Metal5.

The chip taps each rail from TopMetal2 at one sixth, one half and five
sixths of the block's width, on the north and on the south edge. The tap
straps run the full height of the die, and each end is a block supply pin
on TopMetal1, so every rail has three pins on the north edge and three on
the south. At each tap the VSS pin lies just west of the VDD pin, and
``flow/supply_pins.tcl`` checks that each pin is within 9 um of its tap.
The regular straps sit midway between taps so that the two never collide.

The static drop must stay within 2% of the supply per rail at 1.25 times
the full-load power. Drop scales with current, so the limit is held as
2% / 1.25 = 1.6% at the workload's full-load power. The same limit applies
to scan shift with the four-edge stagger at 50% data toggle. The power is
estimated at 63 mW at the typical corner. That is an estimate, and no power
or IR analysis has been run yet. At 1.2 V it gives:

.. code-block:: text

   current       63 mW / 1.2 V = 52.5 mA, x 1.25 = 65.6 mA
   allowed drop  2% of 1.2 V = 24 mV per rail
   grid          24 mV / 65.6 mA = 0.37 ohm from the six taps of a rail

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - now
   * - cells
     - 33,000
     - 33,765 in the first synthesis, with 12 macros, 123 clock gates and 5
       muxes (2 clock muxes and 3 reset bypasses)
   * - standard cell area
     - sets the core size
     - 0.716 mm\ :sup:`2` before the scan swap, 0.847 mm\ :sup:`2` after
   * - utilization
     - 52%
     - 51.95% planned
   * - hold buffers
     - under 8% of the cell area (about 57,000 um\ :sup:`2`)
     - 0.34% (run R2)
   * - clock insertion delay, slow corner
     - 3.0 ns
     - 2.6 to 2.8 ns estimated, 2.65 ns built (run R2)
   * - clock skew
     - 0.6 ns
     - 0.52 ns (run R2)
   * - static IR drop per rail
     - 1.6% at the workload's power
     - VDD 0.93%, VSS 1.46% at 96.4 mW (run R2)
   * - samples, input delay
     - 3.5 ns of 8.68
     - in ``sdc/butare_ps.sdc``
   * - reports and rpt_ready, input and output delay
     - 4.3 ns of 8.68
     - in ``sdc/butare_ps.sdc``
   * - register port, input and output delay
     - 9 ns of 20
     - in ``sdc/butare_ps.sdc``
   * - scan and test data register ports
     - 8 ns of 20
     - in ``sdc/butare_ps.sdc``

The port delays are taken outside the block, from the mean arrival of the
port's clock, so the block keeps the rest of the period.

The cells by unit below come from an unmapped Yosys synthesis (``synth``)
of each unit alone, at the RTL with one accumulator pipeline for each
antenna and the BIST row stages. They count generic gates, not kit cells,
so they do not add up to the mapped total. The same method gives the
figures of run S1 (``runs/s1_first_synthesis.rst``) on that run's RTL.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
   * - ``sample_window``
     - 2,229
   * - ``code_unit``
     - 5,558
   * - ``matched_filter``
     - 7,569 each
   * - ``coherent_acc``
     - 6,465
   * - ``delay_profile``
     - 1,099
   * - ``peak_detector``
     - 5,618
   * - ``reg_port``
     - 173
   * - ``reg_file``
     - 3,007
   * - ``mbist``
     - 138
   * - ``bist_stage``
     - 21 each
   * - ``tdr``
     - 40
   * - ``test_ctrl``
     - 24

Filter length
~~~~~~~~~~~~~

``FILTER_CHIPS`` = 64 is used because it gives the cell count nearest the
planned 33,000. The filters and, through the window and segment lengths,
the sample window and the code unit scale with it. The figures in this
section are those of run S1, the first synthesis. They predate the clock
gate of each code ring entry (15 more clock gates) and the accumulator
pipeline of each antenna with the BIST row stages (192 more flops and 8
more clock gates), and they have not been recounted.

.. list-table::
   :header-rows: 1

   * - unit
     - at 64
     - at 32
     - saving
   * - ``matched_filter`` (mapped), two
     - 6,987
     - 3,535
     - 2 x 3,452 = 6,904
   * - ``sample_window`` (unmapped)
     - 2,228
     - 1,204
     - 1,024
   * - ``code_unit`` (unmapped)
     - 5,556
     - 4,247
     - 1,309

At 32 chips the block would have 33,765 - 9,237 = 24,528 cells, about
25,000, which is 8,472 under the planned count, while 64 chips lie 765
over it.

Verification
------------

The reference model, ``model/butare_model.py``, works at the level of the
sample period. It takes one sample word at a time, runs all 15 slots of
that period and applies register accesses between words. It is bit-exact in
the report words, the counters and the registers, but it has no cycle
timing. ``model/test_model.py`` checks it against brute-force LFSRs, direct
correlation and hand-built profiles (pytest).

``tests/gen_cases.py`` writes the cases of the testbench into
``tests/cases/<run>/``: the sample words, register accesses, resets and
stalls, and the lists that the model expects. Each case is also run in the
model with every access a few words early, and its lists and read values
must not change, so the outcome does not depend on where in its window
the testbench performs an access.

``tb/butare_ps_tb.sv`` is the testbench of the whole block. It compares
every report word with the model's lists, checks the register port
handshake limits on every access, and is run once per ``+test`` argument
(listed in ``design.json``):

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - all 15 users at full load, dwell 1 then 2, PARTIALS rate over the
       full-load window (at least 2,000 per 1,000 cycles)
   * - ``delays``
     - paths at offset + 10 and + 127 reported as ranks 0 and 1 at those
       delays, and a user whose offset is near the end of the frame
   * - ``ready``
     - random rpt_ready and a 5,000-cycle stall, each word once and in
       order, whole lists dropped and RPT_DROPS equal to the drops
   * - ``gaps``
     - sample gaps of 15, 16 and 14 cycles without a drop
   * - ``regreset``
     - each reset in each cycle of a register transfer, both together, a
       slow master held through rst_n, accesses at the third edge after a
       reset
   * - ``boundary``
     - enable written in each cycle around a frame boundary, each user
       started at exactly one boundary
   * - ``dwell``
     - DWELL changed mid-dwell (2, 0, 2), each running dwell keeps its
       length, a noise-only user sends a summary word alone, then the
       ``scan_deadline`` case: 15 dwell ends in the worst alignment of the
       scan deadline, every list as the model gives it
   * - ``resets``
     - first accepted word at the third clk edge after rst_n, then each
       reset alone and all three together while samples flow
   * - ``bist``
     - BIST started and read through the test data register and the BIST
       register, test_mode cleared by tdr_trst_n
   * - ``frame``
     - a dropped word, a marked word off the count and rst_n alone, with
       lists only from aligned dwells
   * - ``user_ctrl``
     - ignored settings writes and enables while active, disable and enable
       within 2 us, stop while the samples pause
   * - ``registers``
     - reset values, USER_OFFSET limit, random accesses against a register
       model, ESHIFT 15 and a threshold above 2\ :sup:`24` - 1

``signoff`` allows twelve runs, so a run can carry a second case. The
``dwell`` run starts the ``scan_deadline`` case after its own, from a new
core and port reset, and the watchdog restarts with each case. In that
case every user has its strongest path half a chip before delay 0, so
delay 0, the first entry that the next dwell writes, is reported at rank 0.
``tests/gen_cases.py`` makes sure that the list of every user changes if
the second pass reads delay 0 after the next dwell's first write. A scan
that misses the deadline therefore shows as a list that differs from the
model's, and the run ends with ``$error``. The alignment itself is derived
in section Scan deadline.

Port monitors
~~~~~~~~~~~~~

``signoff`` does not let the testbench reach inside the design, so two
monitors that watch SRAM wrapper ports are kept in ``tb/port_monitors.sv``,
outside the bench files of ``design.json``. They are bound into
``sram_2p`` and ``delay_profile``, report through the testbench's failure
count and ``$error``, and sum up at the end of each case:

.. list-table::
   :header-rows: 1

   * - monitor
     - fails when
   * - accumulator read after write, in each ``sram_2p``
     - an address is read while an earlier read of it is in flight, or
       written back with no read in flight. A read is in flight until the
       write-back of its address, 15 cycles (one sample period) at most,
       because the last partial of a symbol is not written back. The
       write-back follows the read by a few cycles, and the same user and
       delay come back 1,920 cycles later.
   * - scan deadline, in ``delay_profile``
     - the next dwell writes a profile entry before the scan has read it
       in both passes, counted from ``scan_request``. It reports the
       entries missed and how late the last read came, and otherwise the
       tightest margin between the second-pass read and the overwrite.

Each run also fails if the monitors are not bound 8 and 1 times, if the
accumulator monitor sees no read in a case that expects lists, or if the
``scan_deadline`` case gives fewer than 15 scans or no overwrite to
measure. A netlist has neither module, so the monitors run on the RTL
only. ``scripts/port_monitors.sh`` builds the testbench with them and the
kit's models in Verilator and runs all 12 runs of ``design.json``, and CI
runs it. On the current RTL the dwell run reports the tightest entry read
1,188 cycles before the next dwell wrote it.

Mutants
~~~~~~~

The mutant check of ``signoff`` catches a mutant when a run fails. These
survivors of the last draw cannot be caught by a run of the RTL:

.. list-table::
   :header-rows: 1

   * - mutant
     - reason
   * - ``u_peak.mean_step`` never reset (``peak_detector.sv``)
     - After a reset the stale steps load the product, mean and threshold
       registers once more. Every scan loads them again from its own first
       pass before its second pass judges an entry and before its list is
       pushed, so no output changes.
   * - bit 0 of ``u_test_ctrl.stagger`` inverted in the increment
       (``test_ctrl.sv``)
     - The counter is held cleared while scan_en is 0.
   * - scan_en stuck at 0 in the functional enable of
       ``u_profile.u_pipeline_gate`` (``clock_gate.sv``)
     - The enable differs only while scan_en is 1.
   * - rst_n stuck at 0 at the test-mode input of the bypass of
       ``u_port_core_reset`` (``reset_sync.sv``)
     - It acts in test mode only, where the reg_clk half of the register
       port runs on scan_clk. With scan_clk idle, its one effect is an
       asynchronous clear of the acknowledge synchronizer, which delays an
       acknowledge pending at test-mode entry by two reg_clk edges after
       the exit, within the interface's limit.
   * - bit 14 of row 0 of ``u_acc.u_square_a0_i`` stuck at 0
       (``squarer.sv``)
     - The bit is magnitude bit 13 where magnitude bit 0 is 1. A partial
       is at most 64 x 16 = 1,024 in magnitude, so a coherent sum of four
       is at most 4,096, and bit 13 is never set.
   * - ``port_rst_n`` stuck at 1 in ``ack_rst_n`` (``reg_port.sv``)
     - reg_rst_n clears the request at once, so the core's acknowledge
       falls within 3 clk cycles (26 ns) and the acknowledge synchronizer
       is clear two reg_clk edges later, 66 ns after reg_rst_n fell at the
       latest. The reg_clk half leaves reset 80 ns after reg_rst_n fell at
       the earliest (60 ns and two reg_clk edges). Until then the
       synchronizer only holds back a take, which loads the held address
       and data, and the take that raises the request loads them again.

An RTL run cannot raise scan_en to reach the two scan_en mutants. The RTL
has no scan multiplexers, so its flops would take their functional inputs
on the group edges, while the netlist's flops shift their chains, and the
``gatesim`` check repeats every run on the final netlist. The
``testmode`` netlist simulation catches both mutants on the RTL
(``python3 scripts/netlist_sim.py testmode rtl``). With the stagger
mutant some clock gates never fire in shift and others fire in phases 0
and 2, and with the enable mutant the profile's pipeline gate fires in
all four phases.

Not covered yet:

* A frame that wraps without a marked word. The testbench runs are far
  shorter than a frame (76,800 words), so only the model tests check it.

Scan with the shift stagger, the BIST fault cases and the reset state from
unknown flops are checked on the final netlist by ``scripts/netlist_sim.py``
(benches in ``tests/netlist/``), and every testbench run is repeated on the
netlists by the ``gatesim`` check of ``signoff``.

ECOs
----

Once a release is signed off, a change to its function is made as an ECO
on the released layout. The base's RTL, flow scripts, constraints and
settings stay as they are, so ``make`` still rebuilds the released
database. Each ECO's RTL, model, document, test and constraint changes are
one patch in ``eco/``, which make applies, after the patches of the ECOs
before it, to a copy of the checkout in ``build/ecoN/tree``. The copy's
RTL is synthesised by the base's synthesis stage as the ECO's reference
netlist (``make ecoN-ref``), and ``flow/ecoN.tcl`` edits the final
database of the revision before (``make ecoN``). Each ECO has its own
sign-off configuration, ``signoff/butare_ps_ecoN.toml``, which includes the
same locked limits and the base's shared settings
(``signoff/butare_ps.common.toml``), is run in the copy, and holds the edit
to its goals with a ``[frozen]`` table that starts from the database the
ECO edits. Release 1.2 is ECO 2 on ECO 1 on release 1.1, and ``make
signoff`` signs off ECO 2.

ECO 1
~~~~~

ECO 1 is revision 0x4250_0101. A list that completes in a cycle where a
word is taken at the report port gets credit for that word
(``interface.rst``, Finger reports), and the ID register reads
0x4250_0101. In the RTL, room becomes

    room' = fifo_count + list_count < 16 + (rpt_valid & rpt_ready)

which is room OR (rpt_valid & rpt_ready & fifo_count + list_count = 16).
Synthesis computes room as the AND of two comparator nets, read by two
gates: one gives ~room to the list_drop net (rpt_drop and the list
clear), the other ~(list_done & room) to push_active. ``flow/eco1.tcl``
finds these gates and nets from the registers, the rpt_ready port and the
u_peak/list_drop net, and checks every net it reuses or makes by its
Liberty functions over all input patterns of its register support (16,384
patterns for the list logic, 32,768 for the read data bit). It stops if a
function is not the expected one, so a netlist of another build fails
instead of being patched wrongly.

The patch needs these cells:

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - fifo_count + list_count = 16, where room is false, from four
       comparator nets
     - 4 added (o21ai, nand2b, a22oi, nand3b)
   * - the same AND rpt_valid AND rpt_ready
     - 1 added (nand3b)
   * - ~room' = ~room AND NOT the above, into the list_drop gate
     - 1 added (and2)
   * - ~(list_done & room') for push_active, in place of the
       three-input NAND of the comparator nets and list_done
     - 1 added (nand2b) in the removed cell's site, 1 removed
   * - read data bit 0 OR (access_addr = 0), ahead of u_reg_port's
       rdata_hold[0], from the existing access_addr != 0 net
     - 1 added (nand2b)

So the goals of ``signoff/butare_ps_eco1.toml`` are 8 cells added, 1
removed, none resized and none moved. The new cells go in free sites next
to the gates they drive, with every other cell locked, and only the fill
cells on those sites are removed and refilled. The nets whose pins change
are the 23 that the ECO's log lists. The detailed router also rewires some
neighbouring nets where it takes pin access beside the new cells, which
no setting of the router prevents, so the bound on nets rerouted allows for
them (see ``runs/`` for the count of each run).

ECO 2
~~~~~

ECO 2 is revision 0x4250_0102. It mends three faults of revision 0x0101.

* A bist_run held at 1 through rst_n started a new BIST run two cycles
  after the core left reset, because the bist_run synchronizer and the
  edge register reset to 0 while bist_run, in the tdr_tck domain, keeps its
  value. They reset to 1 now (``mbist.sv``).
* rst_n cleared the reg_clk synchronizer of the register port at once, so
  its assertion reached ``request``, reg_ack and the read data's clock gate
  between reg_clk edges, through the take and answer terms, and an access
  in flight could be acknowledged and performed again or acknowledged with
  the previous read data. ``u_port_core_reset`` now samples rst_n as data
  (``reset_sync.sv``, ``SAMPLE_ASSERTION``), so both edges arrive on
  reg_clk edges. The reset crossing entry of
  ``signoff/butare_ps.common.toml`` accepts rst_n only into the clk
  domain's synchronizer, and a synchroniser entry accepts it into
  ``u_port_core_reset``, so the crossing check fails on revisions 0x0100
  and 0x0101 and passes on 0x0102.
* In shift the constraints held every SCE pin at 1, the clock gates'
  included, so no check ended at a clock gate's SCE pin, where the stagger
  phase arrives. They now hold only the scan flops' SCE pins, so the
  gates' SCE setup and hold are timed in shift.

In the netlist, synthesis maps a register that resets to 1 onto the
reset flop with its level inverted, so ``flow/eco2.tcl`` keeps the three
registers of the bist_run edge detector, puts an inverter in front of the
first stage, and swaps the two inputs of the start gate (a nor2b that read
run_sync & ~run_seen and now reads ~q & run_seen' of the inverted
registers). For the register port it moves rst_n from the two
synchronizer flops' clear pins to the first flop's D pin and ties both
clears to the tie cell that fed that D pin. The ID moves from 0x4250_0101
to 0x4250_0102, so ECO 1's gate on read data bit 0 comes out and a gate of
the same kind goes in on bit 1. The script finds every cell from register
names, the rst_n port and ECO 1's gate, and stops if the structure is not
the expected one. The hold step's scripts (``flow/hold_scan.tcl`` and
``flow/hold_eco.tcl``) then run on the edited database with the ECO's
constraints, so that a new endpoint, such as rst_n into the first flop's D
pin in capture, is mended like any other.

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - ~bist_run into the first flop of the bist_run synchronizer
     - 1 added (inv)
   * - start = ~q & run_seen' at the existing nor2b
     - none (its two inputs swap nets)
   * - rst_n into the data pin of ``u_port_core_reset``'s first flop
     - none (three pins move between existing nets)
   * - ID bit 0 back to the read mux, ID bit 1 OR (access_addr = 0)
     - 1 removed (ECO 1's nand2b), 1 added (nand2b)

So the goals of ``signoff/butare_ps_eco2.toml`` are 2 cells added, 1
removed, none resized and none moved, with no delay cell expected from
the hold step. The nets whose pins change are the 10 that the ECO's log
lists, and the bound on nets rerouted allows for the neighbours that the
detailed router rewires, as in ECO 1.

Open points
-----------

The port monitors of ``tb/port_monitors.sv`` run on the RTL only, in CI
through ``scripts/port_monitors.sh``. They are not part of the ``signoff``
bench and its netlist runs, so on a netlist a change that breaks the
accumulator's read-after-write order is seen only through wrong lists.
