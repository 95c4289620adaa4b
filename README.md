# Butare-PS

Butare-PS is the uplink path searcher of a WCDMA NodeB channel card. It
correlates the 4-bit samples of two antennas with the long scrambling codes
of 15 users in two 64-chip matched filters, accumulates a 128-delay profile
for each user over a dwell of 1 to 8 frames, and sends up to six multipath
peaks per user and dwell to the finger manager. It is one flat block,
`butare_ps`, in IHP SG13G2 at 115.2 MHz, with 12 SRAMs, full scan in four
staggered shift groups, March C- memory BIST and a test data register that
the chip's TAP loads.

![Placed layout](runs/placed.png)

The placed layout above comes from run P2 (see `runs/`). SRAMs are grey,
the filters and code unit fill the west strip, and the peak detector sits by
the east report pins.

## Status

The block is not signed off. It is placed, but has no clock tree, routing
or GDS yet, and only the function checks of `signoff` have run on it.

Figures name the run in `runs/` that gave them. Runs P2 and C1 are of
commit ebd5b33.

| target | limit | measured | run |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 33,765 mapped (standalone Yosys); 37,024 in the flow | S1, P2 |
| FILTER_CHIPS | 32 to 64 | 64 (32 would give about 24,500 cells) | S1 |
| throughput | 2,000 partials per 1,000 cycles | 2,000 | bench workload |
| utilization at placement | 52% | 52.86% | P2 |
| die | 1.6:1 | 2,774.88 x 1,751.40 um | P2 |
| placed setup WNS, slow corner, func | no worse than -0.43 ns | +0.018 ns (TNS 0) | P2 |
| placed setup WNS, slow corner, bist | no worse than -0.43 ns | +0.041 ns (TNS 0) | P2 |
| setup and hold closed in all four modes, routed | 0 ns | not run (no clock tree or routing) | |
| clock insertion and skew | 3.0 ns and 0.6 ns | not run | |
| static IR per rail | 1.6% at the workload's power | not run | |
| hold buffers | under 8% of cell area | not run | |
| bench runs | 12 pass, under 40 s | 12 pass, 25 to 34 s | C1 |
| mutants | 26 of 30 and 14 of 20 caught | 26 of 30 and 17 of 20 | C1 |
| coverage | 90% of lines and branches | not run in CI yet | |

### What is open

- Scan chains are not stitched, and the clock-gate groups are far from a
  quarter of the flops each (`signoff/pending`).
- Clock tree, hold repair, routing, GDS, the hand-off views and a whole
  sign-off run have not been done. The own scripts for scan shift and BIST
  netlist simulation, clock skew, hold-buffer area and shift IR are not
  written yet.
- The mutant draw over all modules passes with no margin. The scan stagger
  and test-enable paths survive, because the RTL bench cannot shift scan
  chains.
- A dwell-end scan has no deadline bound when users in different phases end
  a few sample periods apart while others update.
- The RTL is not frozen.

## Repository

| folder | contents |
| --- | --- |
| `doc/` | specification (`spec.rst`), port and register interface (`interface.rst`), integration notes, design review table |
| `rtl/` | SystemVerilog, one module per file, with wrappers for SRAMs, clock gates, clock muxes and synchronizers |
| `model/` | bit-exact reference model in Python and its tests |
| `tb/`, `tests/` | self-checking top-level testbench, case generator and generated cases (`tests/cases/`) |
| `sdc/` | constraints for the modes func, shift, capture and bist |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks and Python floorplan scripts |
| `signoff/` | sign-off configuration, the specification's limits and the open items (`pending`) |
| `scripts/` | the project's own checks and the CI script |
| `runs/` | table of runs, run records and pictures |

## Tools

The project uses the installed tools of the machine and its own files only:

- `signoff`, the sign-off command. Only its verdict SIGNOFF PASS signs the
  block off. The project does not copy, wrap or test its checks.
- OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
  Verilator and the IHP SG13G2 PDK (`$PDK_ROOT`).
- Python 3 with numpy and pytest (`.ci/run` installs the last two).

## Running

The test command is

    make ci

which runs the model tests, `signoff run signoff/butare_ps.toml --only
lock,design,bench,mutants`, the flow through global and detailed
placement with its constraint, macro and supply checks, `signoff run
--early` on the placed database, and the floorplan check. It ends with a
line `N passed, N failed`. `.ci/run` installs the Python packages and calls
it.

Single stages: `make synth`, `make floorplan`, `make place`, `make report`
(placed timing by mode), `make early`, `make check-floorplan`. Every stage
reruns when the content of its inputs changes. Results go to `build/`, which
is best made a link to a folder outside the checkout.
