..
   ----------------------------------------------------------------------------
   14-leaf-layers-ss-clock.rst
   Partition rebuilt with leaf clock guides and SS clock slew
   ----------------------------------------------------------------------------

==============================================
14 Leaf clock layers and clock slew at SS
==============================================

1. Run
======

The machine was replaced, so the partition was built again from its
synthesis on 6 threads: ``make LEVEL=gemv_partition stitch`` at abaf244, the
tree and its early views at the same commit, and the global route onward
with the flow of 7eb0004. Two changes of that flow reach this level:

* Leaf clock nets keep to M4 and below. This router holds every net to the
  signal layers or, for a trunk clock net, to the clock layers, and has no
  layer range of its own for a net; on a small trial its incremental mode,
  with the signal layers cut to M2 to M3, routed the leaf nets again on M4
  and M5. ``flow/stages/leaf_clocks.tcl`` therefore moves every guide of a
  leaf net without wire that lies above M4, or climbs to it, down by two
  or four layers to the layer of the same direction, after the last global
  route of each stage whose nets the detailed router takes.
* Register clock pins are judged against 50 ps at SS. The clock slew stage
  reads the slow corner on the slow SPEF, and the slew stage judges every
  clock pin again after each sizing pass.

The RTL of this level did not change; the top's RTL changed at 6d4a08b.

2. Results by stage
===================

The table gives each stage's figures at SS from the logs. The global
route's slacks are its own estimate after its repair; every later stage's
are read on its route's extraction at the start of the next stage.

==========================  ==========  ==========  ===========================  ===================
Stage                       Setup (ps)  Hold (ps)   Route violations by pass     Clock pins at SS
==========================  ==========  ==========  ===========================  ===================
Global route                -2.2        +9.1        --                           58.1 ps, 7 over
Detailed route              -12.4       +5.1        13,490 to 0 in 8             --
First ECO round             -17.0       -0.5        14,115 to 0 in 8             --
Second ECO round            +5.7        +0.5        13,936 to 0 in 10            69.6 ps, 4 over
First slew round            +5.8        +0.9        329 to 0 in 6                58.6 ps, 4 over
Second slew round           --          --          138 to 0 in 6                57.8 ps, 4 over
Clock ECO                   --          --          nothing to move              --
==========================  ==========  ==========  ===========================  ===================

The global route moved 98 guides of its 283 leaf nets, and the first ECO
round 101.

3. Clock pins at SS
===================

The four pins over 50 ps after the first slew round are registers of the
current block (``u_blocks.current_block[52]``, ``[83]``, ``[563]`` and
``[613]``) on the leaf net of ``clkbuf_split_15``. The first round sized
that buffer from BUFx12f to BUFx16f and the second to BUFx24, the largest,
and the pins stayed at 58.6 and 57.8 ps: the slew is the net's wire, which
now runs on M2 to M4. The global route's estimate, with the leaf nets still on the
layers it gave them, read 58.1 ps on the same registers. At TT the same
tree gave 41.0 ps in run 11; this level had not been measured at SS before.

4. Clock layers
===============

``make LEVEL=gemv_partition clock-layers`` on the final database:

=============  ==============  ========
Class          Wire            Share
=============  ==============  ========
Trunk, M5/M6   2,489.8 um      90.0%
Leaf, M2-M4    6,158.8 um      97.6%
Leaf, M5/M6    149.8 um        2.4%
=============  ==============  ========

The detailed router keeps to the guides' layers on most of each net and
leaves short pieces of M5 and M6 near the pins (about 2 um a net on the
nets that have any), so the report fails on leaf wire above M4 as well as
on the trunk share (90.1% in run 11). On the detailed route's database,
before the ECO rounds, the figures were 91.9% and 118.7 um. The fault case
(``make LEVEL=gemv_partition clock-layers-bad``) put
``clknet_leaf_29_u_blocks.current_clock`` on M5, and the report failed on
it as it must.

5. Sign-off
===========

``signoff run signoff/gemv_partition.toml -j 4 --out build/signoff/gemv_partition-14``
on that final database::

  FAIL  electrical   slew/func/SS: 1 pins over; worst g_row_unit[0].u_row_unit.g_bank[1].u_memory.u_macro/wdata_in[57] 0.09535 ns (at most 0.09)
  FAIL  clocks       slew/func/TT: 53.311 ps (at most 50), u_blocks.current_block[613]$_DFF_P_/CLK; 2 of 4535 pins over
  figures: ... setup_slack_ns=0.005678 hold_slack_ns=0.00933 ... power_mw=54.745
  SIGNOFF FAIL gemv_partition (not signed off): 26 passed; failed: clocks, electrical

Every other group passed, among them slack (+5.7 ps setup, +9.3 ps hold),
equivalence, LVS, DRC, routing, IR drop, bench, coverage and mutants. The
clock pins behind ``clkbuf_split_15`` now fail the command's TT judgement
too (41.0 ps in run 11): their leaf net's wire moved from M5 and M6 to M2
to M4. The SRAM pin was one that the slew stage had listed as "No cell pin
...: left as it is": its lookup escaped the bus brackets of the SRAM's own
pin name. Two fixes followed:

* f44368a: the slew stage escapes the instance's brackets only, and finds
  the pin's driver (``place12594``).
* f50faa2: the clock ECO gives register clock pins still over 50 ps at SS
  a sibling of their leaf buffer, fed from its input net and placed at
  their centre.

With both, the slew rounds, the clock ECO, the final stage and the views
ran again on the same second ECO round (``make LEVEL=gemv_partition views``):
the first slew round resized ``place12594`` from BUFx3 to BUFx4, and the
clock ECO made ``clkbuf_sibling_0`` for the four registers and routed three
nets again.

On the new final database, ``flow/stages/clock_slew.tcl`` (slow corner,
slow SPEF) read::

  Clock pins at SS: 4539, worst slew 49.8 ps (u_blocks.current_block[83]$_DFF_P_/CLK), over 50 ps: 0

and ``scripts/clock_layers.tcl`` 89.6% of the trunk wire on M5/M6 and
136.0 um of leaf wire on M5/M6. The clock ECO's route took 106, 20, 21 and
4 violations to none. The layout picture ``14-routed.png`` is of this
database. Its sign-off (``build/signoff/gemv_partition-14b``) was running
when this record was written.

The sign-off of this database (``-j 12``) read, among its first groups::

  OPEN  electrical   slew/func/SS: 7 pins over; worst clkbuf_split_18/A 0.09373 ns (at most 0.09), clkbuf_split_17/A 0.0937 ns (at most 0.09)
  FAIL  slack        hold/func/FF: -0.000431 ns (at least 0), u_blocks.current_block[417]$_DFF_P_/QN to u_blocks.current_block[454]$_DFF_P_/SI; 1 of 9648 endpoints miss

The sibling is a BUFx24, the leaf buffer's own cell, and its input loads
the trunk net that feeds ``clkbuf_split_17`` and ``clkbuf_split_18``, which
was routed again; their inputs went over the data limit. The moved clock
of the four registers cost 0.4 ps of hold on one scan path. A smaller
sibling, and a hold repair after the clock ECO, are left for the next run.

The whole run ended::

  SIGNOFF FAIL gemv_partition (not signed off): 25 passed; failed: slack, clocks; open: electrical

The clocks group now passes its clock slew at TT; it failed only because
the pending row for that slew had nothing left under it, and the row was
removed.
