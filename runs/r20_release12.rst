R20: release 1.2, ECO 2 on ECO 1 on release 1.1
==================================================

Release 1.2 is revision 0x4250_0102: release 1.1 (revision 0x0100) with
ECO 1 (0x0101) and ECO 2 (0x0102). ECO 2 mends three faults of revision
0x0101 (``doc/spec.rst``, section ECO 2):

* A bist_run held at 1 through rst_n started a new BIST run after the
  reset, because the bist_run synchronizer and edge register in
  ``mbist.sv`` reset to 0 while bist_run, in the tdr_tck domain, keeps its
  value.
* rst_n's asynchronous assertion cleared ``u_port_core_reset`` at once,
  and its output reached ``request``, reg_ack and the read data's clock
  gate between reg_clk edges through the take and answer terms of
  ``reg_port.sv``.
* The shift constraints held every SCE pin at 1, the clock gates'
  included, so no check ended at a clock gate's SCE pin, where the stagger
  phase arrives, in any mode.

How it ran
----------

One fresh clone with an empty build folder (a link to a folder under
/var/cache), 8 routing threads:

.. list-table::
   :header-rows: 1

   * - step
     - commit
     - time (UTC)
   * - ``make views eco1``: release 1.1 to GDS, its reports and views,
       ECO 1
     - cb04874
     - 00:50 to 02:37 (1 h 47 min)
   * - ``make eco2``: ECO 2's copy and stage
     - c803d82
     - 02:42 to 02:52 (10 min)
   * - ``make signoff``: ECO 2's reference netlist, reports, views,
       sign-off and own checks
     - c803d82
     - 02:54 to 03:25 (31 min)
   * - ``signoff run --record``, beside the own checks
     - c803d82
     - 03:19 to 03:40
   * - ``signoff run --release``
     - 163dc83
     - about 20 min

The clone was fast-forwarded from cb04874 to c803d82 between the first two
steps. No input of a base or ECO 1 stage differs between the two commits,
so make reran none of them (their hash stamps were unchanged). Beside the
first step ran a few short checks (synthesis and floorplan of trial
variants, a crossing and an equivalence check on a placed netlist, one CI
run of 13 minutes and one netlist simulation run of 4 minutes), so its
stage times are those of a lightly loaded machine: synthesis to placement
3 min, clock tree 5, global route 4, detailed route 20, routed repair
52 (passes 18, 12 and 19 min), hold step 8, fill and GDS 3, ECO 1 6. The
largest process took 5.4 GB.

Release 1.1 and ECO 1
---------------------

The base's final database and netlist equal release 1.1's byte for byte
(SHA-256 80dacfba6859fa74 and 2bbf51e0614b8801, as in R17 and R19), and
the flow's timing report gives R19's slack in every mode and corner, so
every figure of release 1.1 stands. The hold step again put one
dlygate4sd1_1 at u_acc_a0_b0/A_DIN[3] (-0.001 ns at the slow corner on
the extraction).

``make eco1`` ran ``flow/eco1.tcl`` for the first time at 8 threads
(run E1 used 4). It made the same edit as E1: 8 cells added at the same
places, 1 removed, 23 nets whose pins changed, 368 s.

ECO 2
-----

``flow/eco2.tcl`` (``eco2:`` lines of its log):

::

    eco2: start gate _53966_: A on run_seen, B_N on run_sync
    eco2: u_mbist/u_run_sync/stage1$_DFF_PN0_/D reads eco2_run_invert_net = ~bist_run; start gate A on u_mbist/run_sync, B_N on u_mbist/run_seen
    eco2: u_test_ctrl/u_port_core_reset/u_sync/stage1$_DFF_PN0_/D reads net7901 from rst_n; both stages cleared by net7857 from u_test_ctrl/u_port_core_reset/u_sync/stage1$_DFF_PN0__7858
    eco2: removed eco1_block_id at (639.12, 342.09); wire12836/A reads access_rdata[0] again
    eco2: u_reg_port/rdata_hold[1]$_DFF_P_/D reads eco2_block_id_net = access_rdata[1] | ~_17894_
    eco2: added eco2_run_invert sg13g2_inv_1 at (941.04, 281.61)
    eco2: added eco2_block_id sg13g2_nand2b_1 at (632.88, 66.15)
    eco2: 2 cells added, 1 removed, none resized, 5 fill cells removed
    eco2: 10 nets to reroute: _17894_ access_rdata[0] access_rdata[1] bist_run eco2_block_id_net eco2_run_invert_net net7857 net7901 u_mbist/run_seen u_mbist/run_sync
    eco2: 0 antenna repair rounds, no antenna violation
    eco2: 325 s

Run on release 1.1's final database, which has no ECO 1 gate, the script
stops and writes nothing (``Error: eco2.tcl, 231 eco2: no
sg13g2_nand2b_1 eco1_block_id``, exit 1), after finding the start gate
and the synchronizer as above.

The inverter sits beside the bist_run synchronizer (``e2_eco2_run.png``)
and the ID gate beside rdata_hold[1] at the register port
(``e2_eco2_id.png``), each in the sites of two or three removed fill
cells; the new cells are black in the pictures.

The hold step's scripts then tabled every endpoint on the edited
database's extraction with ECO 2's constraints, run in the patched copy:

::

    hold_scan: capture fast, 39884 endpoint pins, 21643 timed, least hold 0.048 ns, least setup 1.028 ns
    hold_scan: func fast, 39884 endpoint pins, 22827 timed, least hold 0.054 ns, least setup 1.028 ns
    hold_scan: func slow, 39884 endpoint pins, 22827 timed, least hold 0.206 ns, least setup 0.137 ns
    hold_scan: shift fast, 39884 endpoint pins, 21645 timed, least hold 0.048 ns, least setup 1.028 ns
    hold_scan: shift slow, 39884 endpoint pins, 21645 timed, least hold 0.224 ns, least setup 0.412 ns
    hold_eco: 0 endpoint pins under 0.030 ns of hold, least 0.048 ns
    hold_eco: no change

The new endpoint rst_n to the synchronizer's D pin is timed in capture
and shift and needed no delay cell. The hold tables cover register and
SRAM pins, not the clock gates' SCE pins; those are judged by sign-off's
slack check and the own shift check below.

Tests that fail before the mend
-------------------------------

Each fault has a test that fails on revision 0x0101 (or on release 1.1's
database and constraints) and passes on 0x0102.

.. list-table::
   :header-rows: 1

   * - fault
     - test
     - before
     - after
   * - bist_run held through rst_n
     - testbench run ``bist``: rst_n alone 3,000 clk cycles into a run,
       BIST read from the first access after the release for 400 clk
       cycles, then bist_run 0 and 1 and the run to done
     - ``BENCH FAIL bist: BIST register 00020000 16 clk cycles after
       rst_n rose with bist_run held at 1, expected 0``
     - bench 18 of 18 items passed, gatesim 24 of 24 (sign-off of R20)
   * - rst_n's assertion into reg_clk
     - crossing check with the narrowed reset entry
     - release 1.1's final netlist: ``FAIL crossings 13 of 16 items
       passed``, ``rst_n (asynchronous) to
       u_test_ctrl.u_port_core_reset.u_sync.stage1 (reg_clk)`` unlisted
       in func and bist
     - ECO 2's final netlist: ``PASS crossings 16 of 16 items passed``
       (sign-off of R20)
   * - clock gates' SCE untimed
     - ``scripts/shift_hold.tcl`` at the fast corner on release 1.1's
       database
     - with release 1.1's constraints: ``FAIL fast group 0: 21 of 21
       clock gate SCE pins have no timed setup or hold`` (and 24, 61 and
       68 in groups 1 to 3)
     - with ECO 2's constraints: closed in every group (below)

The bench's register port monitor now allows reg_ack to rise at the first
or second reg_clk edge after rst_n falls and fails at the third or later,
which a forced rise in a scratch copy of the bench showed ("reg_ack rose
while rst_n is 0, 3 reg_clk edges after rst_n fell"). The regreset sweep
checks which side of the reset each access was performed on.

Clock gates' SCE pins
---------------------

The SCE check is a clock gating check in the timer: the stagger phase from
``u_test_ctrl/stagger`` (on the core root) sets hold, and scan_en from its
port, with the tester's 8 ns input delay, sets setup. On release 1.1's
database, with ECO 2's constraints (``scripts/shift_hold.tcl`` run in the
patched copy), least slack per group in ns:

.. list-table::
   :header-rows: 1

   * - group
     - gates
     - hold slow
     - hold fast
     - setup slow
     - setup fast
   * - 0
     - 21
     - 2.312
     - 0.838
     - 1.869
     - 8.012
   * - 1
     - 24
     - 1.324
     - 0.484
     - 1.219
     - 7.812
   * - 2
     - 61
     - 1.735
     - 0.643
     - 0.201
     - 7.522
   * - 3
     - 68
     - 2.347
     - 0.822
     - 0.259
     - 7.622

So release 1.1 meets setup and hold at every SCE pin, but its sign-off
did not check them. The least setup is group 2's
u_reg_file/g_user[1].u_code_gate, whose SCE net from scan_en runs through
a chain of seven one-drive fanout buffers after the group's decode gate
(6 ns of 22.2). Sign-off's shift setup WNS moves from +0.412 ns (register
paths only) to +0.167 ns at this pin; the own check reads it 0.034 ns
higher because it reads the constraints before the parasitics (see the
README, What is open). The least hold, 0.484 ns fast at group 1's
u_filter_a1/u_stage3_gate, runs from stagger[1] through one nor3 and one
buffer.

On ECO 2's database the own check gives the same figures but group 1's
slow setup, 1.224 ns (``build/own_checks/eco2/shift_hold_*.log``), and
sign-off's slack check, which now includes these pins, passes in shift
with +0.167 ns of setup at the slow corner.

Sign-off
--------

``make signoff`` ran ``signoff run signoff/butare_ps_eco2.toml`` in the
patched copy (20 minutes at -j 8):

::

    PASS  bench        18 of 18 items passed, 44 s
    PASS  crossings    16 of 16 items passed, 148 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  frozen       7 of 7 items passed, 225 s
    PASS  slack        84 of 84 items passed, 288 s
    PASS  gatesim      24 of 24 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 779 s
    PASS  lvs          11 of 11 items passed, 807 s
    PASS  drc          3 of 3 items passed, 835 s
    PASS  goals        6 of 6 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for butare_ps_eco2: run once with --record, and commit it
    SIGNOFF FAIL butare_ps_eco2 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every other check passed too (design, size, structure, placement,
antenna, coverage, grid, parasitics, electrical, corners, macros, power,
exceptions, constrained, clocks, sdc, routing, rtl, ir). The frozen
check's figures: 2 cells added, 1 removed (eco1_block_id, listed under
except), none resized or moved, 83 nets rerouted, of which 10 changed
pins and 73 are neighbours that the detailed router rewired. The goal on
nets rerouted (at most 90) was added to the configuration after this run.
Slack by mode at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - mode
     - setup (ns)
     - hold (ns)
   * - func
     - +0.137, +0.813, +1.028
     - +0.206, +0.121, +0.054
   * - bist
     - +0.137, +0.754, +0.993
     - +0.206, +0.121, +0.054
   * - shift
     - +0.167, +0.805, +1.028
     - +0.224, +0.121, +0.048
   * - capture
     - +0.412, +0.805, +1.028
     - +0.224, +0.121, +0.048

Coverage 99.17% of lines and 98.44% of branches, mutants 86.7% and 90.0%
(26 of 30 and 18 of 20), power 99.5 mW, static IR 1.01%, clock skew
0.370 ns, port skew 0.158 ns, clock slew 53.5 ps, utilization 56.35%.

``signoff run --record`` on the same build, beside the own checks, wrote
the rows of ``butare_ps_eco2`` into ``runs/signoff.csv`` (03:19 to 03:40
at -j 6): ``SIGNOFF PASS butare_ps_eco2: 29 passed; not applicable: lock,
rebuilt, levels, faults, record``. The six surviving mutants are the six
that ``doc/spec.rst`` explains.

After the rows were committed, the copy was made again at commit 163dc83,
which changes only document text in ``eco/eco2.patch`` (the copy's RTL,
constraints, testbench, model and flow files equal c803d82's), and
``signoff run signoff/butare_ps_eco2.toml --release`` ran on the same
build (about 20 minutes at -j 8):

::

    PASS  frozen       7 of 7 items passed, 189 s
    PASS  slack        84 of 84 items passed, 306 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS butare_ps_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults

Its report is the one that ``runs/r20_handoff.rst`` excerpts. Commit
43739e9 then changed ECO 2's integration guide text only (the release's
views and sign-off status); no sign-off ran on it.

Own checks
----------

``VARIANT=eco2 scripts/own_checks.sh`` in the patched copy: 12 passed,
0 failed. Chains 572 to 580 flops (groups 2,288 / 2,293 / 2,290 /
2,318), utilization checks all ok, hold buffers 1.66% (1,076 cells),
clock skew 0.464 ns slow and 0.230 ns fast, SRAM clocks 0.258 to 0.315 ns
ahead of the flop mean, shift hold and SCE timing as above, shift IR
0.55 / 0.59, 0.51 / 0.54, 0.62 / 0.67 and 0.94 / 0.96% (VDD / VSS, groups
0 to 3, estimates at the typical corner), and the BIST, reset, test-mode
and scan netlist simulations pass on ECO 2's final netlist.

Not run or not checked
----------------------

- R20 is not one uninterrupted ``make signoff``: it is three make
  invocations in one clone, the first at cb04874. No input of a stage that
  the first built changed, and make reran none of them.
- The bench shows neither revision 0x0101's "acknowledged and performed
  again" case nor its stale read data, because a zero-delay simulation
  cannot split the decision that rst_n's assertion raced. The crossing
  check stands for that fault.
- The glitch of the clk half's read data gate enable at rst_n's assertion
  (README, What is open) is reasoned from the RTL and not simulated.
- The hold step's tables do not include the clock gates' SCE pins, which
  sign-off's slack check and the own shift check judge instead.
- The own shift check reads the constraints before the parasitics, so its
  scan input and scan_en figures differ from sign-off's by up to 0.034 ns
  (README, What is open).
