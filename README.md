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

The picture is the GDS of run R14 (`flow/gds_picture.py`, see `runs/`). The SRAMs
stand in four rows of three on the north, south and east edges, the window,
code unit and filters fill the west strip, and the peak detector sits by
the east report pins.

## Status

**Run R8 (commit 39fb233, one `make signoff` from a clean checkout) gives
SIGNOFF PASS, 30 checks passed** (`runs/r6_r8_closure.rst`). Its one own
miss was the clock skew (0.676 ns against 0.6 ns).

The current flow differs from R8's in two places: the clock trunk keeps
every clock net off the SRAM rows, and the routed repair estimates each net
that it changes from its global route. Its build R14 gives **SIGNOFF PASS,
30 checks passed**, with the skew at 0.471 ns
(`runs/r12_r14_route_estimate.rst`). R14 is not one run from a clean
checkout: R12 built it from a clean checkout up to the routed repair's
functional pass, and the last two routed passes and the later stages were
run on that build. A clean-checkout run of the current flow has not been
made. Of the project's own checks 11 of 12 pass on R14. The one that fails
is clock_slow, now on the SRAM clock offset: five SRAMs stand 0.183 to
0.230 ns ahead of the flop mean, below the plan's window of 0.25 to
0.35 ns. It is listed in `signoff/pending`.

RTL freeze: the RTL was frozen at commit 89f71cf. The accumulator pipeline
of each antenna and the BIST row stages were added after freeze for R2's
setup misses, with an independent review (`doc/design_review.rst`).

Figures name the run in `runs/` that gave them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,278 logic cells and 9,212 registers in the flow's synthesis | R8 |
| FILTER_CHIPS | 32 to 64 | 64 | S1 |
| throughput | 2,000 partials per 1,000 cycles | 2,000 | R8 (bench workload) |
| starting utilization | 52% | 52.32% at the floorplan; 53.19% placed, 56.36% routed (sign-off's count) | R14 |
| die | 1.6:1, at most 4,860,000 um2 | 2,774.88 x 1,751.40 um, 4,859,925 um2 | R8 |
| setup, every mode, slow corner | 0 ns | func and bist +0.198 ns, shift and capture +0.438 ns | R14 |
| hold, every mode and corner | 0 ns | func and bist +0.161 ns (slow), +0.102 ns (typical), +0.053 ns (fast); shift and capture +0.216, +0.118, +0.053 ns | R14 |
| flow's slack against sign-off's | within 25 ps | equal in every mode at the slow and fast corners | R14 |
| shift hold per group, Q to SI | 0.03 ns margin | slow 0.216 / 0.275 / 0.271 / 0.324, fast 0.054 / 0.077 / 0.054 / 0.092 ns | R14 |
| clock insertion, slow | 3.0 ns | 2.243 to 2.714 ns (fast 0.982 to 1.215) | R14 |
| clock skew, every clk pin | 0.6 ns | 0.471 ns slow, 0.233 ns fast; the flops alone spread 0.401 ns slow, against the plan's 0.25 ns (R8: 0.676 ns, a miss) | R14 |
| SRAM clock ahead of the flop mean, slow | 0.25 to 0.35 ns (plan) | **0.183 to 0.311 ns (miss)** (R8: 0.255 to 0.323 ns) | R14 |
| slew, load, fanout | Liberty's limits | 0 pins over; clock pin slew 53.4 ps at the typical corner (limit 150) | R14 |
| antenna ratio | kit's rules | clean | R14 |
| static IR per rail, workload | 1.6% | VDD 0.95%, VSS 1.01% (R8's workload power of 99.84 mW, typical corner) | R14 |
| shift IR per group at 1.25 x, 50% toggle | 2% | VDD / VSS 0.55 / 0.59, 0.51 / 0.54, 0.62 / 0.67, 0.94 / 0.96% | R14 (estimate: typical corner) |
| hold buffers | under 8% of cell area | 1.67% | R14 |
| scan chains | 16, within 5% | 572 to 580 flops, groups of 2,288 / 2,293 / 2,290 / 2,318 | R14 |
| DRC, LVS | clean | clean (main deck), LVS clean | R14 |
| BIST and scan netlist simulations | pass | pass: 12 SRAMs through March C-, port faults set exactly their bits, every chain shifted with the stagger, reset from X, test mode | R14 |
| bench, coverage, mutants | 12 runs, 90%, survivors explained | 12 pass; 99.17% lines, 98.44% branches; 26/30 and 18/20, six survivors explained in `doc/spec.rst` | R8 |

Each group's shift hold and shift IR:

| group | shift hold slow (ns) | shift hold fast (ns) | shift power at 1.25 x (mW) | shift IR VDD | shift IR VSS |
| --- | --- | --- | --- | --- | --- |
| 0 | 0.216 | 0.054 | 29.4 | 0.55% | 0.59% |
| 1 | 0.275 | 0.077 | 26.6 | 0.51% | 0.54% |
| 2 | 0.271 | 0.054 | 29.6 | 0.62% | 0.67% |
| 3 | 0.324 | 0.092 | 32.2 | 0.94% | 0.96% |

Shift hold and shift IR come from run R14. Shift IR figures are estimates at the typical corner.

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
0.676 to 0.471 ns with func setup at +0.198 ns (R14).

### What is open

- SRAM clock offset: five SRAMs stand 0.183 to 0.230 ns ahead of the flop
  mean at the slow corner, below the plan's window of 0.25 to 0.35 ns
  (R14). The routed repair sets the SRAM clock pads in its first pass
  only, and the later passes move them after rerouting. Timing at the SRAM
  pins meets at every corner.
- The current flow has no run from a clean checkout. R14 ran the last two
  routed passes by hand on R12's clean build (see Status).
- The routed repair runs `repair_design` again on placement estimates
  where a global-route estimate stops it (RSZ-0074). In R14 this happened
  in the test and final passes.
- The routed passes took 62, 35 and 37 minutes in R12 and R14, against
  50 minutes for all three in R8. R12 to R14 ran side by side with other
  jobs, so the times do not compare directly.
- The flops spread 0.401 ns at the slow corner (R14), against the plan's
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
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks (clock trunk, repair, routed repair, views) and Python floorplan and scan scripts |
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
detailed route, routed repair, fill), extracts it at each corner as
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
`global-route`, `route`, `eco`, `final`, `reports`, `views`. Every stage reruns when
the content of its inputs changes. Results go to `build/`, which is best
made a link to a folder outside the checkout.
