..
   ----------------------------------------------------------------------------
   14-eco-route-signoff.rst
   The ECO's route of run 13 to its last iteration, and its sign-off
   ----------------------------------------------------------------------------

=============================================
14 ECO route of run 13 and its sign-off
=============================================

1. Run
======

The machine kept run 13's build folder, but the session's stop had ended the
ECO's route restart (``make top-eco-route``, ``eco_route.tcl``) in its
seventh iteration. It was started again from the same repaired database
(``eco_repaired.odb``) at 258acac, on 10 threads, and ran all 15 of its
iterations (``-droute_end_iter 15``, which runs 16, numbered 0 to 15). It
shared the machine with the global routes of run 15 (record 15), and in its
last three iterations with that run's detailed route, so its iterations took
5 to 29 minutes each; it ran from 03:24 to 07:45.

The violations after each iteration were::

    38219 11186 8923 5885 4949 4580 4326 3886 3633 3275 3164 2996 2963 2814 2453 2155

The first six equal those of run 13's interrupted restart, so the route
repeats exactly. From the seventh iteration on it fell by 1 to 13% an
iteration, and it did not end clean. Sorted by place from its report
(``eco_route_violations.rpt``), none of the 2,155 is left in the channel
between the rows, where run 13's route before the ECO had 1,356; 2,104 lie in
the band at y 155 to 170 um, 2,060 of them at x 300 to 330 um, over the middle
of the north-east partition's shared pins. There the east column's copy of
the broadcast register stands over the north partition's pins and each bit
turns sideways to reach the south partition's pin on the other side of the
middle (record 15): 549 of the violations name an ``east_block`` net, and
most of the rest the repair buffers of those nets. By layer: M3 652, M4 482,
M5 353, M2 302, M6 143, V4 75, V3 73, M7 28, others 47. The stage then wrote its database with the violations
(``eco_route_violations.odb``, kept since 258acac for this purpose) and
stopped with an error, as it is meant to.

2. Sign-off of the unfinished ECO route
=======================================

The final stage took that database (``make top-views top-clock-layers
top-routed-picture TOP_FINAL_SOURCE=eco_route_violations TOP_CORES=8``), and
``signoff run`` ran on it from the main checkout with every group but
``mutants`` and ``coverage``, which read only the RTL, unchanged since run
13's full sign-off, where both passed. With ``--only`` the run is no sign-off.

The run (``signoff run ... -j 8 --out build/signoff/top14 --only ...``)
ended SIGNOFF FAIL with 20 groups passed; ``parasitics``, ``levels`` and
``record`` failed, and ``routing``, ``drc``, ``lvs``, ``slack``, ``clocks``
and ``electrical`` stayed open. Excerpts are in ``14-signoff.txt``.

The LVS group found 8,376 of the 93,827 nets open, and the parasitics group
the same 8,376 nets without parasitics at every corner::

    fail opens: 8376 of 93827 nets open: result_data[46] (wire84456/Y on M1
      at 16.670 197.406 um does not reach port result_data[46]), ...

Read back from the databases by a short OpenROAD script: the repaired
database holds 19,291 nets without wire, the 10,915 whose wires the ECO
destroyed and 8,376 that its repair created, and those 8,376 have no global
route guide either. The ECO's global route runs in the router's incremental
mode, started after the repair (the repair inside that mode had stopped on
RSZ-0074), so the router did not know the new nets, gave them no guide, and
the detailed router skipped them without a message. Its 2,155 violations
therefore count only the nets that it routed, and every timing figure of this
run reads those 8,376 nets without wire. The same held for run 13's ECO
route, which used the same repaired database.

A full global route on the repaired database (``global_route
-congestion_iterations 15 -allow_congestion``, 2 threads) left no net without
wire or guide (8,376 before, 0 after). The ECO stage and its restart now
check for such nets after their global route and take a full global route
when there are any, and they count the nets left without wire after the
detailed route and stop on any (``flow/stages/unrouted.tcl``). The check was
run on the unfinished ECO route's database, where it failed with 8,376 nets
(``net83475``, ``net83476``, ``net83477``, ...), and on run 13's route before
the ECO, where it passed with none. The corrected ECO has not been run.

With that caveat, the figures against run 13's sign-off of the route before
the ECO:

==================================  ====================  ====================
Figure                              Run 13 (route)        Run 14 (ECO, open)
==================================  ====================  ====================
Route violations (sign-off)         2,691                 2,177
Nets open (LVS)                     --                    8,376
LVS shorts                          246                   61
DRC markers                         242                   285
Setup, func, SS                     -217.3 ps             -65.7 ps
Hold, func, SS; FF                  -43.8 ps; -30.4 ps    +10.9 ps; +3.1 ps
Hold, shift, SS                     -138.5 ps             -132.0 ps
Data slew over 90 ps, SS            4,366 pins, 684.8 ps  210 pins, 256.7 ps
Clock slew, TT                      129.0 ps (43 pins)    113.7 ps (33 pins)
Port skew, SS                       54.7 ps (47.2)        44.1 ps (passes)
Static IR drop                      0.91%                 0.94%
Power                               47.7 mW (top alone)   267.1 mW (all levels)
==================================  ====================  ====================

The worst setup path now runs from ``result_ready`` to the merger's output
register (``u_merger/result_data[205]``, -65.7 ps, 141 endpoints). The worst
hold path is unchanged: ``scan_in[25]`` to ``u_merger/entries[3][127]`` in
shift (-132.0 ps); the ECO's repair reads the functional constraints alone,
which leave the scan ports without hold checks (see record 15 for the change
to the ECO). The worst data transition is at ``clk_tap_u_partition2/A``
(256.7 ps), the south-east tap's input, and at ``wire84815/A``. The DRC
markers and route violations lie at x 300 to 320 um, y 155 to 170 um. The
levels group's own item passed, since this run found the partition's passing
run in the same build folder, and it failed only on its pending row, which is
removed. The record group failed on cell area, setup and wire length against
run 13's recorded figures; ``runs/signoff.csv`` was not changed, since this
run's figures read 8,376 nets without wire.

3. Flat checks
==============

On the same database (``make check-clock_tree_flat check-flat_timing`` steps,
run by hand after the sign-off)::

    CHECK clock_tree_flat FAIL insertion=684.4ps,skew=132.8ps,transition=256.7ps
    FLAT mode=func corner=slow setup=-79.2 setup_tns=-7048.5 hold=4.5
    FLAT mode=func corner=fast setup=177.9 hold=3.1
    FLAT mode=shift corner=slow setup=500.8 hold=-125.5

The flat clock check's latest sink is ``u_partition2/u_blocks.next_block[590]``
(684.4 ps), its earliest ``u_partition3/u_unpacker.beat[23]`` (551.6 ps),
and its slowest transition the south-east tap's input (256.7 ps, 373.6 ps in
run 13). These figures, like the sign-off's, read the 8,376 open nets without
wire. The flat timing check had not printed its last line when this record was
written. The clock-layer report of the same database gave 93.2% of the trunk
wire on M6 and M7, against 95%.

4. Conclusion
=============

Run 13's floorplan does not route through its ECO: its route plateaued
near 2,200 violations on the nets that it routed, over the north-east
partition's shared pins, and the ECO left every net that its repair had
created unrouted. The flow's ECO is corrected for the second, and record 15
changes the broadcast registers for the first. Neither has been run through
the detailed route and the ECO yet.
