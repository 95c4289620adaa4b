R21: release 1.3, ECO 3 on ECO 2 on ECO 1 on release 1.1
=========================================================

Release 1.3 is revision 0x4250_0103: release 1.1 (revision 0x0100) with
ECO 1 (0x0101), ECO 2 (0x0102) and ECO 3 (0x0103). ECO 3 lets rst_n reach
the core only as the data of ``u_core_reset``'s two flops, so that a read
answered after rst_n falls carries its register's value from before the
reset. Run E3 (``e3_eco3.rst``) gives the fault, the tests that fail on
revision 0x0102 and the ECO's first build.

How it ran
----------

One fresh clone of commit 4413d59 with an empty build folder (a link to a
folder under /var/cache), then one command, ``make signoff``, from 05:35:48
to 08:07:31 UTC (2 h 32 min), exit status 0. Routing stages ran on 8
threads. Beside it ran one CI run (about 10 minutes) and, later, document
and record edits; the machine was otherwise idle.

.. list-table::
   :header-rows: 1

   * - stage
     - done at (UTC)
     - minutes
   * - synthesis to detailed placement
     - 05:39
     - 3
   * - clock tree and test-mode repair
     - 05:44
     - 5
   * - global route
     - 05:47
     - 3
   * - detailed route
     - 06:05
     - 18
   * - routed repair (three passes and the SRAM clock rounds)
     - 06:57
     - 53
   * - hold step
     - 07:05
     - 8
   * - fill and GDS of release 1.1
     - 07:08
     - 3
   * - ECO 1 (copy, stage, report, GDS)
     - 07:17
     - 9
   * - ECO 2
     - 07:28
     - 10
   * - ECO 3
     - 07:38
     - 11
   * - ECO 3's reference netlist, reports, views and sign-off
     - 07:56
     - 18
   * - own checks
     - 08:08
     - 12

Databases
---------

The base's final database and netlist equal release 1.1's byte for byte
(SHA-256 80dacfba6859fa74 and 2bbf51e0614b8801, as in R17, R19 and R20).
The hold step again put one dlygate4sd1_1 at u_acc_a0_b0/A_DIN[3]
(-0.001 ns at the slow corner on the extraction). ECO 1's and ECO 2's
final databases equal R20's (c317559867c3263d and 734aeb7d0a091006), and
ECO 3's equals E3's (2679a91826bb02b5), so the figures of E3 stand for
this build.

``flow/eco3.tcl`` made E3's edit (355 s):

::

    eco3: u_test_ctrl/u_core_reset/u_sync/stage1$_DFF_PN0_/D reads net7901 from rst_n; both stages cleared by net7856 from u_test_ctrl/u_core_reset/u_sync/stage1$_DFF_PN0__7857
    eco3: added eco3_block_id sg13g2_nand2b_1 at (644.88, 213.57)
    eco3: 1 cells added, 0 removed, none resized, 3 fill cells removed
    hold_eco: 0 endpoint pins under 0.030 ns of hold, least 0.047 ns
    hold_eco: no change

Sign-off
--------

``signoff run signoff/butare_ps_eco3.toml`` in the patched copy, run by
``make signoff`` (16 minutes at -j 8):

::

    PASS  bench        18 of 18 items passed, 41 s
    PASS  crossings    15 of 15 items passed, 134 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  frozen       6 of 6 items passed, 219 s
    PASS  gatesim      24 of 24 items passed, 310 s
    PASS  slack        84 of 84 items passed, 355 s
    PASS  mutants      2 of 2 items passed, 778 s
    PASS  drc          3 of 3 items passed, 840 s
    PASS  lvs          11 of 11 items passed, 855 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS butare_ps_eco3: 30 passed; not applicable: lock, rebuilt, levels, faults

Every other check passed too (design, size, structure, coverage,
placement, antenna, grid, parasitics, electrical, power, macros, corners,
routing, rtl, exceptions, constrained, clocks, sdc, ir). The record check
compares with the rows that E3's ``--record`` run wrote. ECO size: 1 cell
added, none removed, resized or moved, 75 nets rerouted (5 whose pins
changed and 70 neighbours), against goals of 1, 0, 0, 0 and 90. Slack by
mode at the slow, typical and fast corners:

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
     - +0.229, +0.121, +0.047
   * - capture
     - +0.412, +0.805, +1.028
     - +0.229, +0.121, +0.047

Against R20, shift and capture hold moved from +0.224 and +0.048 ns: the
new endpoint (rst_n into the synchronizer's first flop) and the two clears
now on the tie cell. Coverage 99.17% of lines and 98.44% of branches,
mutants 86.7% and 90.0% (26 of 30 and 18 of 20), power 99.5 mW, static IR
1.01%, clock skew 0.370 ns, port skew 0.157 ns, clock slew 53.5 ps,
utilization 56.35%. The six surviving mutants are the six that
``doc/spec.rst`` explains; survivor 18, at the test-mode input of
``u_port_core_reset``'s bypass, now names the net ``u_core_reset.u_sync.d``,
which rst_n drives since ECO 3.

``signoff run signoff/butare_ps_eco3.toml --release`` then ran on the same
build and copy (08:08 to 08:22 UTC, -j 8): ``SIGNOFF PASS butare_ps_eco3:
30 passed; not applicable: lock, rebuilt, levels, faults``, with the
note that the kit's extra rules were not run in a release of over 10,000
cells. The hand-off excerpts (``r21_handoff.rst``) were read from ``make
signoff``'s own report.

Own checks
----------

``VARIANT=eco3 scripts/own_checks.sh`` in the patched copy: 14 passed,
0 failed. Chains 572 to 580 flops (groups 2,288 / 2,293 / 2,290 /
2,318), hold buffers 1.66% (1,076 cells), clock skew 0.464 ns slow, SRAM
clocks 0.258 to 0.315 ns ahead of the flop mean, and shift IR 0.55 / 0.59,
0.51 / 0.54, 0.62 / 0.67 and 0.94 / 0.96% (VDD / VSS, groups 0 to 3,
estimates at the typical corner), as in R20. Per group, in ns:

.. list-table::
   :header-rows: 1

   * - group
     - shift hold slow / fast
     - SCE hold slow / fast
     - SCE setup slow
   * - 0
     - 0.229 / 0.063
     - 2.312 / 0.838
     - 1.869
   * - 1
     - 0.275 / 0.074
     - 1.324 / 0.484
     - 1.225
   * - 2
     - 0.272 / 0.056
     - 1.735 / 0.643
     - 0.202
   * - 3
     - 0.323 / 0.031
     - 2.347 / 0.822
     - 0.259

The core clear's fall (``scripts/reset_assertion.tcl``): no path from the
port rst_n reaches the read data; setup at the read data gate's enable
3.860 ns slow and 6.790 ns fast, hold there 3.833 and 1.350 ns, hold at
rdata_hold's D pins 3.429 and 1.198 ns. The reset simulation passes all
four runs, ``read`` among them (k = 6 to 11 acknowledged at reg_clk edge 1
or 2 after the fall with 0000005a), and the BIST, test-mode and scan
simulations pass on ECO 3's final netlist.

Not run or not checked
----------------------

- ``make eco1-signoff`` and ``make eco2-signoff`` did not run; with the
  current crossing entries they fail the crossing check (E3 ran it on
  R20's final netlist).
- No testbench run has report or sample traffic when rst_n falls, so the
  two clk edges at which the core still takes words are not exercised
  with real reports (E3).
- The four-state ``core_first`` run judges rpt_valid only from the first
  rst_n after tdr_trst_n, since test_mode is unknown before it.
- The test data register's capture of the fail bits during the core's
  entry into reset is left as the interface describes (README, What is
  open).
