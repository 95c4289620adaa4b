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

**Run R17, one `make signoff` from a clean checkout, gives SIGNOFF PASS,
30 checks passed, and the project's own checks pass 12 of 12**
(`runs/r17_r18_hold_step.rst`, excerpts in `runs/r17_handoff.rst`). R17
started from an empty build folder in a fresh clone of commit da4ab2e. It
was stopped once in the routed repair and started again there, and once
more in the final stage (metal fill and GDS), where the clone was
fast-forwarded to commit 8cdae28, which carries the hold step after the
routed repair (commits d7350d5 and 8708bbd); make
then ran the hold step and every later stage, and reran no earlier stage,
since the content of their inputs had not changed. Every figure of R17
comes from a database that make built from committed files.

The hold step (`flow/hold_scan.tcl`, `flow/hold_eco.tcl`) reads hold at
every endpoint from the extraction of the routed repair's result in each
mode and corner and puts a delay cell in front of any pin under 0.03 ns.
In R17 it mended u_acc_a0_b0's write-data pin A_DIN[3], at -0.001 ns at
the slow corner on the extraction where the last routed pass had
estimated at least +0.207 ns; on R15's routed database (R18) it took the
fast-corner miss that failed R15 (-0.006 ns) to +0.033 ns, and sign-off
passed there too.

RTL freeze: the RTL was frozen at commit 89f71cf. The accumulator pipeline
of each antenna and the BIST row stages were added after freeze for R2's
setup misses, with an independent review (`doc/design_review.rst`).

Figures name the run in `runs/` that gave them.

| target | limit | measured | run |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,278 logic cells and 9,212 registers in the flow's synthesis | R17 |
| FILTER_CHIPS | 32 to 64 | 64 | S1 |
| throughput | 2,000 partials per 1,000 cycles | 2,000 | R17 (bench workload) |
| starting utilization | 52% | 52.32% at the floorplan; 53.19% placed, 56.35% routed (sign-off's count) | R17 |
| die | 1.6:1, at most 4,860,000 um2 | 2,774.88 x 1,751.40 um, 4,859,925 um2 | R17 |
| setup, every mode, slow corner | 0 ns | func and bist +0.137 ns, shift and capture +0.412 ns | R17 |
| hold, every mode and corner | 0 ns | func and bist +0.206 ns (slow), +0.121 ns (typical), +0.054 ns (fast); shift and capture +0.224, +0.121, +0.048 ns | R17 |
| flow's slack against sign-off's | within 25 ps | equal in every mode at the slow and fast corners | R17 |
| shift hold per group, Q to SI | 0.03 ns margin | slow 0.224 / 0.275 / 0.272 / 0.323, fast 0.056 / 0.074 / 0.056 / 0.031 ns | R17 |
| clock insertion, slow | 3.0 ns | 2.238 to 2.702 ns (fast 0.983 to 1.213) | R17 |
| clock skew, every clk pin | 0.6 ns | 0.464 ns slow, 0.230 ns fast (sign-off's clock_skew 0.370 ns); the flops alone spread 0.389 ns slow, against the plan's 0.25 ns (R8: 0.676 ns, a miss) | R17 |
| SRAM clock ahead of the flop mean, slow | 0.25 to 0.35 ns (plan) | 0.258 to 0.315 ns (R15: 0.182 ns at the least, a miss) | R17 |
| slew, load, fanout | Liberty's limits | 0 pins over; clock pin slew 53.5 ps at the typical corner (limit 150) | R17 |
| antenna ratio | kit's rules | clean | R17 |
| static IR per rail, workload | 1.6% | VDD 0.95%, VSS 1.01% (workload power 99.5 mW, typical corner) | R17 |
| shift IR per group at 1.25 x, 50% toggle | 2% | VDD / VSS 0.55 / 0.59, 0.51 / 0.54, 0.62 / 0.67, 0.94 / 0.96% | R17 (estimate: typical corner) |
| hold buffers | under 8% of cell area | 1.66% (1,076 cells, the hold step's one among them) | R17 |
| scan chains | 16, within 5% | 572 to 580 flops, groups of 2,288 / 2,293 / 2,290 / 2,318 | R17 |
| DRC, LVS | clean | clean (main deck), LVS clean | R17 |
| BIST and scan netlist simulations | pass | pass: 12 SRAMs through March C-, port faults set exactly their bits, every chain shifted with the stagger, reset from X, test mode | R17 |
| bench, coverage, mutants | 12 runs, 90%, survivors explained | 12 pass; 99.17% lines, 98.44% branches; 26/30 and 18/20, six survivors explained in `doc/spec.rst` | R17 |

Each group's shift hold and shift IR:

| group | shift hold slow (ns) | shift hold fast (ns) | shift power at 1.25 x (mW) | shift IR VDD | shift IR VSS |
| --- | --- | --- | --- | --- | --- |
| 0 | 0.224 | 0.056 | 29.3 | 0.55% | 0.59% |
| 1 | 0.275 | 0.074 | 26.6 | 0.51% | 0.54% |
| 2 | 0.272 | 0.056 | 29.5 | 0.62% | 0.67% |
| 3 | 0.323 | 0.031 | 32.2 | 0.94% | 0.96% |

Shift hold and shift IR come from run R17. Shift IR figures are estimates at the typical corner.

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
clocks into the plan's window (R16), the scan stitching repeats from run
to run, and a hold step on the extracted routed database mends the
endpoints whose routed hold falls short of the routed repair's estimates
(R17, R18).

### What is open

- R17 is not one uninterrupted `make signoff` of one commit: it was
  stopped twice and fast-forwarded from da4ab2e to 8cdae28 before the hold
  step (see Status). No run has yet gone from an empty build to sign-off
  in one invocation of the current flow.
- The routed repair's last pass still misjudges the hold of the SRAM
  write-data pins on its estimates: by 0.21 ns or more at the slow corner
  at u_acc_a0_b0's A_DIN[3] in R17, and by 0.06 ns at the fast corner at
  u_acc_a0_b1's A_DIN[3] in R15. The hold step mends these on the
  extraction; which edit of the pass moves them is not traced.
- Shift hold of group 3 at the fast corner is 0.031 ns (R17, at
  u_acc_a1_b0/rd_data[0]), just over the 0.03 ns margin. The hold step
  judges shift on sign-off's timing, where that path reads 0.048 ns, so
  it does not act on the group margin.
- The routed repair's functional pass still steps the SRAM clock pads on
  its estimates, which were up to 0.09 ns off the extraction (R14);
  `flow/sram_clock.tcl` then mends them on the extraction (R17: one pad
  taken out).
- The routed repair runs `repair_design` again on placement estimates
  where a global-route estimate stops it (RSZ-0074). In R14 to R17 this
  happened in the test and final passes.
- Each SRAM clock round and the hold step reroute a handful of nets but
  cost a detailed route over the whole block (16 and 18 minutes in R17).
- `flow/route_eco.tcl` and `flow/sram_clock.tcl` keep their own copies of
  the reroute and antenna loop that `flow/reroute.tcl` now holds for the
  hold step; moving them onto it reruns the routed repair, which no run
  has done yet.
- The flops spread 0.389 ns at the slow corner (R17), against the plan's
  0.25 ns. No check judges this budget; the skew check carries it.
- `runs/signoff.csv` holds the figures of an earlier run; R17's figures
  lie within its 2% (the record check passes), and it was not written
  again.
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
scan shift netlist simulations. Run R17's stages took about 5 h 10 min
in all on 8 threads, beside other runs, most of it in detailed routing
(50 minutes), the routed repair's three passes and SRAM clock rounds
(2 h 25 min) and the hold step (21 minutes), then sign-off (34) and the
own checks (23) (`runs/r17_r18_hold_step.rst`). `python3 scripts/excerpts.py base NAME OUT.rst`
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
