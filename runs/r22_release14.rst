R22: release 1.4, ECO 4 on ECOs 1 to 3 on release 1.1
=====================================================

Release 1.4 is revision 0x4250_0104: release 1.1 (revision 0x0100) with
ECO 1 (0x0101), ECO 2 (0x0102), ECO 3 (0x0103) and ECO 4 (0x0104). ECO 4
holds the fail bits on tdr_tck and lets the test data register capture
them only together with done, so that a capture never pairs done from
before a reset or a new run with fail bits from after it. Run E4
(``e4_eco4.rst``) gives the fault, the tests that fail on revision 0x0103
and the ECO's first build.

How it ran
----------

One fresh clone of commit 96d819c with an empty build folder (a link to a
folder under /var/cache), then one command, ``make signoff``, from 13:07:33
to 15:54:46 UTC (2 h 47 min), exit status 0. Routing stages ran on 8
threads. Beside it ran one CI run (about 10 minutes) and document and
record edits; the machine was otherwise idle.

.. list-table::
   :header-rows: 1

   * - stage
     - done at (UTC)
     - minutes
   * - synthesis to detailed placement
     - 13:10
     - 3
   * - clock tree and test-mode repair
     - 13:15
     - 5
   * - global route
     - 13:18
     - 3
   * - detailed route
     - 13:36
     - 18
   * - routed repair (three passes and the SRAM clock rounds)
     - 14:27
     - 51
   * - hold step
     - 14:34
     - 8
   * - fill and GDS of release 1.1
     - 14:37
     - 3
   * - ECO 1 (copy, stage, report, GDS)
     - 14:47
     - 9
   * - ECO 2
     - 14:58
     - 11
   * - ECO 3
     - 15:07
     - 10
   * - ECO 4 (script 12 minutes, hold step, report, GDS)
     - 15:24
     - 16
   * - ECO 4's reference netlist, reports, views and sign-off
     - 15:40
     - 16
   * - own checks
     - 15:55
     - 15

Databases
---------

The base's final database and netlist equal release 1.1's byte for byte
(SHA-256 80dacfba6859fa74 and 2bbf51e0614b8801, as in R17 and R19 to
R21). ECO 1's, ECO 2's and ECO 3's final databases equal R21's
(c317559867c3263d, 734aeb7d0a091006 and 2679a91826bb02b5), and ECO 4's
equals E4's (47d74b3ef55cc9f2), so the figures of E4 stand for this build.

``flow/eco4.tcl`` made E4's edit:

::

    eco4: 52 cells added, 2 removed, none resized, 305 fill cells removed
    eco4: 1 antenna repair rounds, no antenna violation
    eco4: 0 routing violations, 4 antenna diodes added
    hold_eco: 0 endpoint pins under 0.030 ns of hold, least 0.048 ns
    hold_eco: no change

Sign-off
--------

``signoff run signoff/butare_ps_eco4.toml`` in the patched copy, run by
``make signoff`` (15 minutes at -j 8):

::

    PASS  bench        18 of 18 items passed, 62 s
    PASS  equiv        6 of 6 items passed, 118 s
    PASS  crossings    15 of 15 items passed, 128 s
    PASS  frozen       7 of 7 items passed, 187 s
    PASS  slack        84 of 84 items passed, 291 s
    PASS  gatesim      24 of 24 items passed, 389 s
    PASS  lvs          11 of 11 items passed, 750 s
    PASS  mutants      2 of 2 items passed, 789 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS butare_ps_eco4: 30 passed; not applicable: lock, rebuilt, levels, faults

Every other check passed too (design, size, structure, coverage,
placement, antenna, grid, parasitics, electrical, power, macros, corners,
routing, rtl, exceptions, constrained, clocks, sdc, ir). The record check
compares with the rows that E4's ``--record`` run wrote. ECO size: 52
cells added, 2 removed, none resized or moved, 179 nets rerouted (72
whose pins changed and 107 neighbours), against goals of 60, 2, 0, 0 and
200. Slack by mode at the slow, typical and fast corners:

.. list-table::
   :header-rows: 1

   * - mode
     - setup (ns)
     - hold (ns)
   * - func
     - +0.137, +0.811, +1.026
     - +0.206, +0.121, +0.054
   * - bist
     - +0.137, +0.753, +0.992
     - +0.206, +0.121, +0.054
   * - shift
     - +0.210, +0.803, +1.026
     - +0.224, +0.121, +0.048
   * - capture
     - +0.409, +0.803, +1.026
     - +0.224, +0.121, +0.048

Coverage 99.73% of lines and 99.23% of branches, mutants 86.7% and
90.0% (26 of 30 and 18 of 20, the six survivors that ``doc/spec.rst``
explains), power 99.5 mW, static IR 1.01%, clock skew 0.370 ns, port skew
0.157 ns, clock slew 78.3 ps (at ``u_tdr/fail_held[3]``, on ECO 4's
inverted tdr_tck), utilization 56.38%.

``signoff run signoff/butare_ps_eco4.toml --release`` then ran on the same
build and copy (15:41 to 15:54 UTC, -j 8, beside the own checks):
``SIGNOFF PASS butare_ps_eco4: 30 passed; not applicable: lock, rebuilt,
levels, faults``. The hand-off excerpts (``r22_handoff.rst``) were read
from ``make signoff``'s own report.

Own checks
----------

``VARIANT=eco4 scripts/own_checks.sh`` in the patched copy: 14 passed,
0 failed. Chains 572 to 580 flops (groups 2,288 / 2,293 / 2,290 /
2,318), hold buffers 1.66% (1,076 cells), clock skew 0.464 ns slow, SRAM
clocks 0.258 to 0.315 ns ahead of the flop mean, and shift IR 0.55 / 0.59,
0.51 / 0.54, 0.62 / 0.67 and 0.94 / 0.96% (VDD / VSS, groups 0 to 3,
estimates at the typical corner). Per group, in ns:

.. list-table::
   :header-rows: 1

   * - group
     - shift hold slow / fast
     - SCE hold slow / fast
     - SCE setup slow
   * - 0
     - 0.224 / 0.056
     - 2.311 / 0.838
     - 1.868
   * - 1
     - 0.275 / 0.074
     - 1.324 / 0.484
     - 1.225
   * - 2
     - 0.272 / 0.056
     - 1.734 / 0.644
     - 0.244
   * - 3
     - 0.323 / 0.031
     - 2.347 / 0.822
     - 0.246

The core clear's fall (``scripts/reset_assertion.tcl``): setup at the
read data gate's enable 3.859 ns slow and 6.790 ns fast, hold there 3.834
and 1.350 ns, hold at rdata_hold's D pins 3.429 and 1.198 ns. The BIST
simulation passes all eight runs on ECO 4's final netlist, the four new
ones among them (``reset_capture_0`` to ``_2``: no capture across rst_n
mixes done and fail bits; ``run_start``), and the reset, test-mode and
scan simulations pass.

Not run or not checked
----------------------

- ``make eco1-signoff`` to ``make eco3-signoff`` did not run; with the
  current crossing entries they fail the crossing check (E4 ran it on
  R21's final netlist).
- No testbench run has report or sample traffic when rst_n falls, so the
  two clk edges at which the core still takes words are not exercised
  with real reports (E3).
- The four-state ``core_first`` run judges rpt_valid only from the first
  rst_n after tdr_trst_n, since test_mode is unknown before it.
- The testbench sets all 12 fail bits at once (through test mode); single
  bits are covered by the netlist simulation only.
