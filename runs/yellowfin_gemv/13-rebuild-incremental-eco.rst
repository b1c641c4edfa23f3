..
   ----------------------------------------------------------------------------
   13-rebuild-incremental-eco.rst
   Rebuild, sign-off before the ECO, incremental ECO route
   ----------------------------------------------------------------------------

=====================================================
13 Rebuild, sign-off before the ECO, incremental ECO
=====================================================

1. Rebuild on a new machine
===========================

Every level was built again from the committed files into an empty build
folder. ``make LEVEL=gemv_partition handoff`` (6 threads) gave the partition
of run 12 again, and its sign-off matched run 12's figures::

    SIGNOFF PASS gemv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    setup_slack_ns=0.007607 hold_slack_ns=0.005277 power_mw=54.754

The hand-off target stopped at its last step, the clock-layer check, which
fails as before (90.1% of trunk wire on M5 and M6, against 95%), so the
partition's routed picture was not rebuilt.

The top was built from synthesis to global route with run 11's settings
(``make top-grt TOP_CORES=8``, run 13b) and gave run 11b's figures exactly:
placement HPWL 778.3 mm, overflow 222 (M6 108, M7 92), estimate setup
-208.5 ps, hold -34.4 ps, 2,784 slew violations. Its route before the ECO
(4 iterations, 10 threads) read 30823, 10464, 11068, 4141, 2681 violations,
as in run 11.

2. Trial: the ECO's margins in the tree stage (run 13a, not kept)
=================================================================

Run 11's ECO inserted 5,717 buffers into a routed top. To place them before
the route instead, the tree stage's repair on placement estimates took the
ECO's margins of 20% for slew and capacitance (3c8b048). Run 13b, below, is
the same top without them:

================================  ===========  ===========
Figure                            Run 13b      Run 13a
================================  ===========  ===========
Slew buffers in the tree stage    624          5,489
Setup after the tree stage        -27.0 ps     -33.7 ps
Overflow                          222          1,975
Overflow on M6                    108          1,539
Setup, global route estimate      -208.5 ps    -1,229.0 ps
Hold, global route estimate       -34.4 ps     -124.6 ps
Slew violations, estimate         2,784        3,457
================================  ===========  ===========

Of the congestion report's 1,792 overflow, 1,175 lay at x 80 to 100 um from
y 40 to 110 um, around the middle of the south-west partition's block pins,
and most of the rest at the same place of the south-east one. The worst path
ended at ``u_partition0/block_data[527]``. Where the new buffers stood was not
read. The margin was taken out again (90577cd).

3. Sign-off of the route before the ECO
=======================================

The ECO's route did not finish in this session (section 4), so the route
before the ECO was taken to final views and GDS (``make top-views
TOP_FINAL_SOURCE=routed TOP_CORES=4``, 38846a4) and signed off in full
(``signoff run signoff/yellowfin_gemv.toml -j 4``). Its results are listed
in section 5. The figures against run 09's sign-off:

==================================  ====================  ====================
Figure                              Run 09 (3a6435d)      Run 13 (38846a4)
==================================  ====================  ====================
Route violations (sign-off)         423                   2,691
LVS shorts                          67                    246
Setup, func, SS                     -244.6 ps             -217.3 ps
Hold, shift, SS                     -94.4 ps              -138.5 ps
Hold, func, FF                      -43.5 ps              -30.4 ps
Data slew over 90 ps, SS            4,861 pins, 607 ps    4,366 pins, 684.8 ps
Clock slew, TT                      148.5 ps (56 pins)    129.0 ps (43 pins)
Port skew, SS                       --                    54.7 ps (limit 47.2)
Static IR drop, VDD and VSS         10.2%, 24.3%          0.91%, 0.69%
Flat insertion, skew                726 ps, 196.7 ps      739.7 ps, 182.3 ps
Flat clock transition               417 ps                373.6 ps
Flat setup, hold (func, SS)         -278.7 ps, -62.9 ps   -230.2 ps, -74.6 ps
Top trunk wire on M6 and M7         --                    94.0%
==================================  ====================  ====================

Run 13's route is the one before the ECO, stopped by design after four
iterations, so its route, LVS and hold figures are those of an unfinished
route. The power grid, bump and pin fixes of run 10 hold: static drop is
0.91% on VDD and 0.69% on VSS against 2%. The IR group failed only on its
pending row, under which nothing fails any more, and the row was removed. The 2,691 violations lie where run 11's did: 631
at x 100 to 120 um and 533 at x 300 to 320 um in the channel (y 60 to
80 um), and 735 over and above the north-east partition's block pins
(x 300 to 340 um, y 140 to 180 um).

The flat clock check reads its worst transition, 373.6 ps, at the input of
the south-east partition's tap (``clk_tap_u_partition2/A``), which stands in
the channel and is fed on M7 over the north row from the trunk line. That
one wire holds most of the flat skew.

The sign-off's groups, from its summary::

    PASS  placement, structure, grid, design, crossings, equiv, parasitics,
          corners, coverage, power, macros, bench, rtl, exceptions,
          constrained, sdc, gatesim, mutants
    OPEN  electrical, slack, clocks, lvs, routing
    FAIL  ir (2 of 3 items; the third is the pending row that nothing
          fails under)
    ERROR rebuilt (no bumps.toml in the build folder when the run started;
          the file was built during the run and is equal to the committed one;
          ``--only rebuilt`` then passed)

The DRC deck ran on 227 of the die's 1,134 windows and found 242 markers in
11 rules (M4.S.2 116, M5.S.2 46, V4.S.1-2-3 32, M4.S.1 16, M4.AUX.3 16 and
smaller counts), all around the same block-pin regions. The levels group
stayed OPEN because the partition's passing run lay in another build folder
than this sign-off's, so the top's power (47.7 mW) counts none of the
partitions; the record group failed on the figures of run 09, and
``runs/signoff.csv`` now holds this run's, but for power, which keeps run
09's figure with the partitions counted (265.6 mW).

4. ECO with an incremental route
================================

The ECO's repair read the same extracted parasitics as run 11's and did the
same work: 5,717 slew buffers, 1,887 resized cells, setup repair to -77.4 ps
(RSZ-0062), 2,624 hold buffers. It then routed again only the nets that the
repair changed (38846a4), not the whole top::

    Cells new, resized or moved: 11664
    Nets with changed pins: 14951
    Nets routed again: 19291, wires destroyed: 10915

The detailed route read 38230 and 11143 violations after its first two
iterations, against 42271 and 22969 for run 11's full route, and then stopped
in its third::

    [ERROR DRT-1231] Pin u_broadcast/east_block\[469\]$_DFFE_PP_/SE does not have access point

The flip-flop was not touched by the repair. A restart stage
(``make top-eco-route``, ``eco_route.tcl``) reads the database that the ECO
writes before its route, destroys the wires of every net of each cell that
the ECO's log names in DRT-1231, and routes again. The restart (38846a4 with this stage, 10 threads) passed the third
iteration::

    Cells with a blocked pin: 1, wires destroyed: 4
    38219, 11186, 8923, 5885, 4949

It was still running when this record was written, at 7 to 15 minutes an
iteration beside the sign-off, so run 13 has no routed ECO database and its ECO was not signed
off.

5. Findings
===========

* The flow rebuilds from the committed files on a new machine with the same
  figures at every stage that was compared (partition sign-off, top
  placement, global route and route before the ECO).
* The top's static IR drop now meets its target (0.91% and 0.69% against
  2%), the first top sign-off since the grid, bump and pin fixes of run 10.
* Buffering the long nets before the route does not help this floorplan:
  the block data nets of the south row are the long ones, and their buffers
  and jogs fill the channel at the middle of each south partition's pins.
  The limit stays the mirrored bit order of the two rows (record 11).
* Routing again only the nets that the repair changed converges faster than
  a full route (11,186 against 22,969 violations after two iterations), and
  a pin without access point on an untouched cell is handled by a restart
  from the repaired database.
* The worst setup path (-217.3 ps) is the load enable of the 1,280
  broadcast flip-flops: from ``u_broadcast/block_valid[1]`` through an AND5
  and eleven buffers to ``east_block[48]``, 1.04 ns of data path. The worst
  hold path (-138.5 ps, shift) enters at ``scan_in[25]``, whose input delay is
  referred to a broadcast flip-flop's clock (0.49 ns at SS), and ends at a
  merger flip-flop clocked at 0.63 ns. Both are in ``13-signoff.txt``.
* The flat clock skew is held by the south-east partition's tap input
  (373.6 ps of transition at SS). Its feed on M7 over the north row needs a
  stronger driver or a repeater at the channel's edge.

6. Not checked
==============

The ECO's route did not end, so no routed ECO database, GDS, sign-off or
flat check exists for it. The sign-off in section 3 ran on the route before
the ECO, and its ``rebuilt`` group first ran without the build's bump plan
(ERROR), which the flow builds in a stage of its own; it was run again on its
own with the file in place, and passed. ``make signoff`` was not
run as one command: its steps ran by hand from an empty build folder, the
top's final stage with ``TOP_FINAL_SOURCE=routed``. The partition's routed
picture was not rebuilt. CI passed from a clean clone at 4fec920 (exit 0). The sign-off ran in
a second checkout of 38846a4 beside the running ECO, where its lock group was
not applicable. The lock group alone, run from the main checkout at 4fec920
(``--only lock``), passed. The mutant group
passed with three survivors: 103, which the verification document argues, and
31 and 109 (a partition's ``reset_n`` stuck at 1 in the step sequencer's reset
branch), which were not studied. Where run 13a's
buffers stood was not read.
