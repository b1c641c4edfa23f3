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

The sixth pin joined ``eco_route_known_pins.txt`` (04f81f5). The ECO with
the partition's final views, through ``close_route.sh``, has not run: the
top's final database, its sign-off, the flat checks and the shift of its 32
scan chains through the final netlists are left for the next run, whose
placement ``setarch -R`` should repeat, so that the known pins apply.

4. Not done
===========

* The ECO on the partition's final views, its route and clean-up, the
  final database and views, the top's sign-off, ``make scan-shift-top``
  on the final netlists, and ``checks/clock_tree_flat.sh`` and
  ``checks/flat_timing.sh``.
* Whether the result register's later clock holds on extracted
  parasitics after the repair and route.
