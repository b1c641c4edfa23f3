..
   ----------------------------------------------------------------------------
   23-planning-blockages.rst
   M6 planning blockages in the route and the ECO, hold margin, restarts
   ----------------------------------------------------------------------------

=====================================================
23 Planning blockages, hold margin and ECO restarts
=====================================================

1. Changes taken from run 22
============================

* Route stage: variant E2 of record 22 (section 10), already on main at
  ccf0e8b: a second M6 blockage over each SRAM, above each of the
  placement's, for the global route alone, destroyed before the fill and the
  detailed route.
* ECO stage (ff54231): the same planning blockages in the ECO's global
  routes, created before its first global route and destroyed before its
  fill and route; the code moved into ``planning_blockages.tcl``, which both
  stages source and both stage keys read.
* ECO stage (c492d6b): hold margin 10 ps instead of 1. Run 22's ECO ended
  its hold repair at +1.0 ps and its sign-off read -6.2 ps at SS on three
  paths from ``u_buffer/read_data`` to ``u_broadcast/block2``, whose capture
  clock passes the copy's clock gate and arrives 168 ps after the launch
  clock.
* ECO route restart (9f570fa): the Makefile appends the pins without access
  point that a stopped restart's finished log names to
  ``eco_route_blocked.txt`` (section 3).

Placement and clock tree are run 22's (their stage keys did not change).

2. Global and detailed route
============================

``make top-grt TOP_CORES=12`` (16:14 to 16:20) then ``make top-route
TOP_CORES=12`` (to 16:55). Both repeat E2 exactly:

=========================================  ==============  ==============
Stage figure                               Run 22          Run 23
=========================================  ==============  ==============
Global route estimate, setup               -16.3 ps        -16.1 ps
Global route estimate, TNS                 -0.5 ns         -0.6 ns
Global route estimate, hold                -4.6 ps         -4.9 ps
Global route overflow                      0               0
Global route wire length                   1,077,940 um    1,102,313 um
Detailed route, violations by iteration    21332 3334      21960 2997
                                           1918 423 391    1845 48 19
Routed extraction, setup (SS)              -12.3 ps        -21.1 ps
Routed extraction, setup TNS               -61 ps          -59 ps
Routed extraction, hold (worst corner)     -108.4 ps       -108.6 ps
Routed extraction, slew violations         719             1,051
Held copy nets, worst load slew            185.8 ps        255.9 ps
=========================================  ==============  ==============

All 19 detailed-route violations lie
in the band's west part, 15 on M6.

3. ECO and its route restarts
=============================

``make top-eco TOP_CORES=12 TOP_ECO_ROUTE_ITERATIONS=5`` (17:01 to 17:18):

* ``repair_design``: 1,348 slew violations found, 1,316 buffers in 1,252
  nets, 192 cells resized.
* Setup repair: 138 endpoints from -45.9 ps (worst
  ``u_partition1/weight_data[92]``), ended at +1.3 ps, below its 10 ps margin
  (RSZ-0062); 181 cells resized, 32 pin swaps, 3 clones.
* Hold repair: 1,356 endpoints below the 10 ps margin, worst -108.6 ps at a
  scan input, 1,057 hold buffers (run 22: 205 at a 1 ps margin), ended at
  +10.0 ps.
* 3,132 cells new, resized or moved; 5,954 nets routed again.

The ECO's route stopped in its first iteration on a pin without access
point (DRT-1231, ``u_broadcast/block0[356]$_DFF_P_/D``). The restarts
(``make top-eco-route TOP_CORES=12 TOP_ECO_ROUTE_ITERATIONS=5``) each
destroy the wires of the nets of every cell with such a pin and route the
repaired database again:

=======  ==============  =================================================
Restart  Blocked cells   Result
=======  ==============  =================================================
1        1               DRT-1231 in the third iteration (index 2) on
                         ``u_buffer/read_data[257]$_DFFE_PP_/SI``; the
                         script's own append then failed with "DRT-1231
                         without a pin in the log": the log of the stopping
                         session did not yet hold the router's message
2        2               DRT-1231 in the third iteration on
                         ``u_rotation/u_stride2/out_data[160]$_DFFE_PP_/SI``
3        3               DRT-1231 in the third iteration on
                         ``u_crossing/g_word[7].word[142]$_DFF_P_/D`` and
                         ``u_broadcast/block0[193]$_DFF_P_/SE``
4        5               all six iterations, 32.7 minutes, peak 37.0 GB:
                         ``19392 1580 935 95 58 58``, every net routed
=======  ==============  =================================================

Restart 1's failure is fixed in 9f570fa: the Makefile now appends the pins
from the finished log; restarts 2 and 3 appended their pins that way. The
first restart's pin was added to the file by hand from its make output
before restart 2 (one restart, started without it, was stopped after a
minute). The blocked pins are scan flip-flops' SI, SE and D pins in dense
rows among the ECO's new hold buffers (``u_stride2`` at x 118 to 123 um,
y 247 um; ``u_broadcast/block3`` beside the clock trunk at x 317 to 321 um,
y 154 um, read on the repaired database); why the router finds no access
point only in its third iteration was not established.

Of the 58 violations left, 54 lie in the band's west part (24 of them in the
10-um cells at x 160 to 180 um, y 210 to 220 um) and 4 in its east part;
39 are on M6, and 23 are shorts.

4. Route clean-up
=================

``make top-route-clean TOP_CORES=12`` (19:55 to 20:30) destroyed the wires
of the 43 named nets and of every signal net within 0.3 um of a marker
(322 wires) and routed them again; its iterations ended at::

    2578 343 187 49 48 48 0

with every net routed (peak 31.2 GB), and it wrote ``clean_routed.odb``.
Its log is written in blocks, and read at 20:29 it still ended at the fifth
iteration's 48, so the run was taken for unfinished and a kill was sent at
20:30, 15 seconds after it had ended on its own; the final stage and the
sign-off of sections 5 and 6 were therefore made on the fourth restart's
database with its 58 violations. The clean database's sign-off
(``TOP_FINAL_SOURCE=clean_routed``) is section 10.

5. Final stage and picture
==========================

``make top-views top-clock-layers TOP_FINAL_SOURCE=eco_route_violations
TOP_CORES=8`` wrote the final database, extraction, views and GDS from the
fourth restart's database with its 58 violations. The clock-layer report
puts 92.6% of the trunk wire on M6 and M7 (run 22: 92.7%) and stops make as
it is meant to. ``23-routed.png`` is from the picture script.

6. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 8 --out build/signoff/top23``
ran every group on that database from 20:33 to 21:14, beside the flat
checks and a CI run. Excerpts, with the worst setup and hold paths, are in
``23-signoff.txt``.

=========================================  ==============  ==============
Sign-off, top                              Run 22          Run 23
=========================================  ==============  ==============
Setup, func, SS                            -60.0 ps        -105.0 ps
Failing endpoints, TNS                     127, -2.3 ns    193, -3.4 ns
Hold, worst of modes and corners           -6.2 ps         +13.7 ps
Data slew pins over 90 ps at SS            586             935
Worst data slew at SS                      342.3 ps        289.1 ps
Routing rule violations listed             684 (and 268    58 (and 22
                                           shorts)         shorts)
LVS shorts (open nets)                     23 (0)          10 (0)
DRC markers (sampled windows)              90              5
Static IR drop, VDD                        1.45%           1.45%
Power, all levels                          266.9 mW        267.0 mW
Cell area, top                             12,334 um2      12,453 um2
Wire length, top                           944,015 um      969,160 um
=========================================  ==============  ==============

* Hold passes: the 10 ps margin's 1,057 hold buffers hold the broadcast
  paths (worst now +13.7 ps).
* Setup, by start and end point (read from the sign-off's slow-corner
  endpoint table): 38 paths from ``weight3_data`` to the north-east
  partition's ``weight_data`` pins (-105.0 ps: an ECO buffer drives 28.8 fF
  of wire to a second that takes 160 ps) and 13 from ``weight1_data`` to
  the north-west partition's (-54.0 ps); 41 from the rotation's stride-2
  stage to its stride-8 stage (-65.2 ps), whose wires cross the west SRAM
  pair; one partition reset (-43.2 ps); 94 result registers from
  ``result_ready`` (-33.2 ps); six return paths into the merger's entries
  (-4.7 ps).
* Slew: 446 of the 935 pins are the south copies' partition pins (worst
  ``u_partition2/block_data[104]`` at 256.3 ps, against 182.0 ps in run 22;
  their held nets keep the wires of this run's detailed route, whose
  extraction before the ECO already gave their loads 255.9 ps); 257 are
  inputs of repair buffers on long nets; the worst pin is
  ``u_control0/partition_layer_rows[0]`` at 289.1 ps.
* Route, LVS and DRC: the 58 violations, 22 shorts and 10 LVS shorts are the
  fourth restart's: most over the first west SRAM, a few on the band's east
  part and in the channel beside the power stripes (M4 at x 271 and 287 um,
  y 158 um). The five DRC markers lie at x 163.6 um, y 244.8 um and
  x 271.2 um, y 158.5 um.
* ``clocks`` passes with no pending row. ``record`` failed on the figures
  that changed (hold and setup slack, wire length); ``runs/signoff.csv`` now
  holds this run's figures.

The sign-off ended SIGNOFF FAIL with 25 groups passed; failed: record; open:
routing, drc, lvs, slack, electrical.

7. Flat checks
==============

``make check-clock_tree_flat`` and ``make check-flat_timing`` on the final
netlist and SPEF of both levels:

=======================================  ==============  ==============
Flat figure                              Run 22          Run 23
=======================================  ==============  ==============
Insertion, latest sink                   615.6 ps        609.2 ps
Skew                                     112.4 ps        110.5 ps
Transition, slowest clock pin            136.5 ps        135.2 ps
Setup, func, SS                          -89.7 ps        -132.1 ps
Setup TNS, func, SS                      -5.3 ns         -6.1 ns
Hold, worst of modes and corners         -6.2 ps         +5.3 ps
=======================================  ==============  ==============

The latest sink is ``return_sum[45]``, the earliest
``u_rotation/first_data[98]`` (498.7 ps); the slowest clock pin is still
``clkbuf_leaf_334_core_clk_regs/A`` in the channel. The flat setup miss is
the sign-off's weight port path read to the partition's register
(``u_partition3/u_unpacker.beat[180]``), where the partition's own input
path adds five BUFx2 (hold buffers and its input buffer, 158 ps).

8. CI
=====

``.ci/run`` from a clean clone at 9f570fa with an empty HOME passed (exit 0),
beside the sign-off.

9. Diagnosis and next
=====================

* The planning blockages work: the route's violations fell from 391 to 19,
  and the ECO's from 619 to 58, with the DRC markers from 90 to 5 and the
  LVS shorts from 23 to 10; the clean-up then routed the top to no
  violation (section 4).
* The ECO's route restarts stop on a new pin without access point in the
  third iteration each time (four restarts for one ECO). A full route of
  the repaired database from a fresh global route, which the detailed routes
  of runs 21 to 23 finished without such a stop, was written as a stage but
  not run, and is not on main.
* Setup got worse because the ECO's long-wire buffering of the weight ports
  leaves 28.8 fF between two BUFx4f (160 ps): a maximum wire length for the
  repair, or the weight ports' buffers placed by script along the way to the
  north partitions, is the next step. Read on the final database: the port
  ``weight3_data[180]`` sits on the south edge (x 367.1 um, y 0), its input
  buffer and two ECO buffers within 4 um of it, and the 28.8 fF net runs
  from ``wire65381`` (y 3.8 um) to ``wire65380`` (y 75.9 um) in the channel,
  across the south-east partition, where no buffer can stand, before the
  north-east partition's pin. The rotation's stride-2 to stride-8
  wires (-65.2 ps) cross the west SRAM pair, as record 22 section 11 states.
* The south copies' held nets take the wires of each run's detailed route;
  in this run their slew rose to 256.3 ps. Holding them kept the ECO from
  buffering them, which run 21 showed made them worse; a placement of the
  copies nearer the south partitions' pins has not been tried.
* The route clean-up cleared the 58 violations in seven iterations (35
  minutes), with the clean-up radius of 0.3 um around each marker.

10. Sign-off of the clean route
===============================

``make top-views top-clock-layers TOP_FINAL_SOURCE=clean_routed
TOP_CORES=8`` (trunk share 92.6%), then ``signoff run
signoff/yellowfin_gemv.toml -j 8 --out build/signoff/top23c`` (21:46 to
22:21) beside the flat checks. Excerpts are in ``23c-signoff.txt``;
``23-clean-routed.png`` is from the picture script.

* Routing, LVS and DRC pass: every item of the three groups passes, and the
  groups failed only on their pending rows, which are removed. This is the
  top's first route without a violation, short or DRC marker (on the deck's
  247 sampled windows of 1,232).
* Setup -104.2 ps (187 endpoints, TNS -3.3 ns), on the same weight port
  path as section 6; hold +13.7 ps; 937 slew pins over at SS, worst
  289.1 ps.
* ``record`` passed (the figures within their tolerance of section 6's),
  and ``runs/signoff.csv`` now holds this run's figures.

The sign-off ended SIGNOFF FAIL with 26 groups passed; failed: routing, drc,
lvs (pending rows only); open: slack, electrical.

Flat checks on this database: insertion 608.9 ps, skew 110.2 ps, transition
135.2 ps; setup -129.4 ps at SS (TNS -5.6 ns), hold +5.3 ps at FF.
