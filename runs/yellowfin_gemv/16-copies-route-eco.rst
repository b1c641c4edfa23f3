..
   ----------------------------------------------------------------------------
   16-copies-route-eco.rst
   The broadcast copies of record 15 through the detailed route, the ECO and
   sign-off; two placement variants judged at global route
   ----------------------------------------------------------------------------

=====================================================
16 Broadcast copies: route, ECO and sign-off
=====================================================

1. Detailed route
=================

Run 15d's global-route database (e3d716e's flow, 207 overflow) went on to the
detailed route unchanged (``make top-route``, 12 threads, 10:21 to 11:43).
Its five iterations (``-droute_end_iter 4``) left::

    30325 12180 11391 7051 6195

against run 13's 30,823, 10,464 and 11,068 in its first three and 2,681 at
its end. Sorted by place from the report (``drt_violations.rpt``), the
channel between the rows and the north row hold none of the 6,195 (run 13:
1,356 in the channel); the east part of the band holds 140, and 6,055 lie in
the west part of the band, 4,693 of them in x 120 to 140 um, y 150 to 170 um,
under the west SRAM gap (x 138 to 149 um) and the first west SRAM. By layer:
M4 1,635, M3 1,549, M2 985, M5 815, M6 482, cuts 631, M7 98. Most name repair
buffers (``net*``, 7,583 mentions), the broadcast registers' own nets
(``u_broadcast/_*_``, 2,043), ``partition_block`` (877) and ``read_data``
(373).

The cell area in 10 x 5 um windows of the routed database (a short OpenROAD
script, not committed) shows why. The band's lowest 30 rows, where each
column's two copies and the south copy's inverters stand, are filled to 97 to
99% over each north partition's pins (x 60 to 150 and 260 to 350 um), and
the cells that drive them sit on top of that wall: at y 160 to 165 um the west
column holds 404 to 470 cells a window at 82 to 86% of its area, the east
column 324 to 385. In the window x 100 to 160, y 148 to 175 um the west holds
5,388 cells (751 um2 of 1,620), 1,152 of them placement repair buffers
(``place*``), against 3,567 cells and 528 such buffers in the same window of
the east column. The west SRAM gap's mouth is where the global route had its
overflow (x 137 to 149 um), and the first SRAM's pins face into that gap.

2. ECO
======

The ECO (``make top-eco``, 10 threads, e3d716e's flow with record 14's and
15's changes) read the route's extraction: setup -168.6 ps, hold -125.6 ps
(with the shift mode's scan-port budgets), 4,296 slew violations. Its repair
inserted 5,522 buffers for slew, resized 1,041 cells for setup (to -44.0 ps,
three endpoints left, ``u_rotation/u_stride8/out_data[388]``) and inserted
3,119 hold buffers (to -24.4 ps, TNS -6.0 ns, at
``u_partition0/weight_data[313]``: the repair stopped at its buffer limit,
RSZ-0064). The incremental global route left 8,661 new nets without wire or
guide, and the full global route that the ECO takes since record 14 gave
them guides before the repaired database was written.

The route then stopped in its third iteration (0: 52,509, 1: 11,605
violations) on a pin without access point::

    [ERROR DRT-1231] Pin u_buffer/read_data\[234\]$_DFFE_PP_/SE does not have access point

The restart (``eco_route.tcl``) destroyed that cell's five nets' wires and
routed again from the repaired database. Its last iteration is now a make
variable (``TOP_ECO_ROUTE_ITERATIONS``, 15 unless given; 3374fcf). This run
took 7 (eight iterations), so that the restart, the final stage and a full
sign-off end inside the session: run 14's restart had fallen from 3,886 after
its eighth iteration to 2,155 after its sixteenth, at 10 to 29 minutes an
iteration, all of them in one place.

The restart (10 threads, 13:01 to 14:33) left, after each iteration::

    52508 11568 9327 6019 5325 4877 4560 4428

and no net without wire, so the ECO's fix of record 14 held: every net that
the repair created was routed. The stage wrote its database with the
violations (``eco_route_violations.odb``) and stopped with its error, as it
is meant to. Of the 4,428 violations 4,323 lie in the west part of the band,
3,182 of them in x 120 to 140 um, y 150 to 170 um, the same place as the
route before the ECO; 129 to 121 more stand in each 10 um window of the west
SRAM gap's lower end (x 150 to 160 um, y 180 to 200 um). By layer: M3 1,040,
M4 809, M6 713, M5 680, M2 598, cuts 888, M7 144. Run 14's restart, on run
13's floorplan, stood at 3,886 after the same eight iterations, in one place
too (over the north-east partition's shared pins).

The final stage, the views and the picture took that database
(``make top-views top-clock-layers top-routed-picture
TOP_FINAL_SOURCE=eco_route_violations TOP_CORES=12``). The clock-layer report
gave 92.2% of the trunk wire on M6 and M7, against 95%, and stopped make as it
is meant to; the picture was made on its own. The picture is
``16-routed.png``.

4. Two placement variants at global route
=========================================

Two changes aimed at the band's wall were judged at global route beside the
ECO, each in its own build folder, from 3374fcf's flow with the patch that
``16-variants.patch`` holds (not on main; b is its ``place.tcl`` part alone):

b. A south partition's copy stands in the channel between the rows, over its
   own pins: its inverters in the channel's ten rows from the third up (the
   lowest two are left to the partition's clock tap) and its flip-flops in
   the ten rows above them. The band keeps only the north copies. The long
   wire over the north partition becomes the south flip-flop's input.
c. As b, and the west SRAM group's gap is 16.2 um wide against 10.8 um
   (``sram_west_channel`` in ``macros.tcl``), since the global route
   overflowed at that gap in every variant.

=========================================  ==============  ==============  ==============
Global route (4 threads for b and c)       15d (e3d716e)   16b             16c
=========================================  ==============  ==============  ==============
Setup, func, SS (estimate)                 -141.4 ps       -168.3 ps       -237.3 ps
TNS                                        -17.2 ns        -16.3 ns        -16.5 ns
Hold (estimate)                            -72.7 ps        -37.7 ps        -36.9 ps
Overflow (M6; M7)                          207 (119; 55)   353 (120; 215)  269 (124; 136)
Slew violations                            2,153           2,246           2,366
Hold buffers in the tree stage             9,458           8,875           9,231
Cell area, west band, y 160 to 165 um      66 to 86%       9 to 24%        --
=========================================  ==============  ==============  ==============

The cell-area row is read from the same 10 x 5 um windows as in section 1,
over x 100 to 150 um (16b's global-route database). Moving the south copies
out of the band takes the wall over each north partition from 30 rows to the
north copy's ten (91 to 97% of their area) and empties the rows above it, but
it adds M7 overflow over the north row, where the south copies' inputs now
cross, and costs 27 ps of setup. Widening the west gap did not move the
overflow: its congestion report still names the gcells at x 137 to 149 um,
now inside the gap's west half, and setup fell by another 69 ps, for a cause
not read. Neither variant went to a detailed route, which is what would
decide b: the band's violations come from pin access in a crowded place,
which the global route's overflow does not measure. Neither is on main.

3. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 10 --out build/signoff/top16``
ran every group from the main checkout at 3374fcf on that database, from 14:44.
It ended SIGNOFF FAIL with 21 groups passed; ``parasitics`` failed only on its
pending row, which is removed (no net lacks parasitics now), ``rebuilt``,
``levels`` and ``record`` failed, and ``routing``, ``drc``, ``lvs``, ``slack``,
``clocks`` and ``electrical`` stayed open (excerpts in ``16-signoff.txt``).
The ``levels`` group failed because the partition's passing run (run 13's, at
38846a4) predates e3d716e's change to the top's RTL, which the partition's
own sign-off reads. The partition's full sign-off was run again at 3374fcf
(``signoff run signoff/gemv_partition.toml -j 10 --out
build/signoff/gemv_partition-16``): SIGNOFF PASS, 28 groups passed, with the
same figures as run 13's (setup +7.6 ps, hold +5.3 ps). The top's ``levels``
group then passed in a run of its own (``--only levels,record``, ``--out
build/signoff/top16-levels``); the ``record`` group cannot run without the
groups that give its figures, and stopped there with an error, so it has not
been run against the updated ``runs/signoff.csv``. The ``record`` group failed on cell area, setup, hold, timed
endpoints and wire length against run 13's recorded figures; ``runs/signoff.csv``
now holds this run's figures for the top. The ``rebuilt`` group
stopped with an error in it, since the build folder held no bump plan
(``build/yellowfin_gemv/bumps.toml``, which ``make top-report`` writes and
``make top-grt`` does not); once built (``make build/yellowfin_gemv/bumps.toml``)
the group passed in a run of its own (``--only rebuilt``, ``--out
build/signoff/top16-rebuilt``).

==================================  ====================  ====================
Figure                              Run 14 (ECO, open)    Run 16 (ECO, 8 it.)
==================================  ====================  ====================
Nets open (LVS)                     8,376                 0
Parasitics                          8,376 nets without    passes
Route violations (sign-off)         2,177                 4,511
LVS shorts                          61                    243
DRC markers (windows drawn)         285                   526 (227 of 1,134)
Setup, func, SS                     -65.7 ps              -332.6 ps
Output setup, func, SS              --                    -201.8 ps
Hold, func, SS; FF                  +10.9 ps; +3.1 ps     -5.3 ps; -6.0 ps
Hold, shift, SS                     -132.0 ps             -5.3 ps
Data slew over 90 ps, SS            210 pins, 256.7 ps    4,665 pins, 821.6 ps
Clock slew, TT                      113.7 ps (33 pins)    79.6 ps (14 pins)
Port skew, SS                       44.1 ps (passes)      50.0 ps (47.2)
Clock layers (trunk on M6/M7)       93.2%                 92.2%
Static IR drop                      0.94%                 1.19%
Power (all levels)                  267.1 mW              265.8 mW
==================================  ====================  ====================

The DRC markers that the report names (the first three of each rule) lie at
x 120 to 155 um, y 159 to 198 um, in the west band and the west SRAM gap.

The worst setup path runs from ``u_sequencer/layer_rows[3]`` to the south-east
partition's ``layer_rows[3]`` pin through 15 buffers across the die, 0.80 ns
from the launching register's output to the pin, with one wire at 204 ps of
slew; 693 endpoints miss. The worst output path is the core reset's register
to ``weight2_ready`` (-201.8 ps). The shift mode's scan-port hold, -132.0 ps
in run 14, is closed by the ECO's shift budgets of record 15: the worst hold
at SS, in both modes, is one scan input of a read-data register,
``u_rotation/u_stride2/out_data[334]`` to ``u_buffer/read_data[46]``
(-5.3 ps), and at FF 67 weight inputs miss by up to 6.0 ps, where the ECO's
hold repair had stopped at its buffer limit. LVS found no open net; its 243
shorts include VDD to VSS to ``clk_feed_u_partition0_net``, the south-west
tap's feed net, which starts in the west band's crowded rows (its buffer was
legalised 4.9 um north of its intended row, onto y 158.49 um, by the copies'
flip-flops).

Flat checks on the same database (``make check-clock_tree_flat
check-flat_timing``)::

    CHECK clock_tree_flat FAIL insertion=711.7ps,skew=226.6ps,transition=253.8ps
    FLAT sinks=26472 latest=711.7 (u_partition0/u_blocks.next_block[590]$_DFF_P_/CLK)
         earliest=485.1 (u_partition2/u_unpacker.beat[23]$_DFF_P_/CLK)
    FLAT network_pins=30462 slowest=253.8 (clk_tap_u_partition0/A)
    CHECK flat_timing FAIL func.slow.setup=-364.3ps,func.slow.hold=-5.3ps,
          func.fast.setup=62.2ps,func.fast.hold=-5.8ps,shift.slow.setup=458.5ps,
          shift.slow.hold=-5.3ps,shift.fast.setup=701.2ps,shift.fast.hold=-4.5ps

The latest sink and the slowest clock pin are both behind the south-west
tap, whose feed net is among the shorts; that the short is the cause of the
late arrival is likely but was not traced.

5. Conclusion
=============

The copies of record 15 did what they were for in the channel, which the
route leaves without a violation, but they, the south copies' inverters and
the read data's buffering make a wall in the band's lowest rows over the
north partitions' pins, and the route does not get through the west one
beside the west SRAM gap. Every net is now routed and the scan-port hold is
closed. The next run should relieve the west band: variant b (south copies in
the channel) through a detailed route first, with a look at which
``place*`` buffers of the read data pile up over the wall; the west gap's
overflow did not follow a wider gap. The control outputs of the sequencer
that cross the die in one cycle need a look of their own.
