Butare-PS interface
===================

Butare-PS searches the uplink multipath delays of 15 users. You feed it the
samples of two antennas and program each user's long scrambling code and
timing offset through the register port. At the end of every dwell it sends
each active user's strongest paths to the finger manager as finger reports.
This document specifies everything that can be seen at the ports and
registers. Internal structure is in the specification (``spec.rst``).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - clk
     - in
     - 1
     -
     - core clock, 115.2 MHz (8.68 ns), 30 cycles per chip
   * - rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - smp_valid
     - in
     - 1
     - clk
     - a sample word is on smp_data
   * - smp_frame
     - in
     - 1
     - clk
     - the word on smp_data is half-chip 0 of an uplink radio frame
   * - smp_data
     - in
     - 16
     - clk
     - sample word
   * - rpt_valid
     - out
     - 1
     - clk
     - a finger report is on rpt_data
   * - rpt_data
     - out
     - 32
     - clk
     - finger report word
   * - rpt_ready
     - in
     - 1
     - clk
     - the finger manager takes the report
   * - reg_clk
     - in
     - 1
     -
     - register port clock, 50 MHz, asynchronous to clk
   * - reg_rst_n
     - in
     - 1
     - async
     - register port reset, active low
   * - reg_req
     - in
     - 1
     - reg_clk
     - access request (four-phase)
   * - reg_we
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 16
     - reg_clk
     - byte address
   * - reg_wdata
     - in
     - 32
     - reg_clk
     - write data
   * - reg_ack
     - out
     - 1
     - reg_clk
     - access acknowledge (four-phase)
   * - reg_rdata
     - out
     - 32
     - reg_clk
     - read data
   * - scan_clk
     - in
     - 1
     -
     - scan clock, 50 MHz, test only
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in
     - in
     - 16
     - scan_clk
     - scan chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - scan chain outputs
   * - tdr_tck
     - in
     - 1
     -
     - test clock from the chip's TAP, 50 MHz at most
   * - tdr_trst_n
     - in
     - 1
     - async
     - test logic reset, active low
   * - tdr_sel
     - in
     - 1
     - tck
     - the TAP's instruction selects this test data register
   * - tdr_capture
     - in
     - 1
     - tck
     - TAP controller in Capture-DR
   * - tdr_shift
     - in
     - 1
     - tck
     - TAP controller in Shift-DR
   * - tdr_update
     - in
     - 1
     - tck
     - TAP controller in Update-DR
   * - tdr_tdi
     - in
     - 1
     - tck
     - serial data in
   * - tdr_tdo
     - out
     - 1
     - tck
     - serial data out

Every input is sampled on the rising edge of its clock, and every output
changes only after a rising edge of its clock, apart from the test data
register's update stage, which loads on the falling edge of tdr_tck.

Samples
-------

A sample word carries one complex sample of each antenna at two samples per
chip, so words arrive at 7.68 Msample/s, one every 15 cycles of clk. A word
is transferred at a rising edge of clk where smp_valid is 1. There is no
back-pressure.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 3:0
     - antenna 0, I
   * - 7:4
     - antenna 0, Q
   * - 11:8
     - antenna 1, I
   * - 15:12
     - antenna 1, Q

Each field is a 4-bit two's complement number (-8 to 7).

smp_frame marks the word that is half-chip 0 of an uplink radio frame
(76,800 half-chips). The block counts accepted words in a half-chip count
from 0 to 76,799, which a marked word sets to 0. The count is aligned once
the first marked word after a core reset has been accepted. No user starts
until then. Before alignment the count starts at 0 and advances with every
word, so HALF_CHIP reads 1 after the first unmarked word.

Timing. Words must come no faster than one every 15 cycles on average,
because a sample period takes exactly 15 cycles. One word can wait in a
holding register, so a word that comes up to 14 cycles late is absorbed
without loss. A word that arrives while another is still held is dropped,
and the drop counter SMP_DROPS counts it. The holding register is free
again in the cycle that takes its word, so a word that arrives in that
cycle is held.

Frame check. A marked word is expected exactly when the count wraps. If an
aligned count meets a marked word anywhere else, or wraps without a marked
word, the block counts a frame error in FRAME_ERRORS, stops every user and
sets the count to 0 at the marked word (or lets it wrap). Each enabled user
then starts again at its next frame boundary, so a lost word or a core
reset costs at most one frame of search and never a lasting offset.

Finger reports
--------------

A report word is transferred at a rising edge of clk where rpt_valid and
rpt_ready are both 1. rpt_valid and rpt_data come from registers. rpt_ready
drives the report FIFO directly, so the finger manager may change it in any
cycle. Once rpt_valid is 1, it and rpt_data hold until the word is taken.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - report (rank 0 to 5)
     - summary (rank 7)
   * - 31:28
     - user
     - user 0 to 14
     - user 0 to 14
   * - 27:25
     - rank
     - 0 is the strongest path
     - 7
   * - 24:18
     - delay
     - delay in half-chips after the user's timing offset, 0 to 127
     - number of paths reported in this list, 0 to 6
   * - 17:0
     - energy
     - bits 23:6 of the path's profile entry
     - bits 23:6 of the profile mean

At the end of each dwell of an active user the block sends one list: the
user's paths in rank order, then one summary word. A list with no path is a
summary word alone, with a count of 0. The words of one list come in order
and are never interleaved with another list. Lists of different users come
in any order; lists of one user come in dwell order.

A list is dropped whole, summary word included, if the report FIFO
(16 words, behind the output register) cannot take all of it when it is
complete. The decision is taken on the FIFO's fill in the cycle the list
completes, without credit for a word taken in that cycle. The list of a
dwell that ended before its user was disabled is still sent, even if its
scan had not finished. RPT_DROPS counts dropped lists. The search never
waits for the finger manager.

Path detection
--------------

The profile entry of delay d (0 to 127) is the energy of that delay summed
over the dwell, saturated to 24 bits. The mean is the sum of all 128 entries
shifted right by 7. The threshold is (mean x CFAR) shifted right by 4, where
CFAR is the register of that name (a multiple of 1/16). An entry is a path if
it is strictly greater than the threshold, strictly greater than the entries
at d-1 and d-2, and at least equal to the entries at d+1 and d+2. A
neighbour outside 0 to 127 is left out of the compare. This masks the 1-chip
sidelobes and gives exactly one path for a plateau, at its first delay. The
six greatest paths are reported, in descending energy. Of two paths of equal
energy the one at the lower delay ranks first. The threshold is kept at its
full width of 28 bits, so a threshold above 2\ :sup:`24` - 1 admits no
path.

The energy of one symbol is computed as follows. For each antenna the four
64-chip partial correlations of the symbol are summed into a 16-bit complex
sum (I, Q). The energy is I0\ :sup:`2` + Q0\ :sup:`2` + I1\ :sup:`2` +
Q1\ :sup:`2`, shifted right by ESHIFT and saturated to 2\ :sup:`24` - 1.
The profile adds the energies of the symbols of the dwell and saturates at
2\ :sup:`24` - 1.

A partial correlation at delay d of user u correlates the 64 chips of one
code segment with the samples that arrive d half-chips after the user's
timing offset. With C(i) the user's complex code chip i, the partial of
segment k is the sum over c = 0 to 63 of s(h0 + 2c) x conj(C(64k + c)),
where h0 = offset + 128k + d (modulo 76,800). s(h0 + 2c) is the antenna's
complex sample in the word accepted 126 - 2c words before the newest word
of the slot's sample period, and 0 for a word from before rst_n. C(i) is
the uplink long scrambling code of 3GPP TS 25.213, section 4.3.2.2, for
the user's code number: C(i) = c1(i) x (1 + j x (-1)\ :sup:`i` x
c2(2 floor(i/2))). A frame holds 600 segments and
150 symbols of four segments each. A user's search therefore covers the
delays offset + 0 to offset + 127 half-chips.

Register port
-------------

The register port is a four-phase request/acknowledge port on reg_clk. The
master drives reg_addr, reg_we and reg_wdata and raises reg_req. It holds
them until reg_ack rises, and then lowers reg_req. The block lowers reg_ack
after reg_req has fallen. For a read, reg_rdata is valid while reg_ack is 1.
reg_rdata is loaded when reg_ack rises (with 0 for a write) and held until
the next acknowledge.

.. list-table::
   :header-rows: 1

   * - step
     - condition
   * - reg_req rises
     - reg_ack is 0
   * - reg_ack rises
     - within 10 reg_clk cycles of the edge that samples reg_req at 1, or of
       the third rising edge of reg_clk after the later reset rises if that
       is later
   * - reg_req falls
     - any time after reg_ack rises
   * - reg_ack falls
     - within 2 reg_clk cycles of the edge that samples reg_req at 0

Addresses are byte addresses of 32-bit registers. Bits 1:0 of reg_addr are
ignored. A read of an address that is not listed returns 0, and a write
there has no effect. Bits that a register does not list read 0. Reading has no side effect, and writing the same value
twice has the same effect as writing it once.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ID
     - R
     - 0x4250_0100
     - block identifier and revision
   * - 0x0004
     - CTRL
     - RW
     - 0
     - 0: search enable for all users
   * - 0x0008
     - DWELL
     - RW
     - 150
     - 10:0: dwell length in symbols (150 is one frame; 0 acts as 1)
   * - 0x000C
     - CFAR
     - RW
     - 0x40
     - 7:0: threshold multiple of the mean, in 1/16 (0x40 is 4.0)
   * - 0x0010
     - ESHIFT
     - RW
     - 0
     - 3:0: right shift of the symbol energy
   * - 0x0014
     - SMP_DROPS
     - R, any write clears
     - 0
     - 15:0: dropped sample words, saturating
   * - 0x0018
     - RPT_DROPS
     - R, any write clears
     - 0
     - 15:0: dropped report lists, saturating
   * - 0x001C
     - FRAME_ERRORS
     - R, any write clears
     - 0
     - 15:0: frame check errors, saturating
   * - 0x0020
     - PARTIALS
     - R
     - 0
     - 31:0: partial correlations accumulated by both filters, wrapping
   * - 0x0024
     - BIST
     - R
     - 0
     - 11:0: fail bit of each SRAM; 16: done; 17: running, from the start of
       a run until done rises
   * - 0x0028
     - HALF_CHIP
     - R
     - 0
     - 16:0: half-chip count of the newest sample; 31: count aligned
   * - 0x0100 + 16u
     - USER_CTRL(u)
     - RW, bit 1 R
     - 0
     - 0: user enable; 1: user active
   * - 0x0104 + 16u
     - USER_CODE(u)
     - RW
     - 0
     - 23:0: long scrambling code number
   * - 0x0108 + 16u
     - USER_OFFSET(u)
     - RW
     - 0
     - 16:0: timing offset in half-chips, 0 to 76,799

u is the user, 0 to 14. A write of USER_OFFSET whose bits 16:0 are 76,800 or
more is ignored. PARTIALS counts the two partials of a slot 10 clk cycles
after the slot is issued. BIST fail bits 0 to 3 are the antenna 0
accumulator banks 0 to 3, bits 4 to 7 those of antenna 1, and bits 8 to 11
the profile banks 0 to 3.

Starting and stopping a user
----------------------------

A user is processed while its active bit is 1. An enabled user (CTRL bit 0
and USER_CTRL bit 0 both 1) becomes active at its next frame boundary,
where its half-chip phase, (count - offset - 126) modulo 76,800, is 0. The
phase is decided in one place for all units, so a user starts at exactly one
frame boundary even if the enable is written in the cycles around it. Its
first dwell starts there.

A user whose enable is cleared (or whose CTRL bit 0 is cleared) stops in its
next slot, which comes within one sample period while samples flow: its
active bit falls, its dwell is abandoned and no list is sent for it. While
the front end pauses, the active bit stays 1 until that slot. A user stops
only in a slot that sees CTRL bit 0 or its enable at 0. Unlike the user
enable, CTRL bit 0 takes a write of 1 at once, so keep it at 0 until every
active bit reads 0. A user is disabled once USER_CTRL reads enable 0 and
active 0.

USER_CODE and USER_OFFSET can be written only while the user is disabled. A
write to them while the user's enable or active bit is 1 is ignored. Writing
enable 1 is ignored while the active bit is still 1. To change a user's
code or offset, clear its enable, read USER_CTRL until the active bit is 0,
write the new settings and set the enable again. The user then starts a new
dwell at its next frame boundary.

Dwell
-----

A dwell of an active user lasts DWELL symbols. Each user takes the value of
DWELL in the first slot of its dwell, so a write applies from each user's next dwell.
The first symbol of a dwell replaces the profile, and the others add to it.
The next dwell starts immediately after the last symbol.

The peak detector reads the finished profile while the next dwell runs. The
next dwell writes delay 0 of the profile 385 sample periods (5,775 cycles)
after the dwell end. The scans always finish in time. In the worst
alignment of the dwell ends, where every other user is scanned first and
profile updates of other users slow the scans, the last scan reads delay 0
for the second time 4,586 cycles after its dwell end, 1,188 cycles before
the overwrite. The derivation is in the specification, section Scan
deadline.

Throughput
----------

With one sample word every 15 cycles and all 15 users active, both filters
accumulate one partial correlation each in every cycle, and PARTIALS
advances by 2,000 per 1,000 cycles.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
through a two-flop synchronizer on its clock. The resets may be asserted and
released in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it clears
   * - rst_n
     - 60 ns
     - the core: every register of the register map, the half-chip count
       (no longer aligned), every user's active bit and dwell, the sample
       window (to zero samples), the pipelines, the peak detector, the report
       FIFO and the BIST controller. The clk half of the register port
       handshake. SRAM contents are kept but never read before they are
       written again.
   * - reg_rst_n
     - 60 ns
     - the reg_clk half of the register port handshake: reg_ack and
       reg_rdata fall to 0 and the request to the core is withdrawn. The
       held address, write flag and data are not cleared, so an access that
       the core has already started completes with stable values.
   * - tdr_trst_n
     - 40 ns
     - the test data register: test_mode and bist_run fall to 0. A BIST
       run in progress is not stopped.

The minimum lengths cover two periods of reg_clk, the slower functional
clock, so that every synchronizer on both sides of the register port sees
the reset.

What each reset does at the ports:

* While rst_n is 0, smp_valid is ignored and rpt_valid is 0. The first
  word accepted after rst_n rises is one presented at the third rising edge
  of clk after the rise, or later. Words at the first two edges are ignored
  and not counted.
* rpt_valid stays 0 after rst_n rises until a new list is ready.
* reg_ack never rises while rst_n or reg_rst_n is 0. A request is taken at
  the third rising edge of reg_clk after the later of the two resets rises,
  or later.
* An access that has not been acknowledged when rst_n falls is answered
  after the core leaves reset. A write may then be performed twice, which
  has the same effect as once.
* Once reg_ack is 1, it stays 1 until reg_req falls, even through rst_n. The
  core never performs an acknowledged request again.
* reg_rst_n alone lowers reg_ack. An access in flight is either performed
  whole or not at all, never with mixed address or data bits.
* tdr_trst_n clears bist_run and test_mode, which takes the block out of
  test mode. It does not stop BIST, because the controller starts a run on
  the rising edge of bist_run and has no abort. A run in progress runs to
  its end and keeps the SRAMs until done rises, so wait for done before you
  use the SRAMs functionally. Capture, shift and update are taken from the
  third rising edge of tdr_tck after tdr_trst_n rises. A capture at the
  third or fourth edge shows done at 0 even when BIST is done, because the
  two tdr_tck flops that carry done are cleared with the register and fill
  again after the release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - register write during a dwell-end scan (CFAR)
     - the scan uses the CFAR value at the end of its mean pass, old or new;
       the list is consistent with one of them
   * - ESHIFT written while users are active
     - applies to the symbols that end after the write, so the current
       dwell mixes two scales; write it while the search is disabled
   * - DWELL written during a dwell
     - applies from each user's next dwell
   * - enable written around a frame boundary
     - the user starts at exactly one frame boundary, this one or the next
   * - enable cleared and set again within a frame
     - the user stops; the new enable is ignored while the active bit is 1
   * - settings written while the user is enabled or active
     - ignored
   * - profile update and dwell-end scan on one bank
     - the update goes first; the scan waits for a free cycle
   * - report FIFO too full for a list
     - the list is dropped whole and counted
   * - sample word while another is held
     - the new word is dropped and counted
   * - marked word off the count
     - frame error, all users stop and restart at their next frame boundary
   * - counter written in the cycle it would count
     - the write wins; the event is lost
   * - BIST started while the search runs
     - BIST owns the SRAMs until it is done, and the search results of that
       time are wrong. The lists of dwells that start after done rises are
       right. Start BIST with CTRL bit 0 at 0.

Test data register
------------------

The test data register follows IEEE Std 1149.1 (see the thesis on IEEE 1149
test infrastructure, section 2.3.1). The chip's TAP controller decodes its
state and instruction into tdr_sel, tdr_capture, tdr_shift and tdr_update.
The register is 15 bits long, and bit 0 is nearest tdr_tdo.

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
     -
     - BIST done
   * - 14:3
     -
     - BIST fail bits 11:0

At a rising edge of tdr_tck with tdr_sel at 1, tdr_capture loads the shift
stage from the capture column, and tdr_shift shifts it one place towards
tdr_tdo, taking tdr_tdi into bit 14. At a falling edge with tdr_sel and
tdr_update at 1, bits 1:0 of the shift stage load the update stage.
tdr_tdo is bit 0 of the shift stage.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - test_mode
     - scan_en
     - bist_run
     - clocks
   * - functional
     - 0
     - 0
     - 0
     - clk, reg_clk, tdr_tck
   * - scan shift
     - 1
     - 1
     - 0
     - scan_clk, tdr_tck
   * - scan capture
     - 1
     - 0
     - 0
     - scan_clk, tdr_tck
   * - memory BIST
     - 0
     - 0
     - 1
     - clk, reg_clk, tdr_tck

In test mode scan_clk clocks every scanned register, rst_n and reg_rst_n
reach the registers directly, and no SRAM is enabled. Sixteen chains run
from scan_in(n) to scan_out(n). They are stitched at placement, so the RTL
ties scan_out to 0 and only the netlist shifts. They form four shift
groups: group g holds chains 4g to 4g+3. While scan_en is 1, scan_clk edge
k after scan_en rises clocks group k modulo 4 only, so one pattern bit is
shifted into every chain in four scan_clk cycles. scan_en must be 1 for a
multiple of four edges.
Capture clocks all groups at once.

Memory BIST runs March C- on all 12 SRAMs with two data backgrounds
(0x0000_0000 and 0x5555_5555). Set bist_run through the test data register
and read done and fail through it or the BIST register. A run starts when
bist_run rises. It has 10,240 operations of one clk cycle each, plus the
cycles between elements and at the start and end, and done rises 10,256
clk cycles after the synchronized bist_run (10,258 after bist_run rises at
the block). Wait at least 10,260 clk cycles (89.1 us) after the update
that raises bist_run, and check that done is 1 before you read the fail
bits. The fail bits are sticky until the next run starts. Done and the
fail bits hold after bist_run falls.

When you start a run again, ignore done in the first capture after the
update that raises bist_run, or wait the run length before you capture.
Done passes two tdr_tck flops on its way to the capture stage, and in the
shortest TAP path from Update-DR to Capture-DR they can still hold the 1
of the previous run. That capture can then show done at 1 with the fail
bits already cleared by the new run, which reads as a pass.
