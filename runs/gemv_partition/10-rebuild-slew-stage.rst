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
