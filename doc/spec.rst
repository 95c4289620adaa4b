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
     - sums of four partials in 8 two-port SRAMs, energy stage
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
     - ``mbist``
     - March C- on all 12 SRAMs through their BIST ports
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
partials. The filter has ``FILTER_LATENCY`` pipeline stages and passes the
descriptor along with its partials.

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

Delay profile
~~~~~~~~~~~~~

Four single-port SRAMs hold each user's 128 profile entries: bank user mod
4, address {user div 4, delay}. An update reads in cycle t and writes the
saturated sum in cycle t + 2 in the same bank. Users come in order, so the
next two users use other banks, also across the wrap from user 14 to user 0,
and the read-modify-write never meets itself. The first symbol of a dwell
writes without reading. After the write of a slot marked dwell_end, the
profile tells the peak detector that the user's profile is complete.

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

Memory BIST
-----------

A March C- controller on clk runs when bist_run (from the test data
register, synchronized into clk) rises, on all 12 SRAMs at once. On the
two-port macros it writes through port A and reads through port B, never
both in one cycle, because the macro has no conflict handling and a write
on both ports would hide a fault on either. Address, data background and
controls are broadcast, and each wrapper compares its registered read data
and keeps its fail bit. The controller keeps MEN and BIST_MEN at 0 in the
cycle before and after BIST_EN changes, as the macros require.
