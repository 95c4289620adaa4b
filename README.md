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

The picture is the GDS of run R16 (`flow/gds_picture.py`, see `runs/`). The SRAMs
stand in four rows of three on the north, south and east edges, the window,
code unit and filters fill the west strip, and the peak detector sits by
the east report pins.

## Status

**Run R8 (commit 39fb233, one `make signoff` from a clean checkout) gives
SIGNOFF PASS, 30 checks passed** (`runs/r6_r8_closure.rst`). Its one own
miss was the clock skew (0.676 ns against 0.6 ns).

After R8 the clock trunk keeps every clock net off the SRAM rows, the
routed repair estimates each net that it changes from its global route
(R14, `runs/r12_r14_route_estimate.rst`), and `flow/sram_clock.tcl` sets
the SRAM clock pads from the extraction of the routed database (R16,
`runs/r15_r16_sram_clock.rst`). **R16 gives SIGNOFF PASS, 30 checks
passed, and 12 of 12 of the project's own checks pass**, with the skew
at 0.493 ns and the SRAM clocks 0.278 to 0.333 ns ahead of the flop mean.
R16 is not one run from a clean checkout: it is R14's build (R12's clean
checkout up to the routed repair's functional pass, the test pass run
outside make) with the rest of the routed repair of commit a9e4e28 run
outside make with the Makefile's settings, then `make signoff` in that
build.

**The last run from a clean checkout, R15 (commit fe318f1, the flow of
R14), gives SIGNOFF FAIL**: 29 checks pass, and hold at the fast corner
in func and bist misses by 0.006 ns on two SRAM write-data pins of
u_acc_a0_b1, whose clock stood 0.218 ns ahead, late by the plan. Its own
checks pass 11 of 12 (the SRAM clock offset, 0.182 ns).

The current flow also stitches the scan chains in a fixed order (commit
eb7e29e): before it, two clean checkouts of the same flow gave different
placed databases (R12 and R15). That change moves the placement, and the
current flow has no finished run. `signoff/pending` has no row, since no
run of the current flow has failed a check; R15's misses are of the flow
before the SRAM clock step.

RTL freeze: the RTL was frozen at commit 89f71cf. The accumulator pipeline
of each antenna and the BIST row stages were added after freeze for R2's
setup misses, with an independent review (`doc/design_review.rst`).

Figures name the run in `runs/` that gave them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,278 logic cells and 9,212 registers in the flow's synthesis | R8 |
| FILTER_CHIPS | 32 to 64 | 64 | S1 |
| throughput | 2,000 partials per 1,000 cycles | 2,000 | R8 (bench workload) |
| starting utilization | 52% | 52.32% at the floorplan; 53.19% placed, 56.35% routed (sign-off's count) | R16 |
| die | 1.6:1, at most 4,860,000 um2 | 2,774.88 x 1,751.40 um, 4,859,925 um2 | R8 |
| setup, every mode, slow corner | 0 ns | func and bist +0.204 ns, shift and capture +0.438 ns | R16 |
| hold, every mode and corner | 0 ns | func and bist +0.190 ns (slow), +0.093 ns (typical), +0.037 ns (fast); shift and capture +0.222, +0.119, +0.053 ns | R16 |
| flow's slack against sign-off's | within 25 ps | equal in every mode at the slow and fast corners | R16 |
| shift hold per group, Q to SI | 0.03 ns margin | slow 0.222 / 0.274 / 0.271 / 0.324, fast 0.062 / 0.077 / 0.054 / 0.092 ns | R16 |
| clock insertion, slow | 3.0 ns | 2.221 to 2.714 ns (fast 0.983 to 1.215) | R16 |
| clock skew, every clk pin | 0.6 ns | 0.493 ns slow, 0.232 ns fast; the flops alone spread 0.400 ns slow, against the plan's 0.25 ns (R8: 0.676 ns, a miss) | R16 |
| SRAM clock ahead of the flop mean, slow | 0.25 to 0.35 ns (plan) | 0.278 to 0.333 ns (R14: 0.183 to 0.311 ns, a miss) | R16 |
| slew, load, fanout | Liberty's limits | 0 pins over; clock pin slew 53.4 ps at the typical corner (limit 150) | R16 |
| antenna ratio | kit's rules | clean | R16 |
| static IR per rail, workload | 1.6% | VDD 0.95%, VSS 1.01% (workload power 99.5 mW, typical corner) | R16 |
| shift IR per group at 1.25 x, 50% toggle | 2% | VDD / VSS 0.55 / 0.59, 0.51 / 0.54, 0.62 / 0.67, 0.94 / 0.96% | R16 (estimate: typical corner) |
| hold buffers | under 8% of cell area | 1.65% | R16 |
| scan chains | 16, within 5% | 572 to 580 flops, groups of 2,288 / 2,293 / 2,290 / 2,318 | R16 |
| DRC, LVS | clean | clean (main deck), LVS clean | R16 |
| BIST and scan netlist simulations | pass | pass: 12 SRAMs through March C-, port faults set exactly their bits, every chain shifted with the stagger, reset from X, test mode | R16 |
| bench, coverage, mutants | 12 runs, 90%, survivors explained | 12 pass; 99.17% lines, 98.44% branches; 26/30 and 18/20, six survivors explained in `doc/spec.rst` | R8 |

Each group's shift hold and shift IR:

| group | shift hold slow (ns) | shift hold fast (ns) | shift power at 1.25 x (mW) | shift IR VDD | shift IR VSS |
| --- | --- | --- | --- | --- | --- |
| 0 | 0.222 | 0.062 | 29.3 | 0.55% | 0.59% |
| 1 | 0.274 | 0.077 | 26.6 | 0.51% | 0.54% |
| 2 | 0.271 | 0.054 | 29.5 | 0.62% | 0.67% |
| 3 | 0.324 | 0.092 | 32.1 | 0.94% | 0.96% |

Shift hold and shift IR come from run R16. Shift IR figures are estimates at the typical corner.

### Release notes

Release 1.0 is commit 67b2a5c (run R4, `runs/r4_release.rst` and
`runs/r4_handoff.rst`). Since then the flow keeps the gaps between
neighbouring SRAMs free of cells, estimates every net that the routed
repair changes afresh, repairs slew to 1.5 ns and SRAM inputs to 0.5 ns,
steps up the pads of late SRAM clocks, and aims the SRAM clocks 0.33 ns
ahead of the flop mean. That took R4's hold, slew, load and DRC misses and
R5's IR miss to the SIGNOFF PASS of R8. After R8 the clock trunk keeps
clock nets off the SRAM rows, and the routed repair takes the estimate of
each net it changes from the net's global route, which took the skew from
0.676 to 0.471 ns with func setup at +0.198 ns (R14). The SRAM clock pads
are then set from the extracted routed database, which brought the SRAM
clocks into the plan's window (R16), and the scan stitching now repeats
from run to run.

### What is open

- The current flow (commit eb7e29e and later) has no run past global
  placement. R16, which passes every check, ran the new SRAM clock step by
  hand on R14's build, and the fixed stitching order since then moves the
  placement. One `make signoff` from a clean checkout is the next run.
- R15, one `make signoff` from a clean checkout of fe318f1 (the flow of
  R14), failed func and bist hold at the fast corner by 0.006 ns at
  u_acc_a0_b1's write data, where the final pass had estimated +0.056 ns.
  The estimate error on that path (0.06 ns fast, 0.18 ns slow) is not
  traced; the SRAM clock step makes that SRAM's clock earlier, which adds
  hold there (R16: +0.037 ns on the same path). R15 also gave a different
  placed database from R12's for the same flow; the cause was the
  stitching order (`runs/r15_r16_sram_clock.rst`).
- The routed repair's functional pass still steps the SRAM clock pads on
  its estimates, which were up to 0.09 ns off the extraction (R14);
  `flow/sram_clock.tcl` then mends them on the extraction. In R16 the
  mend took out five pads and cost the profile SRAMs' input paths about
  0.1 ns of setup, which the last pass repaired (+0.204 ns).
- The routed repair runs `repair_design` again on placement estimates
  where a global-route estimate stops it (RSZ-0074). In R14 and R16 this
  happened in the test and final passes.
- Each SRAM clock round reroutes a handful of nets but costs a detailed
  route over the whole block (18.5 minutes in R16).
- The flops spread 0.400 ns at the slow corner (R16), against the plan's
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
| `signoff/` | sign-off configuration, the specification's limits and the open items (`pending`) |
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
It ends with a line `N passed, N failed`. `.ci/run` installs the Python
packages and calls it.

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
scan shift netlist simulations. Run R8 took 2 h 15 min on 8 threads from
a clean checkout, most of it in detailed routing and the routed repair
(`runs/r6_r8_closure.rst`). `python3 scripts/excerpts.py base NAME OUT.rst`
then writes the hand-off excerpts of the run into `runs/`.

Single stages: `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `eco`, `hold`, `final`, `reports`, `views`. Every stage reruns when
the content of its inputs changes. Results go to `build/`, which is best
made a link to a folder outside the checkout.
