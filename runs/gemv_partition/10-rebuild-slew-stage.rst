..
   ----------------------------------------------------------------------------
   10-rebuild-slew-stage.rst
   Partition rebuilt on a new machine, and the slew stage
   ----------------------------------------------------------------------------

==========================================
10 Rebuild and slew stage
==========================================

1. Run
======

The machine that held run 09 was replaced, so the partition was built again
from its synthesis by ``make LEVEL=gemv_partition handoff`` at 617021d, on 6
threads. The stages up to the first ECO round gave run 08's figures again
(setup -2.2 ps and hold +9.1 ps after the global route; the first round read
setup -15.1 ps and hold +4.3 ps on the detailed route's parasitics). The
second round then read setup -8.9 ps, hold -1.3 ps and 41 slew violations, and
routed again with 0 violations.

A sign-off run of the electrical group on that final database
(``--only electrical``) found 17 pins over the 90 ps data limit, worst
``wire24116/A`` at 107 ps; run 09 had 47, up to 178 ps. The trunk share of the
clock-layer report was 88.9% (86.6% in run 09).

2. Slew stage
=============

``flow/stages/slew.tcl`` reads the second round's database and extracted
parasitics, lists the pins over the SDC's data limit (its checker's report at
SS) and the register clock pins over 50 ps at TT (``flow/stages/clock_slew.tcl``,
a session of that corner alone), and sizes up the driver of each: the next
drive of its function and flavour, or the same size in LVT at the largest RVT
size. A driver with no stronger cell that is not a buffer and drives no clock
gets a BUFx4f after it. Only the resized and new cells are legalized, and only
their nets are routed again; every other wire stays. Two rounds run, the
second on the first one's route.

First try, one round (1af74ce), on the rebuild's second-round database:

==================================  ===========
Figure                              First try
==================================  ===========
Pins over 90 ps before              17
Drivers resized                     6 (one RVT to LVT)
Nets buffered                       1 (a scan flip-flop's, SDFHx1)
Nets routed again                   16
Route violations at the end         0
Sign-off setup, hold                +8.1 ps, +10.0 ps
Sign-off data slew (SS)             4 pins over, worst 94.0 ps
Sign-off clock slew (TT)            2 of 4,535 pins over, worst 54.0 ps
==================================  ===========

That full sign-off run failed only the clock slew (``clocks``) and left the
data slew open; every other group passed. ``repair_design`` could not stand in
for the buffer: with extracted parasitics and no estimate it fell back to wire
load models (EST-0027) and changed nothing. ``insert_buffer`` with its own
naming crashed in ``dbBlock::makeNewInstName``, so the stage names its
buffers.

A second try with two rounds (dc50005) sized up clock buffers as well and
then, in its second round, put a BUFx4f after a BUFx24 clock buffer; it was
stopped before its route, and the stage no longer buffers a clock net or a
net driven by a buffer (commit after dc50005).

3. Sign-off (run 10, 03293f0)
=============================

The two rounds at 03293f0: the first resized nine drivers (among them the
clock buffers ``clkbuf_2_2_0_u_blocks.next_clock``, BUFx12f to BUFx16f, and
``clkbuf_split_15``, BUFx8 to BUFx10, for the two register clock pins at 54 ps
at TT) and buffered the scan flip-flop's net, routing 22 nets again; the
second resized two drivers (``clkbuf_2_2_0_u_blocks.next_clock`` to BUFx24)
and left ``clkbuf_split_22/A`` and ``clkbuf_split_23/A`` alone, as the stage
buffers no clock net. Both routes ended with 0 violations.
``signoff run signoff/gemv_partition.toml -j 6 --record`` (excerpt in
``10-signoff.txt``):

==================================  ==========================================
Figure                              Run 10
==================================  ==========================================
Verdict                             SIGNOFF OPEN: 26 groups pass, electrical open
Setup (worst of modes, corners)     +7.3 ps (func, SS)
Hold (worst of modes, corners)      +5.9 ps (FF)
Data slew                           2 pins over 90 ps at every corner:
                                    ``clkbuf_split_22/A`` 106.3 ps and
                                    ``clkbuf_split_23/A`` 105.2 ps at SS
Clock slew at TT                    41.0 ps, 0 of 4,535 pins over 50 ps
Clock skew, insertion at SS         56.6 ps, 222 ps
Port skew at SS                     40.3 ps (at most 47.2 ps)
Static IR drop                      0.35% (VSS), 0.28% (VDD)
Power (workload activity, TT)       54.75 mW
DRC, LVS                            0 violations, pass
Coverage, mutants                   100% lines and branches; 100%, 95% control
Trunk wire on M5 and M6             88.0% (clock-layer report, at least 95%)
==================================  ==========================================

The two pins left are the far loads of the trunk net that
``clkbuf_2_2_0_u_blocks.next_clock`` drives. They were over the limit before
each round (91.1 and 90.7 ps in the first try's sign-off, after one size-up);
the second round sized their driver up again and routed the net again, and
they came out at 106 ps, so the new route of that trunk net is worse than
the one it replaced. A clock repeater on that net, placed by the
tree stage, is the fix that this run points to; it was not tried.
