..
   ----------------------------------------------------------------------------
   18-band-height-feeds.rst
   Taller band, moved south clock feeds, route and sign-off
   ----------------------------------------------------------------------------

==================================================
18 Taller band and south clock feeds
==================================================

1. Causes taken from run 17
===========================

Run 17's route left most of its violations in a 20 x 20 um box under the first
west SRAM. A short script over run 17's final DEF (not committed) counted the
horizontal wire segments that cross a vertical line in the band's logic strip
(y 151.2 to 175.0 um):

=====================  ==========  ======  ======  ======
Line                   Segments    M2      M4      M6
=====================  ==========  ======  ======  ======
x 130 um (west box)    874         242     384     248
x 160 um               927         316     329     282
x 250 um               586         175     240     171
x 360 um (its mirror)  334         119     125     90
=====================  ==========  ======  ======  ======

At x 130 um, M4 carried 384 segments, against 372 tracks in the 23.8 um from
the partition's edge to the SRAM once the global router's derating of 0.25 is
taken off. Over the SRAM at the same x,
M6 carried another 616, most of them the rotation unit's. The strip under the
west SRAMs was therefore full in both directions.

An OpenSTA session on run 17's final netlist and SPEF (not committed) read
every partition's flops at a median clock arrival of 518 to 542 ps, except the
south-west partition's at 635 ps, and the tap inputs:

========================  ================  ===========
Tap input                 Arrival           Transition
========================  ================  ===========
``clk_tap_u_partition0``  358.6 ps          266.1 ps
``clk_tap_u_partition1``  290.7 ps          12.9 ps
``clk_tap_u_partition2``  277.7 ps          65.4 ps
``clk_tap_u_partition3``  266.5 ps          12.9 ps
========================  ================  ===========

The south-west feed (``clk_feed_u_partition0_net``) had been routed from the
trunk line up over the first west SRAM, east to x 159 um and down, 47.4 fF and
3.9 kohm in the extraction, in place of an 83 um drop on M7. Over the clock
pin, M7 over the north partition carries the south partition's 640 block-data
wires, and the router found no track there. The flat clock check's
insertion (670.3 ps), skew (186.8 ps) and transition (266.1 ps) all came from
that one net.

2. Change (c32080d)
===================

* The band's logic strip under the SRAMs grows from 21.6 to 32.4 um. The die
  grows from 416.502 x 260.280 um to 433.782 x 271.080 um (117,589 um2, still
  1.600:1); the partitions, their channel and the south margin do not move.
* Each south partition's clock feed buffer and tap stand 50 um east of its
  clock pin (``south_feed_offset``), in the gap between its control inputs and
  its drain outputs, over which the north partition carries no drop. The feed
  runs straight down on M7 and the tap drives the pin along the channel.

3. Placement, clock tree and global route
=========================================

``make top-grt TOP_CORES=8`` from synthesis (22:00 to 22:49):

=========================================  ==============  ==============
Figure                                     Run 17          Run 18
=========================================  ==============  ==============
Die                                        108,407 um2     117,589 um2
Placement repair: slew violations          686             776
Placement repair: buffers inserted         1,111           1,226
Setup after placement repair               -5.3 ps         -66.6 ps
Balance, south-west error at pass 0        -27.1 ps        -42.5 ps
Hold buffers in the tree stage             9,574           11,147
Setup, func, SS (global-route estimate)    -158.7 ps       -121.6 ps
TNS                                        -22.5 ns        -20.2 ns
Hold (estimate)                            -56.5 ps        -39.8 ps
Overflow (M6; M7)                          120 (25; 94)    0 (0; 0)
Wire length                                1,182,910 um    1,135,341 um
Slew violations                            1,875           1,757
=========================================  ==============  ==============

The taps stand at x 166.6 um (south-west) and 366.1 um (south-east) in the
channel. Placement repair's worst endpoint is the north-east partition's
``weight3_ready`` port. The tree stage's worst setup path runs from the
south-east partition's ``drain_sum_valid`` through eleven repair buffers to
``u_merger/stored[1]`` (-191.0 ps at the tree stage): its pins are about
440 um from the merger's control logic.

4. Detailed route
=================

``make top-route TOP_CORES=12`` (22:56 to 23:51) left, after each of its five
iterations::

    26214 9117 7957 3831 2674

against run 17's 26,386, 7,674, 6,983, 3,542 and 2,745. The west part of the
band fell from 2,717 to 670 violations, but the east part rose from 28 to
2,004, so the total hardly moved. The report's places (the script of run 17)
put 1,650 of the east's 2,004 in a strip from y 159 to 161 um, x 280 to
340 um, and the nets that it names are the south-east copy's bits
(``partition_block``, 622 mentions), its inverters (``u_broadcast``, 621) and
unnamed repair nets.

An OpenROAD query of the global-route database (not committed) counted the
broadcast cells in x 270 to 345 um by row. The south copy's flip-flops stand
from y 153 to 158 um, and its 640 INVx8 output inverters from y 158.8 to
161.5 um, in the ten rows that the placement gives them, 505 of them in that
x range. Each inverter's output climbs from M1 to M7 where it stands, to run
down over the north partition, so the ten rows hold a wall of 640 via stacks
that every horizontal wire of the band must cross. Run 17's violations lay in
the same rows (y 157 to 165 um in its sign-off list), and its west box was
where the band's through traffic met that wall. The taller band spread the
traffic but not the wall, and the east half, where the strip is now busier,
took the violations. Run 19 tested this reading and did not bear it out
(section 8).

The feeds now drop straight down. In the route's extraction
(``routed.slow.spef``) the south-west feed is 9.6 fF (run 17: 47.4 fF) and the
south-east feed 14.0 fF (19.1 fF); each tap's channel run to its pin is 5.5
and 6.4 fF.

5. ECO
======

``make top-eco TOP_CORES=10 TOP_ECO_ROUTE_ITERATIONS=5`` from 00:02 read the
route's extraction, released the 1,280 held nets and repaired:

=========================================  ==============  ==============
ECO (slow and fast corners)                Run 17          Run 18
=========================================  ==============  ==============
Setup before repair                        -171.0 ps       -109.8 ps
Hold before repair                         -118.0 ps       -139.2 ps
Slew violations before repair              3,523           4,563
Slew repair: buffers, nets                 5,084, 4,114    4,698, 4,042
Hold buffers                               2,663           366
Setup after repair (own estimate)          -39.1 ps        -54.0 ps
Hold after repair (own estimate)           -8.8 ps         +1.0 ps
Cells new, resized or moved                9,949           7,828
Nets without guide after incremental GRT   7,762           5,304
Route, first iteration                     45,137          42,278
=========================================  ==============  ==============

Setup after the repair ends at ``u_rotation/u_stride8/out_data[180]``. The
route's second iteration left 5,193 violations (run 17: 6,649), and the third
stopped at 30% on a pin without access point::

    [ERROR DRT-1231] Pin u_merger/entries\[5\]\[251\]$_DFFE_PP_/SE does not have access point

The restart stage (``make top-eco-route TOP_CORES=12
TOP_ECO_ROUTE_ITERATIONS=5``, from 01:29) destroyed the wires of that cell's
five nets and routed again from the repaired database.

The restart's route left, after each iteration::

    42290 5148 3784 901 364 174

with every net routed, and stopped after its last iteration with its database
kept (``eco_route_violations.odb``), as it is meant to. Of the 174, 157 lie in
the band, most of them in the same strip (x 290 to 340 um and 110 to
160 um, y 150 to 170 um). Run 17's ECO route had stopped at 1,835.

The final stage, the views and the GDS took that database (``make top-views
top-clock-layers TOP_FINAL_SOURCE=eco_route_violations TOP_CORES=8``). The
clock-layer report gave 85.9% of the trunk wire on M6 and M7 (run 17: 92.0%)
and stopped make as it is meant to. A count over ``final.def`` (not committed)
put 100 um of it on M4 in the two new tap nets, each of which drives the
channel run to its partition's pin and took M4 as a net of that pin. Since
ed1d38a the feed drops into a buffer in the channel that drives the run to a
tap beside the pin; run 20 (run 18's placement with that tree, global route
only, 3 threads) gave those runs M6 guides, no overflow and a setup estimate
of -100.3 ps. The picture was made by the picture script alone
(``18-routed.png``).

6. Flat checks
==============

``make check-clock_tree_flat`` and ``make check-flat_timing`` on the final
netlist and SPEF of both levels:

=======================================  ==============  ==============
Flat figure                              Run 17          Run 18
=======================================  ==============  ==============
Insertion, latest sink                   670.3 ps        620.0 ps
Skew                                     186.8 ps        113.8 ps
Transition, slowest clock pin            266.1 ps        236.1 ps
Setup, func, SS                          -280.7 ps       -264.2 ps
Hold, worst of modes and corners         +1.4 ps         +2.7 ps
=======================================  ==============  ==============

The latest sink is now a north-west copy flip-flop
(``u_broadcast/block1[156]``) and the earliest a south-east partition flop
(506.3 ps). The slowest clock pin is ``u_broadcast/block_valid[2]``, on a
gated copy clock among the route's violations.

7. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 6 --out build/signoff/top18`` ran
every group from the main checkout at 056dd09 on that database, from 02:40,
beside run 19's detailed route. Excerpts are in ``18-signoff.txt``.

=========================================  ==============  ==============
Sign-off, top                              Run 17          Run 18
=========================================  ==============  ==============
Setup, func, SS                            -302.7 ps       -234.1 ps
Failing endpoints, TNS                     1,059, -60.6 ns 850, -55.5 ns
Output setup, func, SS                     -212.2 ps       -137.4 ps
Hold, worst of modes and corners           +1.4 ps         +2.7 ps
Data slew pins over 90 ps at SS            3,234           3,315
Worst data slew at SS                      558.2 ps        603.8 ps
Clock slew at TT                           129.3 ps        228.3 ps
Route violations listed                    1,897           183
LVS shorts (open nets)                     147 (0)         38 (0)
DRC markers (sampled windows)              262             22
Static IR drop, VDD                        1.17%           1.47%
Power, all levels                          265.6 mW        265.0 mW
=========================================  ==============  ==============

The worst setup path now runs from the sequencer's ``layer_rows[5]`` to the
south-east partition's pin, and the output misses start at the merger. The
worst slew pins are the south-west copy's partition pins
(``u_partition0/block_data[501]``), whose wires the ECO buffered on the
route's extraction before its own route moved them. The clock slew comes from
13 pins on gated copy clocks among the remaining violations. Every route
violation and short that the reports name lies in the band.

The sign-off ended SIGNOFF FAIL with 24 groups passed, as in run 17. The DRC
group lists 22 markers (M4.S.2 10, M5.S.2 6, V4.S.1-2-3 3, M4.S.1 2 and
V6.S.1-2-3 1), all in the same strip of the band (y 158.9 to 161.4 um); its deck
ran on 247 of the die's 1,232 windows, which the command draws, so the count is
a sample, as in earlier runs. Static IR drop is 1.47% on VDD (run 17: 1.17%,
with the bump array then from x 20.751 um), and power 265.0 mW for all levels.
Hold reads +2.7 ps at its worst. ``record`` failed only on the figures that
differ from run 17's in ``runs/signoff.csv`` (core and die area, setup slack);
the file now holds this run's figures, and the group, which cannot run alone,
has not been run against it.

8. Not done, and next
=====================

* The route is not finished, so none of the top's figures above is a sign-off
  figure. The ECO restart stopped by design after six iterations.
* The inverter wall of section 4 did not hold up. Run 19 (branch
  ``spread-inverters``, patch ``19-spread-inverters.patch``) ran the same flow
  from run 18's synthesis with each south copy's inverters over 40 rows. Its
  global route matched run 18's (no overflow, setup -125.4 ps, hold -33.2 ps),
  and its detailed route (7 threads, beside this sign-off) left::

      27037 9550 8393 4643 3464

  against run 18's 2,674, again almost all in the band over the north
  partitions, and again in the strip from y 158 to 161 um (3,320 of 3,464;
  run 18: 2,526 of 2,674), although only a quarter of the inverters now stand
  there. Something else in that strip, just above the south copy's flip-flops,
  draws the violations, and it has not been found. The placement change stays
  off main.
* The worst setup paths cross the die in one cycle: the sequencer's controls
  to the south-east partition and the partitions' drain returns to the merger.
  A multicycle exception is not available for the controls, since the
  partition loads ``layer_blocks`` into its step count one edge after it
  registers ``layer_start``, and ``drain_row`` changes with every drain step.
  A register stage on each group is the next RTL change.
* The ECO buffered the south copies' wires on the route's extraction, but its
  own route moved them, and the worst slew pins are now those wires' partition
  pins.
