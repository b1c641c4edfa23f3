..
   ----------------------------------------------------------------------------
   08-review-fixes.rst
   Review-fix RTL to GDS, and two ECO variants
   ----------------------------------------------------------------------------

==========================================
08 and 09 Review-fix RTL
==========================================

1. Runs
=======

Run 08 took the RTL with the review fixes 13 to 15 (19d810b) from synthesis to
GDS and views by ``make LEVEL=gemv_partition handoff``, with M5 straps at a
third of the M6 pitch, no dummy clock loads and the shared pins three tracks
apart (5bdfdc2, 19d810b). It stopped twice and was resumed from its saved
databases: at the detailed route, which refused ``-top_routing_layer``
(DRT-0509, fixed in a199453), and in the ECO, where ``repair_design`` stopped on
RSZ-0074 (a net's saved guides reached 1 of its 12 pins, fixed in 89d5350 by a
fresh global route). Run 09 repeated only the ECO with repair margins
(7fe7b58), and the handoff after it.

=====================================  ===================
Figure                                 Run 08
=====================================  ===================
Synthesized cells                      27,186
Partition                              189.162 x 66.960 um
Utilization of the free core, placed   48.4%
Setup, hold after the tree             +6.8 ps, +8.5 ps
Shift-mode hold before its repair      -41.4 ps (left at +10.0)
Setup, hold after global route         -2.2 ps, +9.1 ps
Detailed route                         33 minutes on 6 threads, 0 violations
=====================================  ===================

2. ECO
======

Both ECOs read the detailed route's extracted parasitics: setup -15.1 ps, hold
+4.3 ps, no slew or capacitance violations. Run 08 repaired with margins of
1 ps, routed the whole block again and went through sign-off (at 89d5350):
setup -13.2 ps on 38 endpoints, 36 pins up to 151 ps of slew at SS. Run 09
repaired with a setup margin of 10 ps and a slew and capacitance margin of
20%: 42 buffers on 37 nets, 8 threshold swaps, 34 hold buffers. Its own route
ended clean::

    13780, 3180, 2205, 99, 44, 24, 21, 21, 0 violations (32 minutes)

An OpenSTA session on run 09's final database with its extracted SPEF at SS
read the same figures as sign-off: setup -11.69 ps from ``block_valid`` to
``u_sequencer.port_ready_n``, and 30 pins over 90 ps, the worst at
``g_row_unit[1].u_row_unit.stage_d[2]/SI`` (151 ps). Each repair is made on the
parasitics of a route that the ECO then replaces, so the flow now runs a
second round on the first round's route (aa1bca0).

3. Sign-off of run 09
=====================

The third full sign-off run (``signoff run signoff/gemv_partition.toml --record``)
passed 23 groups, gate simulation, equivalence, DRC and LVS among them.

=====================================  ==============  ==============
Figure                                 Sign-off 2      Sign-off 3
                                       (run 05)        (run 09)
=====================================  ==============  ==============
Setup at SS                            +5.8 ps         -11.7 ps
Hold (worst mode and corner)           -73.2 ps        +13.0 ps
Pins over 90 ps of slew at SS          99              30
Clock-pin slew (TT)                    69.7 ps         45.8 ps
Clock skew                             49 ps           44 ps
Insertion at SS                        226 ps          220 ps
IR drop (worst net)                    0.93%           0.35%
Power at TT                            53.3 mW         54.7 mW
Trunk wire on M5 and M6                91.4% (run 04)  88.6%
=====================================  ==============  ==============

The IR drop fell with the M5 straps at 1.8 um. Dropping the dummy clock loads
did not raise the trunk share: the trunk still has 217 um on M4 and 92 um on
M2 and M3, whose cause is not yet found.

4. Second ECO round
===================

The second round (aa1bca0) ran on run 09's ECO database and its extracted
parasitics, by hand with the Makefile's commands for the round, the final
stage, the views and the GDS, since ``make`` would first have redone the first
round with the changed script. It read setup -12.2 ps, hold +4.5 ps and 30 slew
violations, then made a fresh global route and repaired: 31 buffers on 32
nets, 36 hold buffers, and no setup repair at all, since after the global route
the repair timed on the router's estimates. Its route ended clean::

    14381, 3089, 2256, 153, 32, 6, 6, 0 violations

The fourth full sign-off run, on that database, read setup -10.0 ps
(``weight_data[274]`` to ``u_unpacker.beat[274]``, 38 endpoints), 51 pins over
90 ps of slew (worst 216 ps), clock-pin slew 50.3 ps at TT on 2 pins, and
passed IR drop (0.35%) and 24 groups. The figures above, in the README and in
``runs/signoff.csv`` stay those of the third run.

Each full reroute moves the parasitics by more than the repair's margins, and
the repair must time on the extracted parasitics. The ECO now repairs first
and routes globally afresh after the repair (9480d46).

5. ECO on the extracted parasitics
==================================

With the ECO of 9480d46, a round on run 09's ECO database (run by hand as in
section 4) saw what sign-off sees: 130 slew violations (with the 20% margin),
fixed by 148 buffers, and 113 setup endpoints (with the 10 ps margin), fixed
by 132 resizes, 128 of them threshold swaps. Its route ended clean::

    13934, 3289, 2268, 177, 24, 5, 5, 0 violations

The fifth full sign-off run passed 25 groups: setup +3.8 ps, hold +10.6 ps,
clock-pin slew 49.1 ps at TT, skew 49 ps, IR drop 0.35%, power 54.7 mW. It
misses only the slew limit: 47 pins over 90 ps at SS, the worst 178 ps at
``_27609_/B``. The new route again moved slews by more than the margin, so
an ECO that routes only the touched nets without violations is the open
fix. The trunk share on this database is 86.6% (277 um of trunk on M4).
``runs/signoff.csv`` now holds this run's figures.
