..
   ----------------------------------------------------------------------------
   11-facing-srams.rst
   SRAMs in two facing groups, channel taps and a full ECO route
   ----------------------------------------------------------------------------

===================================================
11 Facing SRAM groups, channel taps, full ECO route
===================================================

1. Causes taken from run 10
===========================

* Detailed route: 329 of run 10's 375 violations lay within 20 um of the first
  SRAM's west edge, on M6, where the write and read data of the four SRAMs
  east of it crossed it (top run record 10, section 5).
* Worst setup before the ECO (-280.8 ps): ``u_broadcast/east_block[584]``,
  left to the placer at x 373.7 um, to the south-east partition's block pin,
  with a clock transition of 293 ps at that partition's clock pin after 88 ps
  of wire from its tap on the trunk line, 80 um away.
* ECO: the incremental route of the 8,391 touched nets stopped twice, after
  its fourth iteration, with a broken net (DRT-0206, ``u_broadcast/net62996``
  "1 pin not visited"), in both sessions at the same point (record 10,
  section 6).

2. Changes
==========

=====================================================  ====================
Change                                                 Commit
=====================================================  ====================
SRAMs in two groups whose pins face each other: the    99a94b1
first two mirrored from 108 um east of the core's
west edge, the other three at the east end in R0
East broadcast register set over the block pins of     99a94b1
the north-east partition, as the west one is
South-row clock taps in the channel over their         99a94b1
partition's clock pin
Delay buffers ahead of a south-row tap on the trunk    99a94b1
line, not in the channel
ECO: every signal wire destroyed after the repair,     99a94b1
new global route, full detailed route
Route before the ECO stops after four iterations       (see section 5)
Channel check lists the region between facing SRAMs    99a94b1
apart; fault case with a widened SRAM gap
=====================================================  ====================

The die, the partitions' places and the bump plan are those of run 10 (the
bump plan regenerated from this placement is unchanged).

3. Placement and clock tree
===========================

``make top-grt TOP_CORES=8`` from synthesis (settings changed). The SRAMs
stand at x 121.662 and 149.202 um (MY) and 328.914, 356.454 and 383.940 um
(R0), their bottom edge at 174.960 um. Both broadcast registers were set over
their north partition's pins from y 153.360 um up.

================================  ===========  ===========
Figure                            Run 10b      Run 11
================================  ===========  ===========
Placement HPWL                    798.8 mm     778.3 mm
Setup after placement repair      -33.5 ps     -59.9 ps
TNS after placement repair        -11,251 ps   -158 ps
Failing endpoints there           771          45
Top register arrivals, SS         (record 03)  508.5 to 571.3 ps
Delay buffers: root, taps         2; 5 3 1     5; 8 6 3
Setup after the tree and repair   -22.3 ps     -26.8 ps
================================  ===========  ===========

Both south-row taps stand in the channel at y 75.870 um, over their
partition's clock pin (x 107.910 and 307.494 um).

4. Global route
===============

A first global route of this floorplan (run 11a) had the delay buffers of the
south-row taps in the channel, two rows above each other, seven of them ahead
of the south-east partition's tap. It overflowed by 317 (M6 160, M7 104), and
the congestion report's worst bins lay in the channel at x 300 to 312 um,
y 71 to 84 um, around that chain. The session's interruption stopped that run
before it wrote its database. The delay buffers of a south-row tap were then
put on the trunk line above it, and the tree and the global route were run
again (run 11b):

================================  ===========  ===========  ===========
Figure                            Run 10b      Run 11a      Run 11b
================================  ===========  ===========  ===========
Overflow                          253          317          222
Overflow on M6                    131          160          108
Overflow on M7                    67           104          92
Setup, global route estimate      -156.3 ps    -216.8 ps    -208.5 ps
Hold, global route estimate       -61.2 ps     -94.8 ps     -34.4 ps
Slew violations                   3,125        2,768        2,784
================================  ===========  ===========  ===========

The congestion report's bins over the SRAMs fell from 39 to 3. Of the 38 that
remain, 33 lie in the channel between the rows at x 280 to 320 um, the middle
of the south-east partition's block pins. The north row is mirrored, so bit i
of a column's block data has its two pins at mirrored places, and with the
register over the north partition's pin, every south-row net crosses the
middle of the pin span, where the router takes the jog in the channel rather
than in the strip. The estimate's worst setup path is now inside the
rotation unit (``u_rotation/u_stride8/out_data[413]``), whose outputs go to
both SRAM groups, 160 um apart.

5. Detailed route before the ECO (31fa5dc)
==========================================

Since the ECO now routes the whole top again, the route before it serves only
the extraction that drives the repair, and it stops after its fourth iteration
(``make top-route TOP_CORES=8``, kept as ``routed_violations.odb``)::

    30823, 10464, 11068, 4141, 2681

Of the 2,681 violations, mostly on M2 to M4, 630 lie at x 100 to 120 um and
533 at x 300 to 320 um in the channel between the rows (y 60 to 80 um), at the
middle of each south partition's block pins, and 357 and 296 at x 300 to
340 um, y 140 to 180 um, over the north-east partition's block pins and the
strip above them; 246 at x 100 to 120 um, y 160 to 180 um. Fewer than 50 lie
near an SRAM's pins. The first SRAM's pin wall, run 10's limit, is gone;
the block pins of the two rows, whose bit order the mirrored north row
reverses, are the new one.

6. ECO (99a94b1)
================

``make top-eco TOP_CORES=8 TOP_ECO_SOURCE=routed_violations``. On the
extracted parasitics of that route:

================================  ===========  ===========
Figure                            Run 10       Run 11
================================  ===========  ===========
Setup before the repair           -280.8 ps    -217.3 ps
Hold before the repair            -79.5 ps     -52.2 ps
Slew violations before            5,171        4,366
Slew buffers, resized cells       6,489        5,717, 1,887
Setup after its repair pass       --           -77.4 ps (137 endpoints)
Hold after its repair pass        --           +1.0 ps (2,624 buffers)
Cells new, resized or moved       9,974        11,664
================================  ===========  ===========

The setup repair stopped at -77.4 ps on ``u_merger/result_data[196]``
(RSZ-0062) after 2,042 resizings, 1,338 of them to a faster threshold. Every
one of the 85,449 signal wires was then destroyed and the whole top routed
again from a new global route.

The ECO's detailed route (15 iterations at most) read, after each iteration::

    42271, 22969, 25452, 16631, 13737, 12463, 11424

at about 8 minutes an iteration after the first two (25 and 26 minutes), far
slower to fall than the route before the ECO (30823 to 2681 in four). The
route was still running at the end of this record, 2 hours after it started,
so run 11 has no final database, GDS or sign-off; the top's sign-off figures
stay those of run 09.

7. Trial: registers over the south partitions' pins (run 12a, not kept)
=======================================================================

To move the block-data jog out of the channel, each broadcast flip-flop was
set over the south partition's pin of its bit instead of the north one, so
that the south net runs straight down and the jog to the north pin is taken
in the strip, where that pin lies (branch state on top of 31fa5dc, not
merged). From placement to global route, on 6 threads beside the ECO:

================================  ===========  ===========
Figure                            Run 11b      Run 12a
================================  ===========  ===========
Placement HPWL                    778.3 mm     756.3 mm
Setup after placement repair      -59.9 ps     -69.9 ps
TNS after placement repair        -158 ps      -12,336 ps
Overflow                          222          327
Overflow on M6                    108          231
Setup, global route estimate      -208.5 ps    -265.2 ps
TNS, global route estimate        -38,347 ps   -170,682 ps
================================  ===========  ===========

The jogs filled M6 in the strip, and the congestion report's worst bins moved
to x 120 to 160 um, y 140 to 200 um, the strip under and beside the west SRAM
group. The change was dropped.

8. Findings and next steps
==========================

* Facing SRAM groups removed the SRAM pin wall: near-SRAM violations fell
  from 329 to under 50, and the global route's overflow from 253 to 222.
* The block data of a column reaches two pins per bit that the mirrored
  north row puts at mirrored places. With one register per bit the jog must
  be taken either in the channel (register over the north pin) or in the
  strip (over the south pin), and either overflows. A register for each
  partition, the south row's copy in the channel between the rows over its own
  pins, would remove the jog from both; it is an RTL change (block broadcast)
  that this run gives the reason for, and it has not been made.
* The ECO's full route converges slowly on the repaired netlist (11,424
  violations after seven iterations); a route of its own in the next session
  should start from ``eco_repaired.odb``, which the ECO writes before its
  route.
* Setup after the ECO's repair is held by the merger's result path
  (``u_merger/result_data[196]``, -77.4 ps); the estimate's worst path at the
  global route is inside the rotation unit, whose outputs now go to both SRAM
  groups.
