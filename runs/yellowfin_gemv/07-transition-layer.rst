..
   ----------------------------------------------------------------------------
   07-transition-layer.rst
   Top global route: M7 over the partitions, and the incremental route
   ----------------------------------------------------------------------------

==========================================
07 M7 as a transition layer
==========================================

1. Probes
=========

Three global routes with three congestion iterations, allowed to end
congested, ran on the placed and the clock-tree databases of top run 06, at
617021d with the stage's settings, to find why the router offered 4 of M7's 9
tracks a gcell over a partition (run records 05 and 06). No database of theirs
went further.

===============================================  =====================
Probe                                            M7 capacity (tracks)
===============================================  =====================
Stage settings, supply wires in place            1,717,464
Supply wires of M7 and above removed             1,963,068
Stage settings, M7 adjustment -1.0               3,434,928
Region adjustment 0.5 over the free M7 regions   14.7 million
===============================================  =====================

With every supply wire gone the router still kept 29% of M7 (about 2.75
million tracks in all) back, all of it in gcells over a partition. The
router's layer set-up marks a layer whose default via is wider than 0.8 of
its track pitch as a transition layer and halves its capacity in every gcell
over an obstruction on the layer below; the partition's abstract obstructs
M6 over its whole outline, and floor(9 x 0.5) is the 4 seen in record 05.
A negative layer adjustment raises the capacity in this version of the
router, while its region adjustment multiplied the layer's capacity ninefold
instead of adjusting it, so the region probe was discarded.

2. Fix
======

``flow/yellowfin_gemv/grt_capacity.tcl`` holds the top's global-route
capacities for the route and the ECO. M7 is raised by half, to 6 tracks a
gcell over the partitions, which fits the block-data and weight nets that must
cross there, at the price of offering 13 of 9 tracks where there is no
obstruction below; there M3 and M5 carry most vertical wire, and the detailed
route has the real 9.

3. Global route (run 07)
========================

``make top-grt TOP_CORES=8`` on the clock-tree database of run 06:

=====================================  ============  ============
Figure                                 Run 06        Run 07
=====================================  ============  ============
M7 adjustment                          0             -0.5
Overflow after 15 iterations           240           147
  of which M6 / M7                     138 / 61      91 / 49
Wirelength (um)                        1,300,000     1,130,000
Worst setup on the route's estimate    -1,377 ps     -177.6 ps
Worst hold on the route's estimate     --            -60 ps
=====================================  ============  ============

The rest of the overflow lies at x 260 to 300 um, y 140 to 220 um, the band
west of the SRAM row, where the SRAMs' read and write data cross.

The stage then failed in its repair: ``global_route -end_incremental``
stopped with ``GRT-0232 Routing congestion too high`` after the repair. The
first route was allowed to end congested, but the incremental calls reset
that tolerance, so the router ripped up every net through a full gcell and
gave up. No grt.odb was written.

4. Next
=======

Both incremental calls of the global-route and ECO stages name
``-allow_congestion``, so the route keeps the overflow of the first route for
the detailed router to resolve. The machine that held runs 06 and 07 was
replaced before the stage ran again, so both levels are built again from the
committed sources.
