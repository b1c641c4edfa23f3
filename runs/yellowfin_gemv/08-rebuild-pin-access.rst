..
   ----------------------------------------------------------------------------
   08-rebuild-pin-access.rst
   Top rebuilt on a new machine: repair outside the router, pin access
   ----------------------------------------------------------------------------

==========================================
08 Rebuild, repair and pin access
==========================================

1. Run
======

The machine that held runs 06 and 07 was replaced, so both levels were built
again from the committed sources: the partition from its synthesis, and the
top with ``make top-route TOP_CORES=8`` on the partition's new early views.
Placement and the tree gave the figures of run 06 again (setup -64.5 ps after
placement, -54.8 ps and hold +9.0 ps after the tree), and the global route
those of run 07 (overflow 147, setup -177.6 ps on its estimate).

2. Repair inside the router's incremental mode
==============================================

With ``-allow_congestion`` on both incremental calls (record 07), the stage's
``repair_design`` had printed no iteration after 40 minutes. A stack of the
running process read::

    grt::FastRouteCore::check2DEdgesUsage()
    grt::FastRouteCore::getOverflow2Dmaze(int*, int*)
    grt::FastRouteCore::run()
    grt::GlobalRouter::findRouting(...)
    grt::GlobalRouter::updateDirtyRoutes(bool)
    est::EstimateParasitics::ensureWireParasitic(...)
    rsz::Resizer::resizeToTargetSlew(...)
    rsz::RepairDesign::makeRepeater(...)

Every repeater made the router route its nets again and then count the
overflow of the whole grid. With 3,168 slew violators this does not end in
useful time. The run was stopped, and since 42d3bac the global-route stage
reports the route's timing and leaves every repair to the ECO, which reads
extracted parasitics and routes the top again (``flow/yellowfin_gemv/eco.tcl``).

3. Pin access
=============

The first detailed route stopped in pin access::

    [ERROR DRT-0073] No access point for u_partition2/block_data[0] (gemv_partition).
    [ERROR DRT-0073] No access point for u_partition3/block_data[0] (gemv_partition).
    [ERROR DRT-0073] No access point for u_partition0/block_data[0] (gemv_partition).

The partition's M5 pins lie on its own M5 tracks (offset 0.012 um, pitch
0.048 um). Placed only on the site grid (0.054 um), the pin centres of
partitions 0, 2 and 3 fell 0.030, 0.024 and 0.042 um off the top's M5 tracks,
and only partition 1, whose pins fell on them, had no error. No supply wire of
M4 to M6 lies within 0.5 um of these pins. The top's macro script now places
each partition at the nearest place on both the site grid and the M5 tracks
(at most 0.16 um from its nominal place here), which leaves the channels at
10.42 to 10.84 um::

    Partition u_partition0 at 5.184 6.480 R0, pins on the M5 tracks
    Partition u_partition1 at 5.022 84.240 MY, pins on the M5 tracks
    Partition u_partition2 at 204.768 6.480 R0, pins on the M5 tracks
    Partition u_partition3 at 205.038 84.240 MY, pins on the M5 tracks

=====================================  ============
Figure                                 This run
=====================================  ============
Setup after the tree and its repair    -47.6 ps
Hold after the tree                    +7.1 ps
Global route overflow (15 iterations)  199
Setup on the route's estimate          -177.4 ps
Hold on the route's estimate           -50.6 ps
Slew violators on the estimate         3,116
=====================================  ============

The detailed route then passed pin access.
The detailed route then passed pin access, on 8 threads beside the
partition's ECO rounds:

====================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Iteration             0       1       2       3       4       5       6       7       8       9       10
====================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======
Violations            23,503  4,402   4,229   1,025   689     537     500     474     426     417     423
====================  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======  ======

From the eighth iteration the count stayed between 417 and 426 at about seven
minutes an iteration, and the route, which writes nothing until it ends, was
stopped in its twelfth. Since ddd2a0c the stage stops after ten iterations and
keeps its database (``routed_violations.odb``), so that the level can go on to
its final database, GDS and sign-off with the violations listed.
