R19: release 1.1
================

R19 is one ``make signoff`` of commit 4392972 in a fresh clone, started
at 12:41 UTC with an empty build folder (a link to a new folder under
``/var/cache``) and run to the end without a restart. The machine has 15
cores and 47 GB. Commit 4392972 is release 1.1.

Verdicts
--------

::

    make signoff, 12:41:10 to 17:20:22 UTC (4:39:12), exit status 0
    SIGNOFF PASS butare_ps: 30 passed; not applicable: frozen, rebuilt, levels, faults
    own_checks: 12 passed, 0 failed

    signoff run signoff/butare_ps.toml --record, on the same build, 16:59 to 17:28
    SIGNOFF PASS butare_ps: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

    signoff run signoff/butare_ps.toml --release, on the same build, with
    the renewed runs/signoff.csv, 17:28 to 17:53
    SIGNOFF PASS butare_ps: 30 passed; not applicable: frozen, rebuilt, levels, faults

Other work ran on the machine beside R19, so its stage times are longer
than on an idle machine: timing analysis sessions of 2 threads for the two
findings below, a second flow run that rebuilt the base up to detailed
routing for about 30 minutes on 8 threads (a test of the ECO targets, from
about 13:45 to 14:15), the ECO run E1 on 4 threads (13:51 to 14:15), E1's
two sign-off runs on 4 cores and its own checks (14:36 to 16:20), and CI.
None of them writes R19's files, and every stage runs on pinned
threads, so the databases do not depend on them (see the comparison with
R17 below).

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - ended (UTC)
     - time (min:s)
   * - synthesis
     - 12:41:56
     - 0:48
   * - floorplan, scan swap, SRAMs, pins, grid
     - 12:42:20
     - 0:24
   * - global placement, scan stitching, test trees
     - 12:44:32
     - 2:12
   * - detailed placement, setup repair
     - 12:47:19
     - 2:47
   * - clock tree, test-mode repair
     - 12:58:09
     - 10:50
   * - global route
     - 13:04:20
     - 6:11
   * - detailed route
     - 13:50:01
     - 45:41
   * - routed repair: functional pass 45:24, test pass 29:56, SRAM clock
       round 1 13:27, final pass 39:43, SRAM clock round 2 0:29, with
       extractions and fill
     - 16:01:18
     - 2:11:17
   * - hold step (``hold_eco`` 15:08)
     - 16:19:13
     - 17:55
   * - fill, final database, GDS
     - 16:24:17
     - 5:04
   * - extraction and timing reports
     - 16:26:43
     - 2:26
   * - views
     - 16:32
     - about 5:30
   * - sign-off (``signoff run``, 8 cores)
     - 16:58:08
     - 25:42
   * - own checks
     - 17:20:20
     - 22:12

The largest single process of the run held 8.4 GB (8,409,080 kB of
resident memory, from ``/usr/bin/time -v make signoff``). The machine's
used memory, with the other work beside R19, peaked at 22.1 GB.

Databases against R17
---------------------

R17 built the same stages from commit da4ab2e, fast-forwarded to 8cdae28
before the hold step, and 4392972 changes no stage input since 8cdae28.
Every database that both runs kept is identical:

.. list-table::
   :header-rows: 1

   * - database
     - SHA-256 (first 16 digits), R17 and R19
     - bytes
   * - 1_synth.odb
     - d62d3733af7bccbf
     - 22,007,561
   * - 2_floorplan.odb
     - 4616bc055881e064
     - 25,269,668
   * - 3_place.odb (placed)
     - c51767241d7d9fda
     - 26,794,918
   * - 4_cts.odb
     - 8d04efef54ec5477
     - 28,629,720
   * - 5_1_grt.odb
     - 77b00881de0b78d1
     - 51,541,068
   * - 5_2_route_unrepaired.odb (detailed route)
     - c19e61e8414d9ec8
     - 71,862,696
   * - route_repaired.odb (routed repair)
     - 670a4f7f3686c71a
     - 185,870,881
   * - 5_route.odb (hold step)
     - 80dacfba6859fa74
     - 185,891,602
   * - 6_final.odb (final)
     - 80dacfba6859fa74
     - 185,891,602
   * - 6_final.v
     - 2bbf51e0614b8801
     - 7,221,015

The GDS (88,226,400 bytes in both) differs only in the date fields of its
library record and of 356 structure records, which hold the time each was
written. With the seeds fixed and the threads pinned, the flow gave the
same databases, so every figure of R17 holds for R19 and the other way
round. The hold step of both runs put one delay cell in front of
u_acc_a0_b0's A_DIN[3] (``hold_eco: 1 delay cells put in``).

Views
-----

``build/views/base`` as make wrote it:

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - butare_ps.gds
     - 88,226,400
   * - butare_ps.lef
     - 28,403
   * - butare_ps.v
     - 7,221,015
   * - butare_ps_slow.lib, butare_ps_fast.lib, butare_ps_typ.lib
     - 137,868, 137,868, 137,866
   * - butare_ps_slow.spef, butare_ps_fast.spef, butare_ps_typ.spef
     - 60,268,752, 60,268,752, 60,268,749
   * - butare_ps_func.sdc, butare_ps_bist.sdc
     - 75,383 each
   * - butare_ps_shift.sdc, butare_ps_capture.sdc
     - 762,538, 77,093

The layout picture ``routed.png`` drawn from R19's GDS is byte for byte
the one drawn from R17's.

Finding 1: group 3's shift hold at the fast corner
--------------------------------------------------

``scripts/shift_hold.tcl`` reads 0.031 ns at
``u_acc/u_acc_a1_b0/rd_data[0]$_DFF_P_/SCD`` from scan_in[12], sign-off
0.048 ns at the same pin. Both paths launch on the rising edge of scan_clk
and capture on the same edge (a hold check), both use 0 ns of minimum input
delay, the same data path (0.158 ns from scan_in[12] through
scan_in_buffer_12) and the same capture clock arrival at the register
(1.741 ns late). The input delay of every scan_clk input is given in
``sdc/butare_ps.sdc`` against a reference register whose clock arrival is
nearest the mean arrival of the scan_clk registers, and the two reports
take different reference registers:

.. list-table::
   :header-rows: 1

   * - term (ns, fast corner)
     - own check
     - sign-off
   * - reference register
     - u_mbist/u_run_sync/q
     - u_acc/u_square_a1_q/partial_sum[19]
   * - its midway clock arrival (mean of the registers: 1.6405)
     - 1.6227
     - 1.6405
   * - launch (its early arrival)
     - 1.5412
     - 1.5581
   * - data arrival at SCD
     - 1.6992
     - 1.7161
   * - data required (1.7414 + 0.050 - 0.1231)
     - 1.6682
     - 1.6682
   * - slack
     - 0.0310
     - 0.0479

The own check reads ``sdc/shift.sdc`` before the parasitics, so it picks
the reference register on a clock tree without wires, where u_run_sync was
nearest the mean (1.0595 ns unloaded). Sign-off and the hold step read the
parasitics first and pick the register nearest the loaded mean. The
tester's timing in ``doc/integration.rst`` counts scan_in from the mean
arrival of scan_clk at the block's registers (1.640 ns at the fast
corner), which is sign-off's reference. Sign-off's 0.048 ns is therefore
the figure that matches the tester, and the own check's 0.031 ns is
0.017 ns pessimistic. With the parasitics read ahead of the constraints,
and nothing else changed, the own check gives 0.048 ns at group 3 (and
0.072 ns at group 2, where it logs 0.056 ns). Group 3 keeps 0.048 ns
against the 0.03 ns margin, and the hold step, which reads sign-off's view,
has nothing to mend there. Both views also carry 0.094 ns of pessimism
from the clock trunk that the reference and capture registers share, which
the input delay's reference does not remove. ``scripts/shift_hold.tcl`` is
left as it is in release 1.1 and stands in the open items.

Finding 2: the final routed pass's hold estimate at A_DIN[3]
------------------------------------------------------------

The routed repair's final pass logged the slow hold WNS of func at
u_acc_a0_b0's A_DIN[3]:

::

    route_eco: func after repair, slow, setup WNS 0.186 ns, hold WNS 0.207 ns

and the extraction of its result read -0.001 ns there. The pass was
rebuilt outside make on R19's copy of its input database (taken while the
pass ran), and the rebuild gave every logged line of the pass and the
placement of R17's result. The error lies entirely in the data path. The
SRAM clock pin arrives at 2.2685 ns in the pass and 2.2690 ns on the
extraction, and the SRAM clock round after the pass made no change
(``sram_clock: no change``).

The pass's hold repair put a buf_16 (hold13144) between u_acc/sum_a0[3]
and the two far loads of its net, at (1155.84, 1285.20), inside the
footprint of u_acc_a0_b2's SRAM. It timed the buffer's nets from there,
with 0.20 pF of wire on the buffer's output. ``detailed_placement`` then
moved it 121 um south, below the SRAM, and the nets were routed from
there. In the pass's view the buffer was a hold fix at the fast corner;
on the routed wires it takes a long wire off the flop and makes the path
faster at both corners:

.. list-table::
   :header-rows: 1

   * - A_DIN[3] hold slack (ns)
     - slow
     - fast
   * - start of the final pass, extracted
     - +0.369
     - +0.108
   * - after the pass's hold repair, its own estimate
     - +0.207
     - +0.157
   * - the same cells, nets estimated again in place
     - +0.117
     - +0.092
   * - the cells at their legal places, nets estimated again
     - +0.023
     - +0.063
   * - routed and extracted (hold step's view, sign-off's)
     - -0.001
     - +0.018

The same pass put 10 of its 22 hold cells and one drive buffer inside
u_acc_a0_b2's footprint, and legalization moved them 26 to 129 um. At 61
SRAM input pins at the slow corner and 29 at the fast corner its estimate
read more than 0.05 ns above the extraction, up to 0.38 ns. Any of these
would remove the cause: legalize right after each hold repair and repair
again on estimates from the legal places; keep the repair's new cells out
of the SRAM footprints (placement blockages over the macros during the
routed repair); or estimate again the nets of every cell that legalization
moves by more than a few rows. Release 1.1 keeps the hold step as the
safeguard, and it mended this pin in both R17 and R19.
