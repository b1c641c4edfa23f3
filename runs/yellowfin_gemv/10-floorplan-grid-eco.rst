..
   ----------------------------------------------------------------------------
   10-floorplan-grid-eco.rst
   Taller strip, SRAM M6 blockage, grid fix and first ECO
   ----------------------------------------------------------------------------

==========================================
10 Floorplan, grid and first top ECO
==========================================

1. Causes taken from run 09
===========================

Run 09's detailed route stalled at 423 violations, 306 of them over the first
SRAM and in the strip under it. M6 is the only horizontal signal layer over an
SRAM, and the write and read data of the four SRAMs east of the first (about
1,070 nets) cross the first one there. The global route had filled M6 over it
to the last track, which the detailed route could not realize. The strip under
the row, the only other way east, was 10.8 um tall.

Its worst setup path (-244.6 ps) ran from ``u_broadcast/west_block[624]``,
placed beside the fourth SRAM at x 349 um, to the south-west partition's block
pin at x 64 to 157 um: 230 um across the band and 90 um down over the
north-west partition in one cycle.

Its IR drop (10.25% on VDD, 24.3% on VSS) was broken down on a copy of its
database with the sign-off's own analysis script, rebuilt node by node from
the tool's resistor network. Three causes were found, each with a test on
that copy:

=====================================================  =========  =========
Experiment on run 09's database                        VDD drop   VSS drop
=====================================================  =========  =========
As built                                               10.25%     24.32%
Bump sources over the whole 16 um pad                  5.64%      24.21%
Vias on the four VSS rails at the partition halo edge  --         6.09%
Both of the above                                      5.64%      5.20%
Both, and the partition's supply pins in 5.4 um pieces 1.11%      0.96%
=====================================================  =========  =========

* The rails at y 4.32, 75.6, 82.08 and 153.36 um lie on the partitions' halo
  edge, where the core's M5 straps were cut, so each had a single via stack in
  the channel between the columns and hung 195 um on M1 and M2.
* The analysis puts a block's current at the centre of each shape of its
  supply pins. The partition's abstract had one 187 um shape per M6 strap, so
  each partition's 78 mA entered at the middle of its straps.
* Each bump fed one 1.6 um point per strap at its centre, 8.8 um from the next
  VDD M8 strap, so every VDD bump's current ran along that stub.

2. Changes
==========

=====================================================  ====================
Change                                                 Commit
=====================================================  ====================
Strip under the SRAM row 10.8 to 21.6 um               e1083d1
M6 blocked over a fifth of each SRAM (one 1.08 um      e1083d1
band in each gap between the M6 straps)
Partition grid halo 2.025 um at bottom and top         59d1cbe
Bump sources one strap width apart over the pad        59d1cbe
Partition supply pins written as 10.8 um pieces        bf67836
West broadcast register set over its pins              b8a1086
Top ECO: global route before the repair                b8a1086
=====================================================  ====================

The die grew from 399.222 x 249.480 um to 416.502 x 260.280 um (108,407 um2,
1.600:1), since the aspect ratio is fixed.

The west broadcast register was first held in a placement region over the
north-west partition's pins (e32355b, run 10a). Legalization then treated the
region as a fence for every other cell: the repair buffers on nets over that
partition went to the channel between the rows instead of the strip, which
held 2,997 cells there against run 09's 1,549, and the global route overflowed
by 508. The first placement with the region also failed legalization
(DPL-0036, 78 buffers beyond the default 27 um displacement), which the wider
displacement limit (60 x 100 um) cured. Run 10b sets each of the 640
flip-flops over its own pin, ten rows deep, and holds them through global
placement only.

3. ECO tests on run 09's database
=================================

The top ECO had never run. A test copy of its repair on run 09's routed
database and extracted parasitics showed:

* ``global_route -start_incremental`` before the repair left the extracted
  slack unchanged (-244.57 ps), but the resizer then stopped with RSZ-0074
  (no global route for a pin).
* With no global route at all it crashed in
  ``GlobalRouter::getPinGridPositions`` (signal 11) on its first buffer
  removal.
* With a full global route first and the parasitics read again, the slack
  read -247.8 ps before the repair, as sign-off read. The repair took setup to
  -33.6 ps and hold to +1.0 ps and left 662 slew violations, with 9,539 cells
  new, resized or moved and 14,235 nets to route again. The detailed route of
  that test held 606,060 guides and was stopped at half its first iteration,
  to leave the memory to the top's route.

4. Global route (run 10b, b8a1086)
==================================

================================  ===========  ===========  ===========
Figure                            Run 08       Run 10a      Run 10b
================================  ===========  ===========  ===========
Setup after the tree              -47.6 ps     -62.4 ps     -22.3 ps
Hold after the tree               +7.1 ps      +9.4 ps      +9.7 ps
Overflow                          199          508          253
Overflow on M6                    128          247          131
Setup, global route estimate      -177.4 ps    -299.5 ps    -156.3 ps
Hold, global route estimate       -50.6 ps     -62.2 ps     -61.2 ps
Slew violations                   3,116        4,540        3,125
================================  ===========  ===========  ===========

The congestion report's bins over the SRAM row fell from about 130 in run 08
to 39. The rest lie at x 80 to 100 um over the west column, where nets of the
north row's weights and block data meet the channel between the rows. The
detailed route was started on this route because the time left in the
session allowed one route; its overflow was not cleared first.

5. Detailed route (run 10b)
===========================

``make top-route TOP_CORES=8`` stopped after its eleven iterations with 375
violations (run 09: 423)::

    28417, 7222, 6485, 1361, 998, 815, 610, 547, 502, 469, 375

By type: 185 shorts, 87 end-of-line keep-out, 47 metal spacing, 38 cut
spacing, 16 end-of-line spacing, 2 cut shorts; 248 of them on M6. 329 lie at
x 260 to 280 um, y 160 to 220 um, the pins and the M6 entry of the first SRAM
(x 273.9 um), for example::

    violation type: Short
        srcs: net:u_broadcast/net47027 net:u_broadcast/net54538
        bbox = (277.3810, 184.0640) - (277.5230, 184.0960) on Layer M6

The blockage and the taller strip moved part of the SRAM data off M6 but did
not remove the crossing itself. Broadcast nets, not only SRAM data, still run
on M6 over the first SRAM. A floorplan whose SRAMs face the logic from both
sides, so that no SRAM carries the data of four others, is the open fix; it
was not tried.

6. ECO (run 10b, stopped)
=========================

The ECO was started on the stopped route's database
(``make top-eco TOP_CORES=8 TOP_ECO_SOURCE=routed_violations``). On that
route's extracted parasitics it read setup -280.8 ps, hold -79.5 ps and 5,171
slew violations. The worst path now runs from ``u_broadcast/east_block[584]``
(placed at x 373.7 um) to ``u_partition2/block_data[584]``: 816 ps of data
path, and a clock transition of 293 ps at ``u_partition2/core_clk`` after
88 ps of wire from its tap, which adds 91 ps of setup time in the partition's
view. The pre-placed west register removed the west column's path from the
top of the list; the east column and the clock taps of the south row remain.

The repair inserted 6,489 buffers in 5,198 nets for slew, resized 2,574 cells
for setup, inserted 416 hold buffers, and left 9,974 cells new, resized or
moved and 8,391 wires to route again. Its detailed route read 24,939, 2,784
and 1,870 violations in its first three iterations, and 919 at the end of
the fourth. The router then left its iterations and stopped in its post
processing with a broken net, before any database was written::

    Error: u_broadcast/net62996 1 pin not visited #guides = 18
    Error: checkConnectivity break, net u_broadcast/net62996
    [ERROR DRT-0206] checkConnectivity error.

This record first put the stop down to the end of the session. The same ECO,
run again from the same database in the next session, stopped at the same
point with the same net, so the incremental route itself fails here. No
figure after the repair was measured. The ECO now destroys every signal wire
after its repair and routes the whole top again from a new global route
(top run record 11).

7. Not run
==========

The top's final database, GDS, views and sign-off, and the flat timing and
clock tree checks, were not made for run 10. The figures of run 09 stand in
the README for those, marked as such. The partition was signed off again at
b8a1086 with its views in pieces (SIGNOFF PASS, 27 groups, excerpt in
``gemv_partition/12-signoff.txt``).
