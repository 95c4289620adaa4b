E3: ECO 3 on release 1.2's database
====================================

Revision 0x4250_0102 (release 1.2) cleared the core at once when rst_n
fell, between clk edges. Since ECO 2 the reg_clk half of the register port
answers an acknowledge that it has seen for up to two reg_clk edges after
rst_n falls, and forwards ``rdata_hold``, a register with no reset. Its
clock gate's enable, request_sync & ~acknowledge, and its data, the
register file, both came from registers that rst_n cleared asynchronously:

* When the clear met a clk edge after the core had performed a read, the
  gate's latch could pass the enable's glitch or an unknown level, and
  ``rdata_hold`` reloaded from CFAR while CFAR cleared. The acknowledge had
  already left for reg_clk, so reg_ack rose at the first or second reg_clk
  edge after rst_n fell with a spoiled word.
* When the clear reached CFAR just before the edge of the access and the
  acknowledge just after it, ``rdata_hold`` took a mix of old and cleared
  bits and the acknowledge gave a short pulse that reg_clk could catch.

The mend lets rst_n reach the core only as the data of ``u_core_reset``'s
two flops, as ``u_port_core_reset`` takes it since ECO 2, so the whole core
is cleared just after a clk edge. A read performed at an edge then carries
the word from before the reset, and ``rdata_hold`` is not loaded again
until the core leaves reset, after the reg_clk half has stopped answering.
The whole-core change, rather than one for the register port alone, follows
from the read data: it comes from the register file and from status of
the window, the code unit and BIST, all cleared by rst_n.

How it ran
----------

E3 ran ``make eco3`` and then ``make eco3-signoff`` in the build folder of
R20, from a clone at the path of R20's clone. The hash stamps of every
base, ECO 1 and ECO 2 stage were unchanged, so make ran only ECO 3's copy,
reference synthesis, stage, views, sign-off and own checks. The ECO's
script, constraints and Makefile were those of commit 54662a5. The patched
copy of the sign-off run carried the patch of 4413d59 up to document text
(the four-state bench and ``scripts/reset_assertion.tcl`` as committed).
Run R21 then built the same from a clean checkout
(``r21_release13.rst``).

``flow/eco3.tcl`` (``eco3:`` lines of its log, 381 s at 8 threads):

::

    eco3: u_test_ctrl/u_core_reset/u_sync/stage1$_DFF_PN0_/D reads net7901 from rst_n; both stages cleared by net7856 from u_test_ctrl/u_core_reset/u_sync/stage1$_DFF_PN0__7857
    eco3: wire12836/A reads eco3_block_id_net = access_rdata[0] | ~_17894_
    eco3: added eco3_block_id sg13g2_nand2b_1 at (644.88, 213.57)
    eco3: 1 cells added, 0 removed, none resized, 3 fill cells removed
    eco3: 5 nets to reroute: _17894_ access_rdata[0] eco3_block_id_net net7856 net7901
    eco3: 0 antenna repair rounds, no antenna violation

The ID gate stands beside the buffer in front of rdata_hold[0]
(``e3_eco3_id.png``, the new cell in black). The hold step's tables on the
edited database, run with ECO 3's constraints in the patched copy:

::

    hold_scan: capture fast, 39884 endpoint pins, 21642 timed, least hold 0.047 ns, least setup 1.028 ns
    hold_scan: func fast, 39884 endpoint pins, 22826 timed, least hold 0.054 ns, least setup 1.028 ns
    hold_scan: func slow, 39884 endpoint pins, 22826 timed, least hold 0.206 ns, least setup 0.137 ns
    hold_scan: shift slow, 39884 endpoint pins, 21644 timed, least hold 0.229 ns, least setup 0.412 ns
    hold_eco: 0 endpoint pins under 0.030 ns of hold, least 0.047 ns
    hold_eco: no change

Tests that fail before the mend
-------------------------------

.. list-table::
   :header-rows: 1

   * - test
     - revision 0x0102
     - revision 0x0103
   * - ``scripts/netlist_sim.py reset NETLIST --only read``: the core's
       clear is forced unknown for 0.3 ns at each fall, and rst_n falls
       0.3 ns before clk edge k of a CFAR read (k = 1 to 14)
     - R20's final netlist and its reference synthesis, the same lines:
       ``FAIL k 6: read 000000XX at reg_clk edge 2 after the fall,
       expected 0000005a``, k = 6 to 9 at edge 2 and 10 to 11 at edge 1,
       ``FAIL (12 errors)``
     - reference synthesis and E3's final netlist: ``pass read``, k = 6
       to 11 return 0000005a at reg_clk edge 1 or 2, k = 1 to 5 0x40
       after the reset, k = 12 to 14 0000005a before the fall
   * - ``scripts/reset_assertion.tcl``, slow corner
     - R20's database: ``FAIL 10 paths from the port rst_n reach the read
       data through clear pins``
     - E3: gate enable setup 3.860 ns, hold 3.833 ns, rdata_hold D hold
       3.429 ns (fast: 6.790, 1.350, 1.198 ns)
   * - crossing check with ECO 3's entries
     - R20's final netlist: ``FAIL crossings 12 of 15 items passed``,
       ``rst_n (asynchronous) to u_test_ctrl.u_core_reset.u_sync.stage1
       (clk)`` unlisted in func and bist
     - E3: ``PASS crossings 15 of 15 items passed``

With rst_n leading the clk edge by 0.1 ns, the first try, R20's netlists
passed the read run. The clear then reaches the flops at the edge and the
cell models turn them unknown only after their 0.1 ns Q delay, when the
gate's latch is already closed, so the lead is 0.3 ns. The run needs a
netlist: Yosys writes the elaborated RTL's flops so that an unknown reset
takes the data, and the run passes on the elaborated RTL of either
revision.

The ``core_first`` run of the same bench failed on revision 0x0103 at
first (``FAIL rpt_valid is x``, 1,102 errors). Its first rst_n comes
before tdr_trst_n, while test_mode, and with it the root mux of clk, is
unknown, so the sampled reset cannot act in a four-state model. In the
block, test_mode is 0 or 1: with 1 the bypass clears the core at once,
with 0 the synchronizer does on clk. The interface now asks for
tdr_trst_n before or with rst_n at power-up, and the run judges rpt_valid
from the first rst_n after tdr_trst_n.

The testbench's report monitor now allows rpt_valid and a taken word at
the first two clk edges after rst_n falls and fails from the third. A
scratch copy of the RTL in which rpt_valid rises as the core enters reset
failed 7 of 18 bench runs (``rpt_valid is 1 at clk edge 3 after rst_n
fell``). No run has report traffic when rst_n falls, so a copy that keeps
rpt_valid one edge longer passed all 18: the new allowance and its limit
are not exercised with real reports.

Sign-off
--------

``make eco3-signoff``: 29 checks passed and the record check failed for
want of ``butare_ps_eco3`` rows in ``runs/signoff.csv``. ``signoff run
--record`` then gave SIGNOFF PASS with 29 checks and wrote the rows, which
commit 4413d59 holds. The project's own checks passed 14 of 14, the two
``reset_assertion`` checks among them. Slack equals R20's apart from hold
in shift and capture, where the new endpoint and the tie-off of the two
clears moved the least figures: capture fast 0.047 ns (R20 0.048), shift
slow 0.229 ns (0.224). ECO size 1 added, 0 removed, 0 resized, 0 moved,
75 nets rerouted (5 whose pins changed and 70 neighbours; the goal's bound
of 90 was set before the run).
