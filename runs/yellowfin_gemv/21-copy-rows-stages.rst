..
   ----------------------------------------------------------------------------
   21-copy-rows-stages.rst
   Copies in twenty rows, register stages at their pins, route and sign-off
   ----------------------------------------------------------------------------

==================================================
21 Copies in twenty rows and placed register stages
==================================================

1. Causes taken from run 18
===========================

Run 18's detailed route left 2,674 violations, and run 19 showed that the
south copies' inverters did not draw them (record 18, section 8). An OpenROAD
query of run 18's routed database (``dmap.tcl``, not committed) summed the
cell area in 10 x 5 um boxes of the band, leaving out fill, taps and decap:

==========================  =====================  =====================
Rows (y)                    x 70 to 160 um         x 270 to 360 um
==========================  =====================  =====================
160 to 165 um               41 to 82%              33 to 63%
155 to 160 um               94 to 99%              94 to 99%
150 to 155 um               24 to 31%              27 to 31%
==========================  =====================  =====================

The placement sets each partition's copy of the broadcast register, 640
flip-flops, over its partition's 97 um of block pins in ten rows, so the rows
of the two copies in each column (y 153.4 to 158.8 um) were filled to the
site against the placement's density of 60%. Sorted into 10 um squares, the
detailed route's violations stood 1,936 in the squares from y 150 to 160 um
and 736 in those from 160 to 170 um, on M2 to M5, at the flip-flops' pins.

Three other misses of run 18 had causes in the placement or the tree stage:

* The register stages of f106e92 (control stage per partition, return stage
  before the merger) had no placement of their own. A stage only takes a
  crossing if it stands at the far end of the wire.
* The merger's ``result_data`` registers, which drive the ports on the west
  edge with 563 ps of the cycle, stood over x 27 to 249 um (output setup
  -137.4 ps at sign-off).
* The tree stage repaired slew to the limit on placement estimates. Run 18 then
  read 1,757 slew violations on the global route's estimate and 3,597 on the
  route's extraction, and sign-off still found 3,315 pins over after the ECO.

2. Change (de90ad2)
===================

* Each copy takes 20 rows (``copy_rows`` in ``settings.tcl``), and a south
  copy's inverters the 20 above it. Consecutive bits step through 20 rows.
* Each control stage flip-flop, with the inverter behind it, stands over the
  partition pin that it drives, in four rows above the partition (in the
  channel for a south partition). Each return stage flip-flop stands over its
  drain pin in the four rows above those, and each ``result_data`` register
  beside its port, in one of four columns. All are held through global
  placement, as the copies are, and then legalized.
* The tree stage's ``repair_design`` keeps a margin of 20% on slew and
  capacitance.

3. Placement, clock tree and global route
=========================================

``make top-grt TOP_CORES=8`` from synthesis (RTL of f106e92), from 04:27; the
placement reported each stage set as intended (29 control flip-flops and 65
return flip-flops per partition, 256 result registers). After legalization
the control stages stand at y 75.6 to 77.8 um (south, in the channel) and
153.4 to 155.5 um (north), the result registers at x 22.6 to 29.8 um, and the
merger's entries moved west with them (x 22 to 97 um).

=========================================  ==============  ==============
Figure                                     Run 18          Run 21
=========================================  ==============  ==============
Placement repair: slew violations          776             612
Placement repair: buffers inserted         1,226           1,145
Setup after placement repair               -66.6 ps        -44.0 ps
Hold buffers in the tree stage             11,147          10,797
Setup, func, SS (global-route estimate)    -121.6 ps       -92.8 ps
TNS                                        -20.2 ns        -9.7 ns
Hold (estimate)                            -39.8 ps        -15.1 ps
Overflow                                   0               0
Wire length                                1,135,341 um    1,108,331 um
Slew violations                            1,757           698
=========================================  ==============  ==============

The copies' rows now hold 60 to 82% of their area (y 155 to 165 um). The
global route's worst path runs inside the rotation unit, from
``u_stride2/out_data[134]`` to ``u_stride8/out_data[167]``, with its launch
clock 620 ps and its capture clock 554 ps after the edge (placement estimate).
The tree stage's balance read the top's registers from 489.5 to 564.8 ps
(run 18: 495.8 to 544.9 ps), mean 537.6 ps.

4. Detailed route
=================

``make top-route TOP_CORES=12`` (05:14 to 06:01, 40 minutes in the router,
peak 29.5 GB) left, after each iteration::

    19466 2346 1338 13 2

against run 18's 26,214, 9,117, 7,957, 3,831 and 2,674. The two left are
M3 spacing markers in the 10 um square at x 160, y 160 um, at the east end of
the west copies' rows, left to the ECO's route.

On the route's extraction (``routed.slow.spef``, slow corner alone, a query
not committed): setup -71.5 ps, hold -14.3 ps, 1,275 slew violations (run 18,
both corners: 3,597). 181 of the south-west partition's block pins and 188 of
the south-east's read over 90 ps, worst 232.5 ps
(``u_partition0/block_data[476]``); the north partitions' pins read at most
65.5 ps.

5. ECO
======

``make top-eco TOP_CORES=12 TOP_ECO_ROUTE_ITERATIONS=5`` from 06:07 read the
route's extraction at both corners, released the 1,280 held nets and repaired:

=========================================  ==============  ==============
ECO (slow and fast corners)                Run 18          Run 21
=========================================  ==============  ==============
Setup before repair                        -109.8 ps       -71.5 ps
Hold before repair                         -139.2 ps       -110.0 ps
Slew violations before repair              3,597           1,380
Slew repair: buffers, nets                 4,698, 4,042    2,535, 2,258
Hold buffers                               366             378
Setup after repair (own estimate)          -54.0 ps        -52.1 ps
Hold after repair (own estimate)           +1.0 ps         +1.0 ps
Cells new, resized or moved                7,828           3,825
Nets without guide after incremental GRT   5,304           2,918
=========================================  ==============  ==============

Setup after the repair ends at ``u_rotation/u_stride8/out_data[166]``, inside
the rotation unit. The route's iterations left 21,271 and 1,189 violations,
and the third stopped on a pin without access point::

    [ERROR DRT-1231] Pin u_merger/entries\[7\]\[148\]$_DFFE_PP_/SI does not have access point

The restart stage (``make top-eco-route TOP_CORES=12
TOP_ECO_ROUTE_ITERATIONS=5``, from 06:46) destroyed that cell's five wires and
routed again from the repaired database. Its iterations left 21,279 and 1,186
violations, and its third stopped on another pin::

    [ERROR DRT-1231] Pin u_broadcast/block3\[316\]$_DFF_P_/SE does not have access point

A restart's log is written over by the next, so the stage now (0697f73) appends the
pins on which it stops to ``eco_route_blocked.txt`` in the build folder and
reads them with the ECO's log when it starts again. This once, the file was
written by hand from the failed restart's log, since that restart predates the
change. The second restart (from 07:36) destroyed the nine wires of both
cells.

The second restart (31 minutes in the router, peak 40.4 GB) left, after each
iteration::

    21280 1192 801 43 6 6

with every net routed, and kept its database (``eco_route_violations.odb``)
as it is meant to (run 18: 174 after six iterations). Of the six, three are
M4 and M3 shorts and a spacing marker between supply straps and signal nets
at x 303 um, y 159 um (the south-east copies' rows), two are at x 152.7 um,
y 159.6 um on a south-west copy's bit (``partition_block[2507]``), and one is
an M2 spacing marker on a clock net of the crossing, at x 55.6 um, y 239.0 um.
No stage has yet been run to clear them on the routed database.

6. Final stage and flat checks
==============================

``make top-views top-clock-layers TOP_FINAL_SOURCE=eco_route_violations
TOP_CORES=12`` wrote the final database, the extraction, the views and the
GDS. The clock-layer report put 90.5% of the trunk wire on M6 and M7 (run 18:
85.9%), with 126.8 um on M4 and 341.0 um on M5 of 6,195.6 um, and stopped
make as it is meant to. The picture (``21-routed.png``) was made by the
picture script alone.

``make check-clock_tree_flat`` and ``make check-flat_timing`` on the final
netlist and SPEF of both levels:

=======================================  ==============  ==============
Flat figure                              Run 18          Run 21
=======================================  ==============  ==============
Insertion, latest sink                   620.0 ps        598.0 ps
Skew                                     113.8 ps        112.1 ps
Transition, slowest clock pin            236.1 ps        94.5 ps
Setup, func, SS                          -264.2 ps       -179.3 ps
Setup TNS, func, SS                      -58.0 ns        -34.1 ns
Hold, worst of modes and corners         +2.7 ps         +5.3 ps
=======================================  ==============  ==============

The latest sink is now ``u_buffer/macro_write_data[14]`` and the earliest
``u_broadcast/block_valid[3]`` (485.9 ps), on a gated copy clock; the slowest
clock pin is the input of a leaf buffer of the register tree
(``clkbuf_leaf_327_core_clk_regs/A``). Insertion meets its 600 ps for the
first time; skew and transition do not.

7. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 12 --out build/signoff/top21``
ran every group on that database from 08:31, with nothing else running beside
it but the flat checks. Excerpts, with the worst setup path, are in
``21-signoff.txt``.

=========================================  ==============  ==============
Sign-off, top                              Run 18          Run 21
=========================================  ==============  ==============
Setup, func, SS                            -234.1 ps       -179.3 ps
Failing endpoints, TNS                     850, -55.5 ns   721, -30.8 ns
Output setup, func, SS                     -137.4 ps       -33.3 ps
Output ports missing setup                 69              2
Hold, worst of modes and corners           +2.7 ps         +6.1 ps
Data slew pins over 90 ps at SS            3,315           2,178
Worst data slew at SS                      603.8 ps        424.8 ps
Clock slew at TT                           228.3 ps        82.9 ps
Clock pins over the slew limit             13              19
Route violations listed                    183             5
LVS shorts (open nets)                     38 (0)          3 (0)
DRC markers (sampled windows)              22              4
Static IR drop, VDD                        1.47%           1.43%
Power, all levels                          265.0 mW        266.7 mW
Synthesized cells, top                     51,447          56,121
=========================================  ==============  ==============

* Setup: the worst paths now run from the return stage's
  ``return_valid[2]`` (the south-east partition's, at x 408 um in the
  channel) to the merger's control registers (``in_flight``, ``stored``,
  ``write_pointer``, ``last_pending``). The merger moved west with the result
  registers (section 3), so the wire from the south-east return stage takes
  700 ps of the cycle through 15 buffers before the merger's five levels of
  logic. The control crossings to the partitions no longer appear among the
  worst paths.
* Output setup: two ready ports (``weight2_ready``, from the core domain's
  held reset register), -33.3 ps; the result ports pass.
* Slew: 424 of the 2,178 pins are the south copies' partition pins, worst
  ``u_partition0/block_data[340]`` at 424.8 ps; 1,090 are inputs of repair
  buffers (``wire*``), many of them BUFx2 that the ECO added.
* Clock slew: 19 pins at TT, worst 82.9 ps at ``u_buffer/macro_write_data[14]``
  on a leaf of the register tree (run 18: 228.3 ps on gated copy clocks).
* Route, LVS and DRC: the five route violations, three shorts and four
  M4.AUX.3 markers are the six left by the ECO route (section 5); the DRC
  deck ran on 247 of the die's 1,232 windows, which the command draws.
* ``levels`` failed: the partition's sign-off (``gemv_partition-16``) predates
  the top RTL of f106e92, which its bench reads. The partition's layout has
  not changed. ``signoff run signoff/gemv_partition.toml -j 12 --out
  build/signoff/gemv_partition-21`` at 0271b4f gave SIGNOFF PASS, 28 groups
  passed (setup +7.6 ps, hold +5.3 ps, clock slew 41.0 ps, IR drop 0.35%,
  DRC 0), and ``signoff run signoff/yellowfin_gemv.toml --only levels --out
  build/signoff/top21-levels`` then passed.
* ``record`` failed on the figures that changed (cell area, setup slack,
  synthesized cells, timed endpoints, wire length); ``runs/signoff.csv`` now
  holds this run's figures. The group, which cannot run alone, has not been run
  against it.

The sign-off ended SIGNOFF FAIL, with 23 groups passed; failed: levels,
record; open: routing, drc, lvs, slack, clocks, electrical.

8. Not done, and next
=====================

* The route is not clean: six violations are left, which the clean-up stage
  of section 9 has not yet cleared. None of the top's figures is a sign-off
  figure.
* The return crossing to the merger: the result registers pulled the merger
  to the west edge. Either the merger's control logic stands where the four
  returns meet, with only its data path running west, or the east returns
  pass one more register. Not yet tried.
* The south copies' wires: the ECO releases their hold and buffers them on
  the route's extraction, and its own route then moves the new nets. Keeping
  them held through the ECO, or sizing their drivers in place, has not been
  tried.
* The ECO's own repair buffers leave many BUFx2 on long wires, whose inputs
  lead the slew list.
* Clock skew (112.1 ps flat) comes from the gated copy clocks, which the
  tree's balancing does not reach (``block_valid[3]`` at 485.9 ps), and the
  register tree's spread (489.5 to 564.8 ps at the tree stage).
* One comment in ``place.tcl`` still spoke of ten rows for the north copies
  when this run placed the design; it was corrected after the run, which
  changes no command.

9. Route clean-up stage, first try
==================================

A scripted stage for the last violations on the routed database
(``route_clean.tcl``, ``make top-route-clean``) reads
``eco_route_violations.odb``, destroys the wires of every signal net that the
ECO route's violation report names, and routes those nets again with up to 15
iterations; supply nets stay. Its first run (8 threads, from 09:13, beside CI)
destroyed six wires (``net51448``, ``net52621``, ``net56115``, ``net77895``,
``partition_block[2507]`` and the crossing's ``word_clk`` net) and left, after
each iteration::

    109 75 59 13 13

It was stopped in its sixth iteration at 09:56, at the end of the session's
time, with more violations than the six it started from. Its iteration 0
put the six nets back among their neighbours with 109 conflicts, so the
repair needs either the neighbours' wires destroyed too, or the supply
straps' shapes at x 303 um examined first. The stage stays in the flow,
unjudged; run 21's sign-off is of the ECO restart's database.
