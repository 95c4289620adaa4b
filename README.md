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

The picture is the GDS of run R17 (`flow/gds_picture.py`, see `runs/`). The SRAMs
stand in four rows of three on the north, south and east edges, the window,
code unit and filters fill the west strip, and the peak detector sits by
the east report pins.

## Status

**Release 1.1 is commit 4392972. Run R19, one uninterrupted `make signoff`
of that commit from a clean checkout, gives SIGNOFF PASS with 30 checks
passed, and the project's own checks pass 12 of 12** (`runs/r19_release.rst`,
excerpts in `runs/r19_handoff.rst`). On the same build, `signoff run --record`
renewed `runs/signoff.csv`, and `signoff run --release` gave SIGNOFF PASS
with 30 checks passed. R19's databases
equal those of the earlier run R17 byte for byte at every stage, so the
figures below hold for both.

**ECO 1** (revision 0x4250_0101, report FIFO credit for a word taken as a
list completes) is carried as `eco/eco1.patch` and `flow/eco1.tcl`. On
R17's final database, which equals release 1.1's, run E1 gives SIGNOFF PASS
with 29 checks passed in its own configuration
(`signoff/butare_ps_eco1.toml`), with 8 cells added, 1 removed, none
resized or moved and 103 nets rerouted, and the own checks pass 12 of 12 on
its database (`runs/e1_eco1.rst`). Release 1.2, which is release 1.1 with
ECO 1 from one `make signoff`, has not been made yet.

The hold step (`flow/hold_scan.tcl`, `flow/hold_eco.tcl`) reads hold at
every endpoint from the extraction of the routed repair's result in each
mode and corner and puts a delay cell in front of any pin under 0.03 ns.
In R19, as in R17, it mended u_acc_a0_b0's write-data pin A_DIN[3], at
-0.001 ns at the slow corner on the extraction where the last routed pass
had estimated +0.207 ns.

RTL freeze: the RTL was frozen at commit 89f71cf. The accumulator pipeline
of each antenna and the BIST row stages were added after freeze for R2's
setup misses, with an independent review (`doc/design_review.rst`). Since
release 1.1 the RTL changes only as ECO patches in `eco/`.

Figures name the run in `runs/` that gave them.

Release 1.1's figures come from run R19 and ECO 1's from run E1; "same"
means equal to release 1.1's figure.

| target | limit | release 1.1 (R19) | ECO 1 (E1) |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,278 logic cells and 9,212 registers in the flow's synthesis | 8 cells added, 1 removed |
| FILTER_CHIPS | 32 to 64 | 64 (S1) | same |
| throughput | 2,000 partials per 1,000 cycles | 2,000 (bench workload) | same |
| starting utilization | 52% | 52.32% at the floorplan; 53.19% placed, 56.35% routed (sign-off's count) | same placement; 8 small cells more |
| die | 1.6:1, at most 4,860,000 um2 | 2,774.88 x 1,751.40 um, 4,859,925 um2 | same |
| setup, every mode, slow corner | 0 ns | func and bist +0.137 ns, shift and capture +0.412 ns | same |
| hold, every mode and corner | 0 ns | func and bist +0.206 ns (slow), +0.121 ns (typical), +0.054 ns (fast); shift and capture +0.224, +0.121, +0.048 ns | same, but shift and capture +0.229 ns slow |
| flow's slack against sign-off's | within 25 ps | equal in every mode at the slow and fast corners | same |
| shift hold per group, Q to SI | 0.03 ns margin | slow 0.224 / 0.275 / 0.272 / 0.323, fast 0.056 / 0.074 / 0.056 / 0.031 ns (own check; sign-off reads 0.048 ns at group 3's worst pin, see What is open) | slow 0.229 / 0.275 / 0.272 / 0.323, fast 0.063 / 0.074 / 0.056 / 0.031 ns |
| clock insertion, slow | 3.0 ns | 2.238 to 2.702 ns (fast 0.983 to 1.213) | same |
| clock skew, every clk pin | 0.6 ns | 0.464 ns slow, 0.230 ns fast (sign-off's clock_skew 0.370 ns); the flops alone spread 0.389 ns slow, against the plan's 0.25 ns (R8: 0.676 ns, a miss) | same |
| SRAM clock ahead of the flop mean, slow | 0.25 to 0.35 ns (plan) | 0.258 to 0.315 ns (R15: 0.182 ns at the least, a miss) | same |
| slew, load, fanout | Liberty's limits | 0 pins over; clock pin slew 53.5 ps at the typical corner (limit 150) | same |
| antenna ratio | kit's rules | clean | clean |
| static IR per rail, workload | 1.6% | VDD 0.95%, VSS 1.01% (workload power 99.5 mW, typical corner) | same |
| shift IR per group at 1.25 x, 50% toggle | 2% | VDD / VSS 0.55 / 0.59, 0.51 / 0.54, 0.62 / 0.67, 0.94 / 0.96% (estimate: typical corner) | same |
| hold buffers | under 8% of cell area | 1.66% (1,076 cells, the hold step's one among them) | same |
| scan chains | 16, within 5% | 572 to 580 flops, groups of 2,288 / 2,293 / 2,290 / 2,318 | same |
| DRC, LVS | clean | clean (main deck), LVS clean | clean (main deck), LVS clean |
| BIST and scan netlist simulations | pass | pass: 12 SRAMs through March C-, port faults set exactly their bits, every chain shifted with the stagger, reset from X, test mode | pass |
| bench, coverage, mutants | 12 runs, 90%, survivors explained | 12 pass; 99.17% lines, 98.44% branches; 26/30 and 18/20, six survivors explained in `doc/spec.rst` | 12 pass, the credit case among them; 99.17% lines, 98.44% branches; 26/30 and 18/20 |
| ECO size | ECO 1's goals | | 8 added, 1 removed, 0 resized, 0 moved, 103 nets rerouted (goals 8, 1, 0, 0, 110) |

Each group's shift hold and shift IR in release 1.1:

| group | shift hold slow (ns) | shift hold fast (ns) | shift power at 1.25 x (mW) | shift IR VDD | shift IR VSS |
| --- | --- | --- | --- | --- | --- |
| 0 | 0.224 | 0.056 | 29.3 | 0.55% | 0.59% |
| 1 | 0.275 | 0.074 | 26.6 | 0.51% | 0.54% |
| 2 | 0.272 | 0.056 | 29.5 | 0.62% | 0.67% |
| 3 | 0.323 | 0.031 | 32.2 | 0.94% | 0.96% |

Shift hold and shift IR come from run R19 (`scripts/shift_hold.tcl`,
`scripts/shift_ir.tcl`). Shift IR figures are estimates at the typical
corner.

### Release notes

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

ECO 1 (revision 0x4250_0101) follows release 1.1 as a patch and an ECO
script on its final database (E1). It becomes release 1.2 once one
`make signoff` from a clean checkout has built and signed off both.

### What is open

- Release 1.2 (release 1.1 with ECO 1) has not been built by one `make
  signoff` yet. E1 ran `flow/eco1.tcl` outside make on 4 threads; make runs
  it on 8, and its detailed route may then rewire other neighbouring nets.
- The detailed router rewires about 80 nets beside the 23 whose pins ECO 1
  changes (103 in E1). The ECO's goal allows for them, since no setting of
  the router keeps them.
- ECO 1's sign-off runs in the patched copy `build/eco1/tree`, which has
  no locked files beside it, so its lock check is not applicable. The
  copy's `signoff/` must equal the checkout's, and the base's lock check
  covers the locked files.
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
  0.048 ns (0.017 ns pessimistic; group 2 0.056 against 0.072 ns). The
  table below gives the own check's figures.
- The routed repair's functional pass still steps the SRAM clock pads on
  its estimates, which were up to 0.09 ns off the extraction (R14);
  `flow/sram_clock.tcl` then mends them on the extraction.
- The routed repair runs `repair_design` again on placement estimates
  where a global-route estimate stops it (RSZ-0074), in the test and final
  passes.
- Each SRAM clock round, the hold step and each ECO reroute a handful of
  nets but cost a detailed route over the whole block (13, 15 and 24
  minutes in R19 and E1).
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
| `signoff/` | sign-off configurations of the base and ECO 1, the settings they share, the specification's limits and the open items (`pending`) |
| `eco/` | ECO patches to the released RTL, model, testbench and documents (`eco1.patch`) |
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
It also applies ECO 1 (`eco/eco1.patch`) to a copy of the checkout in
`build/eco1/tree` and runs the copy's model tests, its testbench with the
port monitors, and `signoff run signoff/butare_ps_eco1.toml --only
lock,design,bench,coverage,mutants` in the copy. It ends with a line
`N passed, N failed`. `.ci/run` installs the Python packages and calls it.

The whole sign-off is

    make signoff

which builds the block from synthesis to GDS (clock tree, global route,
detailed route, routed repair, hold repair on the extracted routed
database, fill), extracts it at each corner as
sign-off does and writes the flow's timing report for each mode and corner
to `build/reports/base/`, writes the hand-off views to `build/views/base/`
(GDS, LEF, Liberty at the slow, fast and typical corners, each written in
a session of its own, netlist, SPEF at each corner and one SDC for each
mode), runs `signoff run
signoff/butare_ps.toml` with every check in every mode and corner, and then
`scripts/own_checks.sh`: scan chains, placed utilization, hold-buffer area,
clock insertion and skew at each corner, shift hold per group at each
corner, shift IR per group, and the BIST, four-state reset, test-mode and
scan shift netlist simulations. The base's part of release run R19 took
4 h 39 min on 8 threads, beside other runs, most of it in detailed routing
(46 minutes), the routed repair's three passes and SRAM clock rounds
(2 h 11 min) and the hold step (18 minutes), then sign-off (26) and the
own checks (22) (`runs/r19_release.rst`). `python3 scripts/excerpts.py base NAME OUT.rst`
then writes the hand-off excerpts of the run into `runs/`.

For the base, `make signoff` then signs off ECO 1 (`make eco1-signoff`).
This synthesises the patched RTL as the ECO's reference netlist, runs
`flow/eco1.tcl` on the base's final database, writes the final database,
GDS, timing reports and views of the variant `eco1` as above, and runs
`signoff run signoff/butare_ps_eco1.toml` in the patched copy and
`VARIANT=eco1 scripts/own_checks.sh`. Every part runs even when one before
it fails, and the command fails if any part failed.

Single stages: `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `eco`, `hold`, `final`, `reports`, `views`, and for
ECO 1 `eco1-tree`, `eco1-ref`, `eco1`, `eco1-views`. Every stage reruns when
the content of its inputs changes. `make eco1-patch ECO1_SOURCE=DIR` writes
`eco/eco1.patch` from the uncommitted changes of the checkout DIR. Results
go to `build/`, which is best made a link to a folder outside the checkout.
