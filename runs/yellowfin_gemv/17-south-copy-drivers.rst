..
   ----------------------------------------------------------------------------
   17-south-copy-drivers.rst
   Strong drivers on the south copies' wires, route, ECO and sign-off
   ----------------------------------------------------------------------------

==================================================
17 South copies' drivers: route, ECO and sign-off
==================================================

1. Cause taken from run 16
==========================

Each bit of a south partition's broadcast copy leaves its flip-flop through an
inverter beside it in the band and runs about 83 um down over the north
partition, on M7, the only layer there, to its pin in the channel. Run 16's
global-route database showed four buffers on 615 of the 640 bits of each south
copy: two in the band's lowest row, just above the north partition's halo, and
two in the channel (``u_broadcast/_2647_`` INVx3 at y 158.76 um, then
``place50795`` and ``wire62726`` at y 153.6 and 153.4 um, ``wire62725`` and
``place50794`` at y 81.5 and 75.6 um, for ``block_data[0]`` of the south-west
partition). That is about 5,000 cells, and in the 60 x 27 um window of the
west band where run 16 left most of its route violations, 1,599 placement
buffers and 493 wire buffers stood among 4,852 cells.

The placement estimate gives every signal wire the kit's average resistance,
32 ohm/um, against 12.5 ohm/um for M7. On that estimate the INVx3 read 119 ps
of slew at the pin, over the 90 ps limit. A short OpenROAD session on run 16's
global-route database, with the four buffers of that bit removed, read at the
pin:

==================================  ===========
Driver, wire resistance             Slew at pin
==================================  ===========
INVx3, estimate                     119.2 ps
INVx5, estimate                     96.6 ps
INVx8, estimate                     88.4 ps
INVx13, estimate                    84.7 ps
INVx13, M7's resistance             54.8 ps
==================================  ===========

2. Change (740f641)
===================

Each south copy's output inverter is swapped to INVx8 at placement, where it is
set beside its flip-flop, and its output net is marked do-not-touch, so that
no repair before the route buffers it. The placement checks that each such net
drives its partition's pin alone. The ECO reads the routed extraction and
releases every held net ahead of its repair, which may then buffer any that
the extraction finds slow. The ECO's route also takes its last iteration from
``TOP_ECO_ROUTE_ITERATIONS`` now (5fb7b25).

3. Placement and global route
=============================

``make top-grt TOP_CORES=8`` from placement (16:20 to 17:04), against run 16's
global-route database (run 15d, e3d716e's flow):

=========================================  ==============  ==============
Figure                                     Run 16          Run 17
=========================================  ==============  ==============
Nets held from repair at placement         0               1,280
Placement repair: slew violations          1,805           686
Placement repair: buffers inserted         3,389           1,111
Setup after placement repair               -16.7 ps        -5.3 ps
Hold buffers in the tree stage             9,458           9,574
Setup, func, SS (global-route estimate)    -141.4 ps       -158.7 ps
TNS                                        -17.2 ns        -22.5 ns
Hold (estimate)                            -72.7 ps        -56.5 ps
Overflow (M6; M7)                          207 (119; 55)   120 (25; 94)
Slew violations                            2,153           1,875
=========================================  ==============  ==============

Cells in the stitched database's 60 x 27 um windows (x 100 to 160 and 300 to
360 um, y 148 to 175 um), counted by a short OpenROAD script (not committed):

=========================================  ==============  ==============
Window                                     Run 16          Run 17
=========================================  ==============  ==============
West: all cells                            4,852           4,367
West: placement and wire buffers           2,092           1,389
East: all cells                            4,062           3,672
East: placement and wire buffers           1,599           879
=========================================  ==============  ==============

The worst setup path of the estimate is inside the rotation unit
(``u_rotation/u_stride8/out_data[372]``), as in run 16. The global route's
congestion report names one bin, at x 155.6 um, y 167.0 um, at the mouth of the
west SRAM gap.

4. Detailed route
=================

The global-route database went on to the detailed route unchanged
(``make top-route TOP_CORES=12``, 17:10 to about 18:10, peak 30.0 GB). Its five
iterations left::

    26386 7674 6983 3542 2745

against run 16's 30,325, 12,180, 11,391, 7,051 and 6,195. Sorted by place
from the report (``drt_violations.rpt``): 2,717 in the west part of the band
and 28 in the east part, none in the channel or over the rows; 2,436 of them
in the 20 x 20 um box at x 120 to 140 um, y 150 to 170 um, under the first
SRAM. By type: end-of-line keep-out 1,109, shorts 800, metal spacing 297,
end-of-line spacing 243, cut spacing 240. By layer: M4 730, M3 692, M2 423,
M5 365, M6 162, M7 88, cuts 285.

The cell area in that box is 235 um2 of 400 (59%), against 225 um2 in the
same box of the east column (x 320 to 340 um), which holds 28 violations, so
the crowding of cells no longer explains the west. What differs is the
traffic. Under the west SRAM group, the band between the north row's halo and
the SRAMs (y 153 to 175 um) is the only way for M2 and M4 between the
north-west part of the band (the crossing FIFO, the ingress, the result merger
and the west ports) and the rest of the die, and there it crosses the drops to
the north-west partition's block pins (x 64 to 157 um) and the south copies'
wires over them; the east group stands at the die's east end, with nothing
beyond it. This reading comes from the report's places and the pin and cell
positions; no run has tested it.

The south copies' wires on the route's own extraction (``routed.slow.spef``,
an OpenSTA session, SS): median slew at the pin 73.2 ps (south-west) and
78.4 ps (south-east), least 37 to 39 ps, and 203 and 257 of 640 pins over
90 ps (worst 389.3 ps at ``u_partition0/block_data[366]``, 31.1 fF of wire),
since the routed wires are longer than the straight drop. The ECO's repair
buffers those on the extraction.

5. ECO
======

``make top-eco TOP_CORES=10 TOP_ECO_ROUTE_ITERATIONS=5`` from 18:38. It read the
route's extraction and released the 1,280 held nets before its repair:

=========================================  ==============  ==============
ECO (slow and fast corners)                Run 16          Run 17
=========================================  ==============  ==============
Setup before repair                        -168.6 ps       -171.0 ps
Hold before repair                         -125.6 ps       -118.0 ps
Slew violations before repair              4,296           3,523
Slew repair: buffers, nets                 5,522           5,084, 4,114
Hold buffers                               3,119           2,663
Setup after repair (own estimate)          -44.0 ps        -39.1 ps
Hold after repair (own estimate)           -24.4 ps        -8.8 ps
Cells new, resized or moved                --              9,949
Nets without guide after incremental GRT   8,661           7,762
Route, first iteration                     52,509          45,137
=========================================  ==============  ==============

Setup after the repair ends at ``u_rotation/u_stride8/out_data[115]`` and
hold at ``u_partition0/weight_data[178]`` (RSZ-0064, buffer limit), as in run
16.

The route ended its last iteration at about 20:03, with no stop on a pin
without access point, and left, after each iteration::

    45137 6649 4754 2660 2237 1835

and every net routed. The stage wrote its database with the violations
(``eco_violations.odb``) and stopped with its error, as it is meant to. Run
16's restart stood at 4,428 after eight iterations. Of the 1,835, 1,799 lie in
the west part of the band, 1,537 of them in the same box as before the ECO
(x 120 to 140 um, y 150 to 170 um); by layer M4 431, M3 389, M5 252, M2 246,
M6 235, M7 81 and cuts 230.

The final stage, the views and the GDS took that database (``make top-views
top-clock-layers TOP_FINAL_SOURCE=eco_violations TOP_CORES=12``). The
clock-layer report gave 92.0% of the trunk wire on M6 and M7, against 95%, and
stopped make as it is meant to. The picture was then asked for through make
without ``TOP_FINAL_SOURCE``, which started the ECO again from its default
source; that run was stopped after it had rewritten ``eco_repaired.odb``, and
the picture was made by the picture script alone on ``final.odb``
(``17-routed.png``). The final database, its extraction and the GDS were not
touched.

6. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 10 --out build/signoff/top17``
ran every group from the main checkout at 5fb7b25 on that database, from about
20:25. It ended SIGNOFF FAIL with 24 groups passed (run 16: 21). ``rebuilt``
and ``levels`` pass now (the bump plan was built first, and is unchanged).
``record`` failed only on the three figures that differ from run 16's in
``runs/signoff.csv`` (cell area, setup slack and wire length); the file now
holds this run's figures, and the group, which cannot run alone, has not been
run against it. Excerpts are in ``17-signoff.txt``.

=========================================  ==============  ==============
Sign-off, top                              Run 16          Run 17
=========================================  ==============  ==============
Setup, func, SS                            -332.6 ps       -302.7 ps
Failing endpoints, TNS                     693, -37.6 ns   1,059, -60.6 ns
Output setup, func, SS                     -201.8 ps       -212.2 ps
Hold, worst of modes and corners           -6.0 ps         +1.4 ps
Data slew pins over 90 ps at SS            4,665           3,234
Worst data slew at SS                      821.6 ps        558.2 ps
Clock slew at TT                           79.6 ps         129.3 ps
Port skew at SS                            50.0 ps         23.2 ps
Route violations listed                    4,511           1,897
DRC markers                                526             262
LVS shorts (open nets)                     243 (0)         147 (0)
Static IR drop, VDD                        1.19%           1.17%
Power, all levels                          265.8 mW        265.6 mW
=========================================  ==============  ==============

Hold now passes in both modes at every corner, and port skew passes. The worst
setup path runs from the north-west partition's ``drain_sum_valid`` to the
result merger (``u_merger/in_flight[0]``). The largest groups of failing
endpoints are the buffer's read register to itself (243, -146.0 ps), the
rotation unit's stride-2 to stride-8 stage (172, -143.7 ps), the result port's
ready input to the merger (172, -103.5 ps) and the merger's stored flags to its
entries (142, -138.1 ps); the sequencer's control outputs to the south-east
partition read -245.5 ps. Every route violation, short and DRC marker that the
reports name lies in the band's west part, and the worst slew pins are wire
buffers there. Setup on this database rests on an unfinished route and is not
a figure that a finished route would keep.

7. Flat checks
==============

``make check-clock_tree_flat`` and ``make check-flat_timing`` ran on the final
netlist and SPEF of both levels (excerpts in ``17-signoff.txt``). Flat timing
reads setup -280.7 ps in the functional mode at SS (TNS -79.2 ns), and hold
passes in both modes at both corners (+1.4 ps at the least). The clock check
reads insertion 670.3 ps (run 16: 711.7 ps), skew 186.8 ps (226.6 ps) and a
transition of 266.1 ps at the south-west partition's tap input, whose feed runs
through the west band.

8. Not done, and next
=====================

* The route is not finished, so none of the top's figures above is a sign-off
  figure. The ECO's route stopped by design after six iterations.
* The reading of section 4 (through traffic under the west SRAMs, across the
  north-west partition's pin drops) is not tested. The next run should move
  that traffic or those drops apart, for instance with the west SRAM group
  beyond the north-west partition's block pins (x 64 to 157 um), and be judged
  by a detailed route, since the global route does not show the violations of
  pin access.
* 460 of the 1,280 south copy wires read over 90 ps on the route's own
  extraction before the ECO, which buffered them; the estimate of 55 ps from
  M7's resistance did not hold for the routed wires.
* Clock slew at TT rose from 79.6 to 129.3 ps (31 pins, the broadcast copies'
  gated clocks in the west band, whose clock nets are among the shorts).
