..
   ----------------------------------------------------------------------------
   25-rtl-mend-leaf-layers.rst
   Top rebuilt for the RTL mend, leaf clock layers and SS clock slew
   ----------------------------------------------------------------------------

===================================================
25 RTL mend, leaf clock layers and clock slew at SS
===================================================

1. Run
======

The machine was replaced, and the top RTL changed at 6d4a08b (an ingress
reset keeps every complete vector, and the count of outstanding layers
holds ten), so the top was built again from its synthesis by
``flow/yellowfin_gemv/close_route.sh``, the first top flow under
``setarch -R``. Placement, tree and route ran with the flow of 7eb0004
(leaf clock guides moved to M4 and below after the global route) on the
partition's early views from its run 14, with the thread counts of the
chain (8 up to the tree, 12 for the routes).

===========================  ==========  ==========  ==========  =================
Stage                        Setup (ps)  TNS (ps)    Hold (ps)   Other
===========================  ==========  ==========  ==========  =================
Placement                    -64.8       -136        +12.1       67,973 cells
Clock tree                   -65.9       -5,671      +9.7        --
Global route (estimate)      -43.4       -4,747      +1.6        626 slew violations
Detailed route (extracted)   -33.7       -574        -108.5      20,786 to 24 in 5
===========================  ==========  ==========  ==========  =================

The global route moved 15,197 guides of the top's 593 leaf nets down to M4
and below. Placement's worst path runs from the core reset's retiming
register through the reset's buffer tree to the weight ready outputs, which
the reset gates; the tree stage and later stages' worst is the result
register.

2. Result register
==================

On the detailed route's extraction, 80 endpoints failed: 52 bits of the
result register, 22 of the rotation's last stride stage, 5 of its pair
register and one of its first stage. The result register's worst path::

  clock network delay (propagated)   554.6   (reference of the input budget)
  input external delay               380.0
  result_ready to the register's D   416.5   (NOR, OR3, six buffers, OR3, OA211)
  capture clock                      434.9   (the register's own clock, early derate)
  slack                              -18.5

The input budget is referred to the latest register clock of the top at
the late derate, and the result register captures at its own latency at
the early derate, about 120 ps earlier. The ECO (9e269ae) now gives the
register's clock pins on each of their 31 leaf nets a chain of two BUFx4f
of their own before its repair. On the detailed route's database, with the
new nets unrouted, the worst result register path went to +11.5 ps, hold
into the register from +31.0 to +12.7 ps, and ``result_last`` kept 92 ps.

3. ECO
======

The ECO needs the partition's final views, which its run 14 wrote only
after this route had ended, so the ECO was run first in a folder of its
own on the partition's early views (the same abstract, the clock tree's
timing) with the flow of 9e269ae:

* Register clock pins at SS: 11,585, worst 50.6 ps, one over; one buffer
  sized from BUFx12f to BUFx16f, then 46.9 ps and none over.
* 2,079 nets across a macro held from the repair, with 4,270 cells; 60
  cells set back after it.
* 720 slew violations, 732 buffers; 971 hold buffers for 1,723 endpoints;
  the repair's own estimate ended at -21.8 ps setup and +10.0 ps hold.
* Its route stopped after 30 minutes on a pin without access point::

    [ERROR DRT-1231] Pin u_broadcast/block2\[212\]$_DFF_P_/SE does not have access point

The pin joined ``eco_route_known_pins.txt``, and the ECO now routes the
nets of those pins' cells again itself (02f601f).

Two restarts of the ECO's route (``eco_route.tcl``, 12 threads) ran in the
same folder from the repaired database:

==========  ==========================  ==============================================
Restart     Cells with a blocked pin    Route
==========  ==========================  ==============================================
1           5 (23 wires destroyed)      14,747, 953, then stopped in the third
                                        iteration on ``return_sum\[198\]$_DFF_P_/SI``
                                        (DRT-1231)
2           6 (28 wires destroyed)      14,748, 956, then stopped by hand in the third
                                        iteration, to free the machine for the
                                        partition's second run of its slew rounds
==========  ==========================  ==============================================

The sixth pin joined ``eco_route_known_pins.txt`` (04f81f5).

4. ECO on the partition's final views
=====================================

``close_route.sh`` at fd00132 (flows of 9e269ae, 02f601f, 04f81f5) ran the
ECO in ``build/`` on the partition's final views of its run 14's second
pass, the only final views then written; the partition's run 15 changed
four of its register clock pins' leaf nets afterwards, and its views differ
from those by at most a few hundredths of a picosecond on the boundary arcs
(the abstract is the same file). The top's final stage, views, GDS and
sign-off read run 15's views. The ECO's key holds run 14's views, so a
rebuild from the committed files runs the ECO again on run 15's.

On the final views in place of the early ones, the repair gave the folder
run's clock figures, result chains and end estimate, with more slew and
hold work than its 720 slew violations and 971 hold buffers
(``build/yellowfin_gemv/logs/eco.log``)::

  Clock pins at SS: 11585, worst slew 50.6 ps, over 50 ps: 1   (46.9 ps and none after the sizing)
  Result register clock pins behind a chain of 2 buffers: 257, chains: 31
  Nets held from repair: 1280, worst load slew 271.7 ps
  Nets across a macro held from repair: 2079, with 4270 cells
  repair_design   861 slew violations, 112 resized, 806 buffers in 780 nets
  setup repair    78 endpoints, 2 buffers, 185 resized (135 of them Vt swaps)
  hold repair     1,408 endpoints, 983 hold buffers
  Cells on nets across a macro set back to their cell after the repair: 73
  worst slack max -21.82, worst slack min 10.00   (the repair's own estimate)
  Cells new, resized or moved: 2709; known pins without access point: 6
  Nets routed again: 5215, wires destroyed: 2703

With the six known pins' nets routed again, the route did not stop on a
pin without access point. Its five iterations took 14,769, 1,047, 679, 47
and 29 violations (68 minutes on 12 threads), and it ended with 29, which
``close_route.sh`` had no branch for: it handled violations at the end of a
restart only. The clean-up of the ECO's own route is now a stage of its
own (``make top-eco-clean``, 4824574), which ``close_route.sh`` runs in that
case. It ran on 12 threads: 29 markers, 27 signal nets named and 255 wires
destroyed within 0.3 um of a marker, then 1,608, 168, 110, 21, 20, 20 and
0 violations in seven iterations (54 minutes). The final stage, views, GDS
and clock-layer report followed with ``TOP_FINAL_SOURCE=eco_cleaned`` on 8
threads.

5. Final database
=================

On the final database (``build/yellowfin_gemv/final.odb``):

* ``scripts/clock_layers.tcl`` (``make top-clock-layers``, which fails as
  it must): trunk 7,713.4 um, 91.8% of it on M6/M7; leaf 17,797.7 um on
  624 nets, 183.2 um of it on M5 to M7 (28.7, 154.1 and 0.5 um).
* ``flow/stages/clock_slew.tcl`` (``SLEW_SOURCE=final``, slow corner, slow
  SPEF; the top reads its constraints with its own reader since 2fb6d76)::

    Clock pins at SS: 11585, worst slew 66.5 ps (u_control3/partition_layer_start$_SDFF_PN0_/CLK), over 50 ps: 1

  The register hangs on the trunk net ``clknet_5_20_0_core_clk_regs``
  (a BUFx16f, the ECO's sizing) 40 um from its driver, beside five leaf
  buffers of the next level (``clkbuf_leaf_321_core_clk_regs`` 4 um from
  it). A register on the net makes it a leaf net,
  so its whole route, the wire to those five buffers too, keeps to M4 and
  below. The ECO's estimate on its repair's parasitics was 46.9 ps. The
  partition's clock ECO would move such a pin to a nearer leaf; the top's
  ECO has no such step.
* ``make scan-shift-top`` on the final netlists of both levels (10
  minutes): all 32 chains pass, 2,596 shift cycles; chains 0 to 23 (the
  partitions') 755 or 756 flops, 24 to 30 1,315 or 1,316, chain 31 (the
  ingress domain's) 2,340. ``make scan-shift-top-bad`` opened the scan
  input of ``u_merger/entries[1][125]``, flop 100 of chain 27, and the
  test failed that chain alone (1,281 of 1,281 bits wrong, ``scan_out[27]``
  unknown throughout), as it must.
* ``checks/clock_tree_flat.sh`` (SS, flat)::

    FLAT sinks=27383 latest=607.9 (u_merger/result_data[0]$_DFFE_PP_/CLK) earliest=518.9 (u_control3/partition_layer_start$_SDFF_PN0_/CLK)
    FLAT network_pins=31607 slowest=107.9 (clkbuf_leaf_325_core_clk_regs/A)
    CHECK clock_tree_flat FAIL insertion=607.9ps,skew=89.0ps,transition=107.9ps

  Skew now meets 100 ps (113.1 ps in run 24); the latest sink is the
  result register behind its two extra buffers, and insertion misses
  600 ps by 7.9 ps.

* ``checks/flat_timing.sh`` (both netlists flat, each mode at SS and FF)::

    CHECK flat_timing FAIL func.slow.setup=-47.6ps,func.slow.hold=7.5ps,func.fast.setup=194.3ps,func.fast.hold=9.3ps,shift.slow.setup=630.6ps,shift.slow.hold=14.4ps,shift.fast.setup=786.0ps,shift.fast.hold=9.3ps

  The functional setup miss at SS (TNS -2.5 ns) is, as in run 24, a
  weight input of the north-west partition (``weight1_data[75]`` to
  ``u_partition1/u_unpacker.beat[75]``), whose path passes four hold
  buffers of the partition's own repair (149.6 ps) after the top's input
  buffer and four repeaters. Hold passes in every mode and corner.
* The two checks' fault cases on the same netlists: ``make
  check-bad-clock_tree_flat`` read insertion 1,307.9 ps and ``make
  check-bad-flat_timing`` setup -963.0 ps (func, SS) and -721.1 ps (func,
  FF), and each check failed on its case, as it must.

6. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 6 --out build/signoff/yellowfin_gemv-25``
at 3e96678, on the final database from the clean-up (``final_source.txt``
holds ``eco_cleaned``) and partition run 15's views, netlist and GDS (83
minutes, beside CI and the flat checks)::

  OPEN  electrical   slew/func/SS: 921 pins over; worst u_partition0/block_data[587] 0.2696 ns (at most 0.09)
  OPEN  slack        setup/func/SS: -0.023538 ns, u_rotation/u_stride2/out_data[232]$_DFFE_PP_/QN to u_rotation/u_stride8/out_data[335]$_DFFE_PP_/D; 35 of 28073 endpoints miss, by 0.2484 ns in all
  FAIL  clocks       slew/func/TT: 62.038 ps (at most 50), u_control3/partition_layer_start$_SDFF_PN0_/CLK; 1 of 11576 pins over
  PASS  drc          the deck ran on 247 of the die's 1232 windows
  PASS  ir           drop/VDD 1.5817 % (at most 2), drop/VSS 0.69129 %
  figures: ... synth_cells=55888 ... power_mw=267.18 period_ns=0.9434 setup_slack_ns=-0.023538 hold_slack_ns=0.007494 ...
  SIGNOFF FAIL yellowfin_gemv (not signed off): 28 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, faults

The 35 setup endpoints by group, from the sign-off's own table of slacks
(func, SS):

==============================================  ======  ==========
Endpoints                                       Count   Worst (ps)
==============================================  ======  ==========
Rotation stride-8 registers (from stride 2)     8       -23.5
Broadcast copy clock gates                      2       -18.8
North-east partition weight inputs              10      -13.7
Buffer SRAM address registers                   7       -13.5
North-west partition weight inputs              6       -9.5
Result register bits from result_ready          2       -7.9
==============================================  ======  ==========

Run 24's 43 result register endpoints from ``result_ready`` are down to 2:
the register's own later clock (section 2) held on the extracted route.
Hold passes at +7.5 ps (func and shift at SS, ``u_buffer/read_data[562]``
to ``u_broadcast/block2[562]``). Of the 921 slew pins, 481 are partition
pins, 477 of them on the south copies (u_partition0 213, u_partition2 264),
whose nets the ECO holds with the detailed route's wires; 189 are inputs of
repair buffers (``wire*``, ``place*``). Coverage (99.66% of lines, 99.58%
of branches) and mutants (100%, 90% in control) pass, as in CI from a clean
clone at the same commit. The clock slew miss had no row in
``signoff/pending`` when the run started, so the group failed rather than
stood open; the row has been added since.

7. Not done
===========

* A second ECO round on this database, for the 35 setup endpoints and the
  clock pin at 66.5 ps: each top ECO route takes about an hour, and its
  clean-up another.
* A rebuild of the top from the committed files, which would run its ECO
  on the partition's run 15 views (section 4).
