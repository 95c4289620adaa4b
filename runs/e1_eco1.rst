E1: ECO 1 on the released database
===================================

ECO 1 (revision 0x4250_0101, ``doc/spec.rst``, section ECO 1) was applied
by ``flow/eco1.tcl`` to the final database of run R17. That database is
the one the release run R19 rebuilt: R19's databases equal R17's byte for
byte at every stage compared (``runs/r19_release.rst``). The script ran
outside make, on 4 threads, with the environment that ``make eco1`` gives
it; ORFS's final report and GDS steps and the extraction then ran as the
Makefile's ECO and views targets run them. Sign-off ran in the patched
copy of commit c6f8c98 (``make eco1-tree``, ``make eco1-ref``).

The ECO through ``make eco1`` at the Makefile's 8 routing threads has not
run yet. Its detailed route may then differ from this one in the
neighbouring nets it rewires.

Edit
----

The script found every gate and net it reuses from the register, port and
net names and checked each by its Liberty functions over all input
patterns (``eco1:`` lines of its log):

::

    eco1: list drop gate _60745_ (sg13g2_nand2_1), push start gate _70405_ (sg13g2_nand3_1)
    eco1: _22042_ computes ~room
    eco1: u_peak/list_drop computes list_done & ~room
    eco1: _30971_ computes ~(list_done & room)
    eco1: rdata_hold[0] reads access_rdata[0] from _57827_ ahead of wire12836
    eco1: access_addr != 0: _17894_
    eco1: eco1_no_room_net computes ~room'
    eco1: u_peak/list_drop computes list_done & ~room'
    eco1: _30971_ computes ~(list_done & room')
    eco1: net12835 computes the old read data bit | (access_addr == 0)
    eco1: 8 cells added, 1 removed, none resized, 23 fill cells removed
    eco1: 0 antenna repair rounds, no antenna violation

.. list-table::
   :header-rows: 1

   * - cell
     - master
     - place (um)
     - function
   * - eco1_sixteen_high
     - sg13g2_o21ai_1
     - 2597.52, 825.93
     - fifo_count + list_count = 16, where room is false
   * - eco1_sixteen_mid
     - sg13g2_nand2b_1
     - 2607.12, 841.05
     - same
   * - eco1_sixteen_low
     - sg13g2_a22oi_1
     - 2596.32, 829.71
     - same
   * - eco1_not_sixteen
     - sg13g2_nand3b_1
     - 2611.44, 837.27
     - same
   * - eco1_no_pop
     - sg13g2_nand3b_1
     - 2642.64, 863.73
     - NOT (the above AND rpt_valid AND rpt_ready)
   * - eco1_no_room
     - sg13g2_and2_1
     - 2572.56, 837.27
     - ~room', into the list drop gate _60745_
   * - eco1_push_start
     - sg13g2_nand2b_1
     - 2551.92, 825.93
     - ~(list_done & room'), in the site of the removed _70405_
   * - eco1_block_id
     - sg13g2_nand2b_1
     - 639.12, 342.09
     - read data bit 0 OR (access_addr = 0), ahead of rdata_hold[0]

The 23 fill cells under the new cells were removed and 4 one-site fill
cells put back in the gaps left. The 23 nets whose pins changed were
rerouted; the detailed router rewired 80 more around them, 103 in
sign-off's count. No other cell moved.

.. image:: e1_eco1_peak.png

The peak detector's part of the edit (``flow/picture.py`` with
``BOX="2540 815 2655 875" MARK=eco1_``, 0.1 um a pixel): new cells in
black, u_peak's named registers in magenta, other logic in grey, fill left
out. The ID cell sits by the register file (``e1_eco1_id.png``).

Sign-off
--------

``signoff run signoff/butare_ps_eco1.toml`` in the patched copy:

::

    PASS  equiv        6 of 6 items passed, 196 s
    PASS  frozen       7 of 7 items passed, 432 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for butare_ps_eco1: run once with --record, and commit it
    SIGNOFF FAIL butare_ps_eco1 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults

Every check but record passed, among them equiv (9,212 registers' next
states proved equal to the resynthesised patched RTL), gatesim (the 12
runs, the credit case inside ``ready`` among them, on the ECO's netlist
from four start states), DRC, LVS, antennas, IR and slack in every mode
and corner. Lock is not applicable in the copy, which has no locked files
beside it; the copy's ``signoff/`` equals the checkout's. A second whole
run with ``--record`` wrote the ECO's 17 figures to ``runs/signoff.csv``
and gave ``SIGNOFF PASS butare_ps_eco1: 29 passed; not applicable: lock,
rebuilt, levels, faults, record``.

ECO goals against the figures:

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - E1
   * - cells_added
     - at most 8
     - 8
   * - cells_removed
     - at most 1
     - 1
   * - cells_resized
     - 0
     - 0
   * - cells_moved
     - 0
     - 0
   * - nets_rerouted
     - at most 110
     - 103

Worst slack in ns, R17 (the base) / E1, from sign-off:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow
     - setup typical
     - setup fast
     - hold slow
     - hold typical
     - hold fast
   * - func
     - 0.137 / 0.137
     - 0.813 / 0.813
     - 1.028 / 1.028
     - 0.206 / 0.206
     - 0.121 / 0.121
     - 0.054 / 0.054
   * - bist
     - 0.137 / 0.137
     - 0.755 / 0.755
     - 0.993 / 0.993
     - 0.206 / 0.206
     - 0.121 / 0.121
     - 0.054 / 0.054
   * - shift
     - 0.412 / 0.412
     - 0.805 / 0.805
     - 1.028 / 1.028
     - 0.224 / 0.229
     - 0.121 / 0.121
     - 0.048 / 0.048
   * - capture
     - 0.412 / 0.412
     - 0.805 / 0.805
     - 1.028 / 1.028
     - 0.224 / 0.229
     - 0.121 / 0.121
     - 0.048 / 0.048

The changed paths, from ``flow/report_modes.tcl`` on the extraction of
each database (func mode):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup slow, R17 / E1
     - hold fast, R17 / E1
   * - u_peak/rpt_drop
     - 5.722 / 1.591
     - 0.329 / 0.330
   * - u_peak/push_active
     - 3.522 / 1.690
     - 0.281 / 0.277
   * - u_peak/list_valid
     - 2.896 / 0.810
     - 0.266 / 0.266
   * - u_reg_port/rdata_hold[0]
     - 1.531 / 1.291
     - 0.356 / 0.411

The least setup from rpt_ready (input delay 4.3 ns) is +0.810 ns, to
list_valid[2], through the hold buffer on rpt_ready's net and the new
eco1_no_pop and eco1_no_room. The slow-corner hold of shift and capture
moved from 0.224 to 0.229 ns on a path of the sample window that the ECO
does not touch; one of the rewired neighbouring nets is the likely cause,
and it was not traced.

The project's own checks on the ECO's database (``VARIANT=eco1
scripts/own_checks.sh``): 12 passed, 0 failed. Chains, stagger and flops are the
base's, as no flop was added. Shift hold per group at the fast corner is
0.063 / 0.074 / 0.056 / 0.031 ns (R17: 0.056 / 0.074 / 0.056 / 0.031).

Times
-----

``flow/eco1.tcl`` 24 min (1,438 s, most of it one detailed route of the
block), ORFS's final report and GDS 5 min, extraction 27 s, timing reports
3 min, sign-off 47 min and again 45 min with ``--record``, both on 4
cores beside the release run, own checks 21 min.

Not run or open
---------------

- ``make eco1`` and ``make eco1-signoff`` as targets of ``make signoff``
  (release 1.2) have not run.
- The detailed router rewires about 80 nets beside the 23 that the change
  needs; the goal allows for them, and no setting of the router prevents
  it.
- The credit case is the only bench case that tells the revisions apart;
  it runs inside the ``ready`` run, as the bench allows 12 runs.
