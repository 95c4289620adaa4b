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

The picture is the GDS of run R4, the release run (see `runs/`). The SRAMs
stand in four rows of three on the north, south and east edges, the window,
code unit and filters fill the west strip, and the peak detector sits by
the east report pins.

## Status

**Run R8 (commit 39fb233, one `make signoff` from a clean checkout) gives
SIGNOFF PASS, 30 checks passed** (`runs/r6_r8_closure.rst`). Of the
project's own checks 11 of 12 pass; the clock skew over every clk pin,
SRAMs included, is 0.676 ns against 0.6 ns and is listed in
`signoff/pending`. The table below still gives release 1.0's figures (R4)
where R8 is not named; R8's are in its record.

RTL freeze: the RTL was frozen at commit 89f71cf. The accumulator pipeline
of each antenna and the BIST row stages were added after freeze for R2's
setup misses, with an independent review (`doc/design_review.rst`).

Figures name the run in `runs/` that gave them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,278 logic cells and 9,212 registers in the flow's synthesis | R4 |
| FILTER_CHIPS | 32 to 64 | 64 | S1 |
| throughput | 2,000 partials per 1,000 cycles | 2,000 | R4 (bench workload) |
| starting utilization | 52% | 52.32% at the floorplan; 53.18% placed, 56.07% routed (sign-off's count) | R4 |
| die | 1.6:1, at most 4,860,000 um2 | 2,774.88 x 1,751.40 um, 4,859,925 um2 | R4 |
| setup, every mode, slow corner | 0 ns | func and bist +0.263 ns, shift and capture +0.409 ns | R4 |
| hold, every mode and corner | 0 ns | func and bist -0.117 ns (slow), -0.024 ns (fast) on 6 SRAM data inputs; shift and capture +0.239 (slow), +0.053 ns (fast) | R4 |
| flow's slack against sign-off's | within 25 ps | equal in every mode and corner | R4 |
| shift hold per group, Q to SI | 0.03 ns margin | slow 0.239 / 0.302 / 0.288 / 0.313, fast 0.072 / 0.064 / 0.084 / 0.086 ns | R4 |
| clock insertion, slow | 3.0 ns | 2.259 to 2.789 ns (fast 0.984 to 1.265) | R4 |
| clock skew, every clk pin | 0.6 ns | 0.530 ns slow, 0.281 ns fast | R4 |
| SRAM clock ahead of the flop mean, slow | 0.25 to 0.35 ns (plan) | 0.155 to 0.303 ns | R4 |
| slew, load, fanout | Liberty's limits | 7 pins over the slew limit (2.574 ns against 2.507), 6 over the load limit (345 fF against 300) | R4 |
| antenna ratio | kit's rules | clean | R4 |
| static IR per rail, workload | 1.6% | VDD 0.92%, VSS 0.97% at 97.5 mW (typical corner) | R4 |
| shift IR per group at 1.25 x, 50% toggle | 2% | VDD / VSS 0.54 / 0.56, 0.51 / 0.52, 0.66 / 0.68, 0.98 / 0.94% | R4 (estimate: typical corner) |
| hold buffers | under 8% of cell area | 1.05% | R4 |
| scan chains | 16, within 5% | 572 to 580 flops, groups of 2,288 / 2,293 / 2,290 / 2,318 | R4 |
| DRC, LVS | clean | LVS clean; 50 DRC markers at one SRAM gap (main deck) | R4 |
| BIST and scan netlist simulations | pass | pass: 12 SRAMs through March C-, port faults set exactly their bits, every chain shifted with the stagger, reset from X, test mode | R4 |
| bench, coverage, mutants | 12 runs, 90%, survivors explained | 12 pass; 99.17% lines, 98.44% branches; 26/30 and 18/20, six survivors explained in `doc/spec.rst` | R4 |

Each group's shift hold and shift IR:

| group | shift hold slow (ns) | shift hold fast (ns) | shift power at 1.25 x (mW) | shift IR VDD | shift IR VSS |
| --- | --- | --- | --- | --- | --- |
| 0 | 0.239 | 0.072 | 29.4 | 0.54% | 0.56% |
| 1 | 0.302 | 0.064 | 25.7 | 0.51% | 0.52% |
| 2 | 0.288 | 0.084 | 29.2 | 0.66% | 0.68% |
| 3 | 0.313 | 0.086 | 31.7 | 0.98% | 0.94% |

Shift IR figures are estimates at the typical corner (run R4).

### Release notes

Release 1.0 is commit 67b2a5c. Against R2 it brings the accumulator
pipeline of each antenna and the BIST row stages, the outline fixed at
freeze, buffer trees for scan_en and test_mode, read data flops at their
SRAM pins, repair in all four modes with extraction as sign-off does it,
antenna repair after every routing step, the register port's root balanced
on the routed database, and per-corner views. The hand-off views, timing,
IR and simulation excerpts are in `runs/r4_handoff.rst`.

### What is open

Run R5 (commit f742ef1, also from a clean checkout) followed the release
with the fixes below; its figures are in `runs/r5_after_release.rst`.

- Func and bist hold at SRAM data inputs: -0.117 ns on 6 endpoints in R4,
  -0.105 ns on 1 in R5 after a third routed repair pass.
- A few pins over the slew and load limits (7 and 4 to 7 in R5), and 3
  clock pins at 156 ps of slew at the typical corner in R5.
- The side keep-out of the SRAMs trades DRC against IR: 2 um gave VSS
  0.97% but 50 DRC markers at one SRAM gap (R4), 10 um gives clean DRC but
  VSS 1.86%, over the limit (R5). A strap pair placed inside each gap has
  not been tried.
- SRAM clock pins 0.155 to 0.303 ns ahead of the flop mean, against the
  plan's 0.25 to 0.35 ns.
- The crossings entry of the chain that ends on a register port flop now
  names the unit, and the recorded figures are not renewed.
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
scan shift netlist simulations. Run R4 took 102 minutes on 8 threads
(`runs/r4_release.rst`). `python3 scripts/excerpts.py base NAME OUT.rst`
then writes the hand-off excerpts of the run into `runs/`.

Single stages: `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `eco`, `final`, `reports`, `views`. Every stage reruns when
the content of its inputs changes. Results go to `build/`, which is best
made a link to a folder outside the checkout.
