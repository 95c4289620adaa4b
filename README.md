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

The picture is the GDS of release 1.2, run R20 (`flow/gds_picture.py`, see `runs/`). The SRAMs
stand in four rows of three on the north, south and east edges, the window,
code unit and filters fill the west strip, and the peak detector sits by
the east report pins.

## Status

**Release 1.2 is revision 0x4250_0102: release 1.1 with ECO 1 and ECO 2.
Run R20 built it with make from an empty build folder in a fresh clone
(release 1.1 and ECO 1 at commit cb04874, ECO 2 and `make signoff` at
c803d82, which changes no input of the earlier stages). Sign-off of ECO 2
(`signoff/butare_ps_eco2.toml`) passes 29 checks, failing only the record
check for want of a row in `runs/signoff.csv`; with `--record` it gives
SIGNOFF PASS, and the project's own checks pass 12 of 12**
(`runs/r20_release12.rst`, excerpts in `runs/r20_handoff.rst`). On the
same build at commit 163dc83, `signoff run --release` gives **SIGNOFF PASS
with 30 checks passed**, the record check against the renewed
`runs/signoff.csv` among them. The patched copies of c803d82, 163dc83 and
43739e9 differ only in document text.

Release 1.1 (commit 4392972, run R19, revision 0x0100) and ECO 1
(revision 0x0101, run E1) each signed off in their own configuration.
R20 rebuilt release 1.1's final database byte for byte, and ECO 1 made
the same edit through make as in E1. Three faults of those revisions are
mended by ECO 2 (`doc/spec.rst`, section ECO 2):

- A bist_run held at 1 through rst_n starts a new BIST run after the
  reset. The testbench's `bist` run shows it on revision 0x0101.
- rst_n's asynchronous assertion reaches reg_clk registers of the
  register port as data, so an access in flight when rst_n falls can be
  acknowledged and performed again, or acknowledged with the previous
  read data. With the current crossing entries the crossing check fails
  on release 1.1's final netlist.
- Release 1.1's sign-off left the clock gates' SCE pins untimed in shift:
  its constraints held every SCE pin at 1, so no check ended at a clock
  gate's SCE pin in any mode. On its database these pins meet setup and
  hold in every group (table below, own check with ECO 2's constraints,
  R20); the least are 0.484 ns of hold at the fast corner and 0.167 ns of
  setup at the slow corner.

The hold step (`flow/hold_scan.tcl`, `flow/hold_eco.tcl`) reads hold at
every endpoint from the extraction in each mode and corner and puts a
delay cell in front of any pin under 0.03 ns. In release 1.1 it mended
u_acc_a0_b0's write-data pin A_DIN[3]; after ECO 2's edit it found no pin
under 0.03 ns.

RTL freeze: the RTL was frozen at commit 89f71cf. The accumulator pipeline
of each antenna and the BIST row stages were added after freeze for R2's
setup misses, with an independent review (`doc/design_review.rst`). Since
release 1.1 the RTL changes only as ECO patches in `eco/`.

Figures name the run in `runs/` that gave them. Release 1.1's figures
come from run R19 and release 1.2's from run R20; "same" means equal to
release 1.1's figure.

| target | limit | release 1.1 (R19) | release 1.2 (R20) |
| --- | --- | --- | --- |
| cells (buffers and ties aside) | about 33,000 | 37,278 logic cells and 9,212 registers in the flow's synthesis | 37,343 logic cells and 9,212 registers in the synthesis of revision 0x0102; ECO 1 added 8 cells and removed 1, ECO 2 added 2 and removed 1 |
| FILTER_CHIPS | 32 to 64 | 64 (S1) | same |
| throughput | 2,000 partials per 1,000 cycles | 2,000 (bench workload) | same |
| starting utilization | 52% | 52.32% at the floorplan; 53.19% placed, 56.35% routed (sign-off's count) | same placement; 56.35% routed |
| die | 1.6:1, at most 4,860,000 um2 | 2,774.88 x 1,751.40 um, 4,859,925 um2 | same |
| setup, every mode, slow corner | 0 ns | func and bist +0.137 ns, shift and capture +0.412 ns (clock gates' SCE not timed) | func and bist +0.137 ns, shift +0.167 ns (a clock gate's SCE), capture +0.412 ns |
| hold, every mode and corner | 0 ns | func and bist +0.206 ns (slow), +0.121 ns (typical), +0.054 ns (fast); shift and capture +0.224, +0.121, +0.048 ns | same |
| flow's slack against sign-off's | within 25 ps | equal in every mode at the slow and fast corners | equal in every mode at the slow and fast corners |
| shift hold per group, Q to SI | 0.03 ns margin | slow 0.224 / 0.275 / 0.272 / 0.323, fast 0.056 / 0.074 / 0.056 / 0.031 ns (own check; sign-off reads 0.048 ns at group 3's worst pin, see What is open) | same |
| clock gate SCE setup and hold in shift, per group | 0.03 ns margin | not timed by its sign-off | hold slow 2.312 / 1.324 / 1.735 / 2.347, fast 0.838 / 0.484 / 0.643 / 0.822 ns; setup slow 1.869 / 1.224 / 0.201 / 0.259 ns (own check; sign-off 0.167 ns at group 2's worst pin) |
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
| bench, coverage, mutants | 12 runs, 90%, survivors explained | 12 pass; 99.17% lines, 98.44% branches; 26/30 and 18/20, six survivors explained in `doc/spec.rst` | 12 pass, with the credit case and the rst_n during BIST test; 99.17% lines, 98.44% branches; 26/30 and 18/20 |
| ECO size | each ECO's goals | | ECO 2: 2 added, 1 removed, 0 resized, 0 moved, 83 nets rerouted (goals 2, 1, 0, 0, 90) |

Each group's shift hold, clock gate SCE timing and shift IR in release
1.2 (release 1.1 the same, its SCE pins measured with ECO 2's
constraints):

| group | shift hold slow (ns) | shift hold fast (ns) | SCE hold slow / fast (ns) | SCE setup slow (ns) | shift power at 1.25 x (mW) | shift IR VDD | shift IR VSS |
| --- | --- | --- | --- | --- | --- | --- | --- |
| 0 | 0.224 | 0.056 | 2.312 / 0.838 | 1.869 | 29.3 | 0.55% | 0.59% |
| 1 | 0.275 | 0.074 | 1.324 / 0.484 | 1.224 | 26.6 | 0.51% | 0.54% |
| 2 | 0.272 | 0.056 | 1.735 / 0.643 | 0.201 | 29.5 | 0.62% | 0.67% |
| 3 | 0.323 | 0.031 | 2.347 / 0.822 | 0.259 | 32.2 | 0.94% | 0.96% |

Shift hold, SCE timing and shift IR come from run R20
(`scripts/shift_hold.tcl`, `scripts/shift_ir.tcl`). Shift IR figures are
estimates at the typical corner.

### Release notes

Release 1.2 is revision 0x4250_0102, built and signed off by run R20
(`runs/r20_release12.rst`). It is release 1.1 with two ECOs on its
layout: ECO 1 gives a list that completes while a word is taken at the
report port credit for that word, and ECO 2 keeps rst_n from starting
BIST through a held bist_run, brings rst_n's assertion into the reg_clk
half of the register port through its synchronizer, and times the clock
gates' SCE pins in shift. ECO 1 was never released on its own. Its
patch and script build the layout that ECO 2 edits; its own sign-off
(`make eco1-signoff`) and CI checks ran at commit cb04874 and are no
longer part of `make signoff` or CI. The release's hand-off views are in
`build/views/eco2/`.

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

- ECO 1's and ECO 2's sign-offs run in the patched copies
  `build/eco1/tree` and `build/eco2/tree`, which have no locked files
  beside them, so their lock check is not applicable. The copy's
  `signoff/` must equal the checkout's, and CI's lock check on the base
  covers the locked files.
- The detailed router rewires nets beside those whose pins an ECO changes
  (73 beside ECO 2's 10 in R20, about 80 beside ECO 1's 23). Each ECO's
  goal allows for them, since no setting of the router keeps them.
- At rst_n's assertion, the clk half's request synchronizer and
  acknowledge clear together, so the enable of the read data's clock gate,
  request & ~acknowledge, can glitch high for an instant. If that meets a
  clk edge, rdata_hold can load while the access's acknowledge is already
  on its way to reg_clk, and the read is answered with wrong data. This
  follows from reading the RTL; no simulation shows it and it is not
  mended. It lies inside the clk domain, not on the path that ECO 2 mends.
- The clock gates' SCE pins of group 2 get scan_en through a chain of
  seven one-drive fanout buffers, which leaves 0.167 ns of setup at the
  slow corner with the tester's 8 ns scan_en budget (R20). The tester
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
  minutes in R19 and E1; ECO 1 6 and ECO 2 5 minutes in R20 on a lightly
  loaded machine).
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
| `signoff/` | sign-off configurations of the base, ECO 1 and ECO 2, the settings they share, the specification's limits and the open items (`pending`) |
| `eco/` | ECO patches to the released RTL, model, testbench, documents and constraints (`eco1.patch`, `eco2.patch`) |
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
It also applies ECO 1 and ECO 2 (`eco/eco1.patch`, `eco/eco2.patch`) to a
copy of the checkout in `build/eco2/tree` and runs the copy's model tests,
its testbench with the port monitors, and `signoff run
signoff/butare_ps_eco2.toml --only lock,design,bench,coverage,mutants` in
the copy. It ends with a line `N passed, N failed`. `.ci/run` installs the
Python packages and calls it.

The whole sign-off is

    make signoff

which builds release 1.1 from synthesis to GDS (clock tree, global route,
detailed route, routed repair, hold repair on the extracted routed
database, fill), runs ECO 1 and then ECO 2 on it, and signs off ECO 2,
revision 0x4250_0102 (`make eco2-signoff`). ECO 2's stage runs
`flow/eco2.tcl` on ECO 1's final database, tables hold at every endpoint
in every mode and corner on the edited database's extraction with ECO 2's
constraints, mends any pin under 0.03 ns with the hold step's script, and
writes the final database and GDS of the variant `eco2`. In the patched
copy `build/eco2/tree`, whose constraints ECO 2 changes, make then
extracts the final database at each corner as sign-off does, writes the
flow's timing report for each mode and corner to `build/reports/eco2/` and
the hand-off views to `build/views/eco2/` (GDS, LEF, Liberty at the slow,
fast and typical corners, each written in a session of its own, netlist,
SPEF at each corner and one SDC for each mode), runs `signoff run
signoff/butare_ps_eco2.toml` with every check in every mode and corner,
and then `VARIANT=eco2 scripts/own_checks.sh`: scan chains, placed
utilization, hold-buffer area, clock insertion and skew at each corner,
shift hold and the clock gates' SCE setup and hold per group at each
corner, shift IR per group, and the BIST, four-state reset, test-mode and
scan shift netlist simulations. Every part runs even when one before it
fails, and the command fails if any part failed. In run R20, on 8
threads on a lightly loaded machine, release 1.1 and ECO 1 took 1 h
47 min (detailed routing 20 minutes, the routed repair 52), ECO 2 10
minutes, and ECO 2's views, sign-off (20 minutes) and own checks 31
minutes (`runs/r20_release12.rst`).
`python3 scripts/excerpts.py VARIANT NAME OUT.rst` then writes the
hand-off excerpts of a run into `runs/`.

`make base-signoff` signs off release 1.1 alone (`signoff/butare_ps.toml`,
views in `build/views/base/`), and `make eco1-signoff` ECO 1 alone
(`signoff/butare_ps_eco1.toml`). Neither is part of `make signoff` or CI
any more. Both passed at commit cb04874 (runs R19 and E1). With the
current crossing entries both fail the crossing check on
`u_port_core_reset`, which is one of the faults that ECO 2 mends.

Single stages: `make synth`, `floorplan`, `global-place`, `place`, `cts`,
`global-route`, `route`, `eco`, `hold`, `final`, `reports`, `views`, for
ECO 1 `eco1-tree`, `eco1-ref`, `eco1`, `eco1-views`, and for ECO 2
`eco2-tree`, `eco2-ref`, `eco2`, `eco2-views`. Every stage reruns when the
content of its inputs changes. `make eco1-patch ECO1_SOURCE=DIR` writes
`eco/eco1.patch` from the uncommitted changes of the checkout DIR, and
`make eco2-patch ECO2_SOURCE=DIR` writes `eco/eco2.patch` from those of a
checkout whose last commit applies `eco/eco1.patch`. Results
go to `build/`, which is best made a link to a folder outside the checkout.
