# Butare-PS

Butare-PS is the uplink path searcher of a WCDMA NodeB channel card. It
correlates the 4-bit samples of two antennas with the long scrambling codes
of 15 users in two 64-chip matched filters, accumulates a 128-delay profile
for each user over a dwell of 1 to 8 frames, and sends up to six multipath
peaks per user and dwell to the finger manager. It is one flat block,
`butare_ps`, in IHP SG13G2 at 115.2 MHz, with 12 SRAMs, full scan in four
staggered shift groups, March C- memory BIST and a test data register that
the chip's TAP loads.

![Routed layout](runs/routed.png)

The picture is the GDS of release 1.4, run R22 (`flow/gds_picture.py`, see `runs/`). The SRAMs
stand in four rows of three on the north, south and east edges, the window,
code unit and filters fill the west strip, and the peak detector sits by
the east report pins.

## Status

**Release 1.4 is revision 0x4250_0104: release 1.1 with ECOs 1 to 4. Run
R22 built it with one `make signoff` from an empty build folder in a fresh
clone of commit 96d819c: release 1.1 to GDS, the four ECOs, ECO 4's
views, sign-off of ECO 4 (`signoff/butare_ps_eco4.toml`) with SIGNOFF
PASS, 30 checks passed, and the project's own checks, 14 of 14
passed** (`runs/r22_release14.rst`, excerpts in `runs/r22_handoff.rst`).
`signoff run --release` on the same build also gives **SIGNOFF PASS with
30 checks**. The record check compares with rows that run E4's
`--record` wrote before R22 started. Later commits change only the README
and the run records, which no stage reads.

Release 1.1 (commit 4392972, run R19, revision 0x0100), ECO 1 (revision
0x0101, run E1), release 1.2 (ECO 2, revision 0x0102, run R20) and release
1.3 (ECO 3, revision 0x0103, run R21) each signed off in their own
configuration. R22 rebuilt release 1.1's final database byte for byte, and
ECOs 1 to 3 made the same edits through make as in R21. ECO 4 mends one
fault of revision 0x0103 (`doc/spec.rst`, section ECO 4; run E4,
`runs/e4_eco4.rst`):

- rst_n, or the start of a new run, clears BIST done and the fail bits on
  clk, between tdr_tck edges. The test data register captured the fail
  bits as they were on clk and done from two tdr_tck flops, so a capture
  in the first two tdr_tck cycles after the core entered reset or a run
  started could show done at 1 with the fail bits cleared, and a failing
  SRAM read as a pass. The register now samples the fail bits on the
  falling edge of tdr_tck, keeps the sample taken between two samples of
  done at 1, and captures it only together with done. The new runs
  `reset_capture_0` to `reset_capture_2` and `run_start` of the netlist
  BIST simulation and the testbench's `bist` run fail on release 1.3 and
  pass on release 1.4, and the crossing check with the current entries
  fails on release 1.3's netlist.

The change shows at the ports (`doc/interface.rst`, Memory BIST and Test
data register): a capture shows done at 1 with the fail bits of the
finished run or done at 0 with none, done reaches the capture one
tdr_tck edge later than before, and the fail bits read 0 while done reads
0. A capture right after the update that starts a run can still show the
previous run's result, done and fail bits together.

The hold step (`flow/hold_scan.tcl`, `flow/hold_eco.tcl`) reads hold at
every endpoint from the extraction in each mode and corner and puts a
delay cell in front of any pin under 0.03 ns. In release 1.1 it mended
u_acc_a0_b0's write-data pin A_DIN[3]; after the edits of ECOs 2 to 4
it found no pin under 0.03 ns.

RTL freeze: the RTL was frozen at commit 89f71cf. The accumulator pipeline
of each antenna and the BIST row stages were added after freeze for R2's
setup misses, with an independent review (`doc/design_review.rst`). Since
release 1.1 the RTL changes only as ECO patches in `eco/`.

Figures name the run in `runs/` that gave them. Release 1.1's figures
come from run R19 and release 1.4's from run R22; "same" means equal to
release 1.1's figure.

| target | limit | release 1.1 (R19) | release 1.4 (R22) |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,278 logic cells and 9,212 registers in the flow's synthesis | 37,265 logic cells and 9,225 registers in the synthesis of revision 0x0104; ECO 1 added 8 cells and removed 1, ECO 2 added 2 and removed 1, ECO 3 added 1, ECO 4 added 52 and removed 2 |
| FILTER_CHIPS | 32 to 64 | 64 (S1) | same |
| throughput | 2,000 partials per 1,000 cycles | 2,000 (bench workload) | same |
| starting utilization | 52% | 52.32% at the floorplan; 53.19% placed, 56.35% routed (sign-off's count) | same placement; 56.38% routed |
| die | 1.6:1, at most 4,860,000 um2 | 2,774.88 x 1,751.40 um, 4,859,925 um2 | same |
| setup, every mode, slow corner | 0 ns | func and bist +0.137 ns, shift and capture +0.412 ns (clock gates' SCE not timed) | func and bist +0.137 ns, shift +0.210 ns (a clock gate's SCE), capture +0.409 ns |
| hold, every mode and corner | 0 ns | func and bist +0.206 ns (slow), +0.121 ns (typical), +0.054 ns (fast); shift and capture +0.224, +0.121, +0.048 ns | func and bist same; shift and capture +0.224, +0.121, +0.048 ns |
| flow's slack against sign-off's | within 25 ps | equal in every mode at the slow and fast corners | equal in every mode at the slow and fast corners |
| shift hold per group, Q to SI | 0.03 ns margin | slow 0.224 / 0.275 / 0.272 / 0.323, fast 0.056 / 0.074 / 0.056 / 0.031 ns (own check; sign-off reads 0.048 ns at group 3's worst pin, see What is open) | slow 0.224 / 0.275 / 0.272 / 0.323, fast 0.056 / 0.074 / 0.056 / 0.031 ns (own check; sign-off 0.048 ns at group 3's worst pin) |
| clock gate SCE setup and hold in shift, per group | 0.03 ns margin | not timed by its sign-off | hold slow 2.311 / 1.324 / 1.734 / 2.347, fast 0.838 / 0.484 / 0.644 / 0.822 ns; setup slow 1.868 / 1.225 / 0.244 / 0.246 ns (own check; sign-off 0.210 ns at group 2's worst pin) |
| clock insertion, slow | 3.0 ns | 2.238 to 2.702 ns (fast 0.983 to 1.213) | same |
| clock skew, every clk pin | 0.6 ns | 0.464 ns slow, 0.230 ns fast (sign-off's clock_skew 0.370 ns); the flops alone spread 0.389 ns slow, against the plan's 0.25 ns (R8: 0.676 ns, a miss) | same |
| SRAM clock ahead of the flop mean, slow | 0.25 to 0.35 ns (plan) | 0.258 to 0.315 ns (R15: 0.182 ns at the least, a miss) | same |
| slew, load, fanout | Liberty's limits | 0 pins over; clock pin slew 53.5 ps at the typical corner (limit 150) | 0 pins over; clock pin slew 78.3 ps at the typical corner, at a fail_held register of ECO 4 |
| antenna ratio | kit's rules | clean | clean |
| static IR per rail, workload | 1.6% | VDD 0.95%, VSS 1.01% (workload power 99.5 mW, typical corner) | same |
| shift IR per group at 1.25 x, 50% toggle | 2% | VDD / VSS 0.55 / 0.59, 0.51 / 0.54, 0.62 / 0.67, 0.94 / 0.96% (estimate: typical corner) | same |
| hold buffers | under 8% of cell area | 1.66% (1,076 cells, the hold step's one among them) | same |
| scan chains | 16, within 5% | 572 to 580 flops, groups of 2,288 / 2,293 / 2,290 / 2,318 | same |
| DRC, LVS | clean | clean (main deck), LVS clean | clean (main deck), LVS clean |
| BIST and scan netlist simulations | pass | pass: 12 SRAMs through March C-, port faults set exactly their bits, every chain shifted with the stagger, reset from X, test mode | pass, with reads through rst_n under an unknown clear (run `read`) and captures across rst_n and run starts (runs `reset_capture_0` to `_2`, `run_start`) |
| bench, coverage, mutants | 12 runs, 90%, survivors explained | 12 pass; 99.17% lines, 98.44% branches; 26/30 and 18/20, six survivors explained in `doc/spec.rst` | 12 pass; 99.73% lines, 99.23% branches; 26/30 and 18/20, the same six survivors |
| ECO size | each ECO's goals | | ECO 4: 52 added, 2 removed, 0 resized, 0 moved, 179 nets rerouted (goals 60, 2, 0, 0, 200); ECO 3 in R21: 1, 0, 0, 0, 75 |
| core clear's fall into the read data gate | 0 ns (own check) | not timed (the clear comes from the port) | gate enable setup 3.859 ns, hold 3.834 ns slow, 1.350 ns fast; rdata_hold D hold 3.429 ns slow, 1.198 ns fast |

Each group's shift hold, clock gate SCE timing and shift IR in release
1.4:

| group | shift hold slow (ns) | shift hold fast (ns) | SCE hold slow / fast (ns) | SCE setup slow (ns) | shift power at 1.25 x (mW) | shift IR VDD | shift IR VSS |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | 0.224 | 0.056 | 2.311 / 0.838 | 1.868 | 29.4 | 0.55% | 0.59% |
| 1 | 0.275 | 0.074 | 1.324 / 0.484 | 1.225 | 26.6 | 0.51% | 0.54% |
| 2 | 0.272 | 0.056 | 1.734 / 0.644 | 0.244 | 29.6 | 0.62% | 0.67% |
| 3 | 0.323 | 0.031 | 2.347 / 0.822 | 0.246 | 32.2 | 0.94% | 0.96% |

Shift hold, SCE timing and shift IR come from run R22
(`scripts/shift_hold.tcl`, `scripts/shift_ir.tcl`). Group 0's shift hold
is back at R20's 0.224 and 0.056 ns (R21: 0.229 and 0.063 ns), and the
SCE setup of groups 2 and 3 moved from R21's 0.202 and 0.259 ns. None of
these paths passes a cell of ECO 3 or ECO 4; the detailed router rewires
nets beside each ECO's, and the changes were not traced further. Shift IR
figures are estimates at the typical corner.

### Release notes

Release 1.4 is revision 0x4250_0104, built and signed off by run R22
(`runs/r22_release14.rst`). It is release 1.1 with four ECOs on its
layout: ECO 1 gives a list that completes while a word is taken at the
report port credit for that word, ECO 2 keeps rst_n from starting BIST
through a held bist_run, brings rst_n into the reg_clk half of the
register port through its synchronizer and times the clock gates' SCE pins
in shift, ECO 3 brings rst_n into the core through its synchronizer, so
that a read answered after rst_n falls carries the value from before the
reset, and ECO 4 makes every capture of the test data register show BIST
done and the fail bits of one state. ECO 1 was never released on its own.
The patches and scripts of ECOs 1 to 3 build the layout that ECO 4 edits.
Their own sign-offs (`make eco1-signoff` to `make eco3-signoff`) and CI
checks are no longer part of `make signoff` or CI; they ran at commits
cb04874 (ECO 1), c803d82 to 9bdfbbf (ECO 2, run R20) and 54662a5 to
f031629 (ECO 3, run R21). The release's hand-off views are in
`build/views/eco4/`.

Release 1.3 is revision 0x4250_0103, built and signed off by run R21
(`runs/r21_release13.rst`).

Release 1.2 is revision 0x4250_0102, built and signed off by run R20
(`runs/r20_release12.rst`).

Release 1.1 is commit 4392972, built and signed off by run R19
(`runs/r19_release.rst`). Release 1.0 was commit 67b2a5c (run R4,
`runs/r4_release.rst`), which did not sign off. Since 1.0 the flow keeps
the gaps between neighbouring SRAMs free of cells, estimates every net
that the routed repair changes from its global route, repairs slew to
1.5 ns and SRAM inputs to 0.5 ns, and aims the SRAM clocks 0.33 ns ahead
of the flop mean. That took R4's hold, slew, load and DRC misses and R5's
IR miss to the SIGNOFF PASS of R8. The clock trunk then kept clock nets
off the SRAM rows, which took the skew from 0.676 to 0.471 ns (R14). The
SRAM clock pads are set from the extracted routed database, which brought
the SRAM clocks into the plan's window (R16), the scan stitching repeats
from run to run, and a hold step on the extracted routed database mends
the endpoints whose routed hold falls short of the routed repair's
estimates (R17, R18, R19). The RTL, constraints and limits are those of
1.0 apart from the pipeline stages added for R2's setup misses.

### What is open

- The ECOs' sign-offs run in the patched copies `build/eco1/tree` to
  `build/eco4/tree`, which have no locked files beside them, so their lock
  check is not applicable. The copy's `signoff/` must equal the
  checkout's, and CI's lock check on the base covers the locked files.
- The detailed router rewires nets beside those whose pins an ECO changes
  (107 beside ECO 4's 72 in E4, 70 beside ECO 3's 5 in R21, 73 beside
  ECO 2's 10 in R20, about 80 beside ECO 1's 23). Each ECO's goal allows for them, since no setting of
  the router keeps them.
- The testbench gets fail bits only by giving a BIST run scan_clk edges in
  test mode, where every SRAM is disabled (`doc/interface.rst`, Memory
  BIST), because its runs may not reach inside the design. That sets all
  12 bits at once. The netlist BIST simulation injects one macro's fault
  and covers single bits.
- The sign-off has no check on the falling edge of an asynchronous clear.
  `scripts/reset_assertion.tcl` times the core clear's fall only into the
  read data's clock gate and `rdata_hold`, the one register without a reset
  that another domain reads. The rest of the core is cleared by the same
  fall.
- No testbench run has report or sample traffic when rst_n falls, so the
  words that the core still takes at the first two clk edges after rst_n
  falls are allowed by the monitors but not exercised. A scratch copy that
  raised rpt_valid at the third edge failed 7 runs, and one that kept it
  one edge longer passed all 18 (E3).
- The four-state netlist simulation cannot show rst_n acting while
  test_mode is unknown, before the first tdr_trst_n, because test_mode
  selects the clock that the core samples rst_n on. The `core_first` run
  judges rpt_valid from the first rst_n after tdr_trst_n, which the
  interface requires at power-up.
- `flow/eco3.tcl` and `flow/eco4.tcl` repeat the helper procedures and
  the fill placement of `flow/eco2.tcl`, `flow/eco4.tcl` also the truth
  table procedures of `flow/eco1.tcl`, and the Makefile's blocks for
  ECOs 3 and 4 repeat ECO 2's. The scripts of ECOs 1 to 3 build the layout
  that ECO 4 edits, so they are left as they ran rather than moved onto
  shared code.
- The clock gates' SCE pins of group 2 get scan_en through a chain of
  seven one-drive fanout buffers, which leaves 0.210 ns of setup at the
  slow corner with the tester's 8 ns scan_en budget (R22; 0.167 ns in
  R21). The tester
  holds scan_en for the whole of shift, so the stagger phase, with
  0.484 ns of hold or more, is what changes there.
- The routed repair's last pass misjudges the hold of some SRAM input pins:
  its hold repair places new cells inside SRAM footprints, times their
  nets from there, and legalization then moves them up to 129 um (R19,
  traced in `runs/r19_release.rst`). At u_acc_a0_b0's A_DIN[3] it estimated
  +0.207 ns at the slow corner where the extraction reads -0.001 ns. The
  hold step mends such pins on the extraction. Legalizing right after the
  hold repair, or keeping its cells off the SRAMs, would remove the cause;
  neither is in the flow yet.
- `scripts/shift_hold.tcl` reads the constraints before the parasitics, so
  the reference register of the scan inputs' delay is picked on an
  unloaded clock tree. At group 3 it reads 0.031 ns at the fast corner
  where sign-off, whose reference matches the tester's timing, reads
  0.048 ns (R22; 0.017 ns pessimistic, and in R20 group 2 read 0.056
  against 0.072 ns). The
  table below gives the own check's figures.
- The routed repair's functional pass still steps the SRAM clock pads on
  its estimates, which were up to 0.09 ns off the extraction (R14);
  `flow/sram_clock.tcl` then mends them on the extraction.
- The routed repair runs `repair_design` again on placement estimates
  where a global-route estimate stops it (RSZ-0074), in the test and final
  passes.
- Each SRAM clock round, the hold step and each ECO reroute a handful of
  nets but cost a detailed route over the whole block (13, 15 and 24
  minutes in R19 and E1; ECO 1 6 and ECO 2 5 minutes in R20 on a lightly
  loaded machine; ECO 3's stage 6 minutes in E3).
- `flow/route_eco.tcl` and `flow/sram_clock.tcl` keep their own copies of
  the reroute and antenna loop that `flow/reroute.tcl` holds for the hold
  step and the ECO; moving them onto it reruns the routed repair, which no
  run has done yet.
- The flops spread 0.389 ns at the slow corner (R19), against the plan's
  0.25 ns. No check judges this budget; the skew check carries it.
- The kit's extra DRC rule sets are left out, as at every run above 10,000
  cells.

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), port and register interface (`interface.rst`), integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `model/` | bit-exact reference model in Python and its tests |
| `tb/`, `tests/` | self-checking top-level testbench, case generator and generated cases (`tests/cases/`), netlist testbenches (`tests/netlist/`) |
| `sdc/` | constraints for the modes func, shift, capture and bist |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks (clock trunk, repair, routed repair, SRAM clock and hold steps, views) and Python floorplan and scan scripts |
| `signoff/` | sign-off configurations of the base and ECOs 1 to 4, the settings they share, the specification's limits and the open items (`pending`) |
| `eco/` | ECO patches to the released RTL, model, testbenches, documents, constraints and own checks (`eco1.patch` to `eco4.patch`) |
| `scripts/` | the project's own checks and the CI script |
| `runs/` | table of runs, run records and pictures |

## Tools

The project uses the installed tools of the machine and its own files only:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS signs the
  block off. The project does not copy, wrap or test its checks.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  KLayout, Icarus Verilog, Verilator and the IHP SG13G2 PDK (`$PDK_ROOT`).
- Python 3 with numpy and pytest (`.ci/run` installs the last two).

## Running

The test command is

    make ci

which runs the model tests, the testbench with its port monitors
(`scripts/port_monitors.sh`, Verilator), `signoff run signoff/butare_ps.toml
--only lock,design,bench,coverage,mutants`, the flow through global and detailed
placement with its constraint, macro and supply checks, `signoff run
--early` on the placed database, and the floorplan and scan chain checks.
It also applies ECOs 1 to 4 (`eco/eco1.patch` to `eco/eco4.patch`) to a
copy of the checkout in `build/eco4/tree` and runs the copy's model tests,
its testbench with the port monitors, and `signoff run
signoff/butare_ps_eco4.toml --only lock,design,bench,coverage,mutants` in
the copy. It ends with a line `N passed, N failed`. `.ci/run` installs the
Python packages and calls it.

The whole sign-off is

    make signoff

which builds release 1.1 from synthesis to GDS (clock tree, global route,
detailed route, routed repair, hold repair on the extracted routed
database, fill), runs ECOs 1 to 4 on it in turn, and signs off ECO 4,
revision 0x4250_0104 (`make eco4-signoff`). ECO 4's stage runs
`flow/eco4.tcl` on ECO 3's final database, tables hold at every endpoint
in every mode and corner on the edited database's extraction with ECO 4's
constraints, mends any pin under 0.03 ns with the hold step's script, and
writes the final database and GDS of the variant `eco4`. In the patched
copy `build/eco4/tree` make then extracts the final database at each
corner as sign-off does, writes the flow's timing report for each mode and
corner to `build/reports/eco4/` and the hand-off views to
`build/views/eco4/` (GDS, LEF, Liberty at the slow, fast and typical
corners, each written in a session of its own, netlist, SPEF at each
corner and one SDC for each mode), runs `signoff run
signoff/butare_ps_eco4.toml` with every check in every mode and corner,
and then `VARIANT=eco4 scripts/own_checks.sh`: scan chains, placed
utilization, hold-buffer area, clock insertion and skew at each corner,
shift hold and the clock gates' SCE setup and hold per group at each
corner, the core clear's fall into the read data gate at each corner,
shift IR per group, and the BIST (with captures across rst_n and run
starts), four-state reset (with reads through rst_n), test-mode and scan
shift netlist simulations. Every part runs even when one before it fails,
and the command fails if any part failed. Run R22 took 2 h 47 min on 8
threads, with one CI run beside it: release 1.1 1 h 30 min (detailed
routing 18 minutes, the routed repair 51), ECO 1 9, ECO 2 11, ECO 3 10
and ECO 4 16 minutes, ECO 4's views and sign-off 16 minutes and the own
checks 15 (`runs/r22_release14.rst`).
`python3 scripts/excerpts.py VARIANT NAME OUT.rst` then writes the
hand-off excerpts of a run into `runs/`.

`make base-signoff` signs off release 1.1 alone (`signoff/butare_ps.toml`,
views in `build/views/base/`), `make eco1-signoff` ECO 1 alone
(`signoff/butare_ps_eco1.toml`), `make eco2-signoff` release 1.2
(`signoff/butare_ps_eco2.toml`) and `make eco3-signoff` release 1.3
(`signoff/butare_ps_eco3.toml`). None is part of `make signoff` or CI any
more. The first two passed at commit cb04874 (runs R19 and E1), the third
at c803d82 and 163dc83 (run R20), with CI checks up to 9bdfbbf, and the
fourth at 4413d59 (run R21), with CI checks up to f031629. With the
current crossing entries all four fail the crossing check. In releases
1.1 and 1.2 rst_n clears u_core_reset at once, and in all four the test
data register captures the fail bits straight from clk, which are the
faults that ECO 3 and ECO 4 mend.

Single stages: `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `eco`, `hold`, `final`, `reports`, `views`, for
ECO 1 `eco1-tree`, `eco1-ref`, `eco1`, `eco1-views`, and the same with
`eco2` to `eco4` for ECOs 2 to 4. Every stage reruns when the
content of its inputs changes. `make eco1-patch ECO1_SOURCE=DIR` writes
`eco/eco1.patch` from the uncommitted changes of the checkout DIR, and
`make ecoN-patch ECON_SOURCE=DIR` for N of 2 to 4 writes `eco/ecoN.patch`
from those of a checkout whose last commits apply the patches before it.
Results
go to `build/`, which is best made a link to a folder outside the checkout.
