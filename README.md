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

The picture is the GDS of run R2 (see `runs/`). The SRAMs stand in four
rows of three on the north, south and east edges, the window, code unit and
filters fill the west strip, and the peak detector sits by the east report
pins.

## Status

The block is not signed off. Run R2 (flow of commit a00917d) rebuilt it
from synthesis to GDS and ran every check of `signoff` and the project's
own checks. What they still miss is listed in `signoff/pending` and below.

RTL freeze: the RTL is frozen at commit 89f71cf. From there on an RTL
change needs a reason from a report, a review or a failing test.

Figures name the run in `runs/` that gave them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,072 in the flow's synthesis (33,765 in a standalone Yosys mapping) | R2, S1 |
| FILTER_CHIPS | 32 to 64 | 64 | S1 |
| throughput | 2,000 partials per 1,000 cycles | 2,000 | R2 (bench workload) |
| utilization at placement | 52% | 52.89% | R2 |
| die | 1.6:1 | 2,774.88 x 1,751.40 um | R2 |
| setup, slow corner, func, routed | 0 ns | -2.706 ns, 27 endpoints (accumulator read-add, BIST compare) | R2 |
| hold, func, three corners | 0 ns | -0.056 ns, 1 endpoint (an SRAM data input) | R2 |
| setup and hold, shift and capture | 0 ns | shift setup -2.63 ns (scan_en to clock-gate enables), hold -0.36 ns (clk to reg_clk paths on one scan clock), removal -0.13 ns | R2 |
| shift hold per group, Q to SI | 0 ns | slow 0.184 / 0.156 / 0.271 / 0.260, fast 0.027 / 0.011 / 0.037 / 0.041 ns | R2 |
| clock insertion, slow | 3.0 ns | 2.649 ns | R2 |
| clock skew, every clk pin, slow | 0.6 ns | 0.517 ns | R2 |
| SRAM clock ahead of the flop mean, slow | 0.25 to 0.35 ns (plan) | 0.168 to 0.353 ns | R2 |
| static IR per rail, workload | 1.6% | VDD 0.93%, VSS 1.46% at 96.4 mW (typical corner, workload window) | R2 |
| shift IR per group at 1.25 x, 50% toggle | 2% | worst 1.485% (group 3, VSS); 0.55 / 0.54 / 0.65 / 1.49% | R2 (estimate: typical corner, flow SPEF) |
| hold buffers | under 8% of cell area | 0.34% | R2 |
| scan chains | 16, within 5% | 16 of 558 to 570 flops, four groups of 2,248 / 2,237 / 2,235 / 2,277 | R2 |
| DRC, LVS | clean | clean (main DRC deck; extra rule sets left out above 10,000 cells, as at a release) | R2 |
| BIST and scan netlist simulations | pass | pass (BIST with port faults, reset from X, test mode, scan shift) | R2 |
| bench, coverage, mutants | 12 runs under 40 s, 90%, 26/30 and 14/20 | 12 pass; 99.10% lines, 98.37% branches; 26/30 and 18/20 | R2 |

### What is open

- Setup in func misses by 2.71 ns on the accumulator's read-add path and the
  BIST compare, which runs from one controller to the wrappers of all 12
  SRAMs. The routed repair recovers part of it (from -2.66 to -1.38 ns on
  its own parasitics) but not the rest.
- The flow repairs timing in func and bist only. In shift, scan_en reaches
  the clock-gate enables 2.63 ns late, and the clk to reg_clk paths of the
  register port, which are false in func, miss hold by 0.36 ns on the one
  scan clock. These need a repair pass with the test constraints.
- 92 pins break the slew limit (worst 6.24 ns, on test_mode's fanout), 43
  break the load limit, and 10 nets rerouted by the routed repair break the
  antenna rule, since that stage repairs no antennas yet.
- The register port's root is 0.74 ns from the core root's mean in the test
  modes after routing (limit 0.6 ns).
- R2's final database had 445 nets renamed by hand after a naming clash in
  the trunk script, which is now fixed; the block has not been rebuilt since
  (`runs/r2_signoff.rst`).
- The kit's extra DRC rule sets are left out, as a release does above
  10,000 cells: two of them did not finish in two hours on one thread.
- A dwell-end scan has no deadline bound when users in different phases end
  a few sample periods apart while others update.
- Each miss is listed in `signoff/pending` with its figure.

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

which runs the model tests, `signoff run signoff/butare_ps.toml --only
lock,design,bench,coverage,mutants`, the flow through global and detailed
placement with its constraint, macro and supply checks, `signoff run
--early` on the placed database, and the floorplan and scan chain checks.
It ends with a line `N passed, N failed`. `.ci/run` installs the Python
packages and calls it.

The whole sign-off is

    make signoff

which builds the block from synthesis to GDS (clock tree, global route,
detailed route, routed repair, fill), writes the hand-off views to
`build/views/base/` (GDS, LEF, Liberty at the slow, fast and typical
corners, netlist, SPEF and one SDC for each mode), runs `signoff run
signoff/butare_ps.toml` with every check in every mode and corner, and then
`scripts/own_checks.sh`: scan chains, placed utilization, hold-buffer area,
clock insertion and skew at each corner, shift hold per group at each
corner, shift IR per group, and the BIST, four-state reset, test-mode and
scan shift netlist simulations. Run R2 took about 80 minutes on 8 threads.

Single stages: `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `eco`, `final`, `views`. Every stage reruns when
the content of its inputs changes. Results go to `build/`, which is best
made a link to a folder outside the checkout.
