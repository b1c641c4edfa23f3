..
   ----------------------------------------------------------------------------
   15-leaf-pin-moves.rst
   Partition clock ECO by register clock pin moves, and its sign-off
   ----------------------------------------------------------------------------

==============================================
15 Register clock pins moved to nearer leaves
==============================================

1. Run
======

Run 14's second pass signed off with two open groups (partition run record
14, section 5): seven clock buffer inputs at up to 93.7 ps at SS and one
scan path at -0.4 ps of hold at FF. Both came from the sibling leaf buffer
that its clock ECO hung on the input net of ``clkbuf_split_15``. That trunk
net (``clknet_2_2_0_u_blocks.current_clock``, 15 loads) was routed again,
and its new route was longer at the far loads. On the slow SPEF of each
database:

==============================  ==============  ================
Load of that net                Before the ECO  After the sibling
==============================  ==============  ================
``clkbuf_split_16`` to ``_19``  70.1-73.5 ps    90.7-93.7 ps
``clkbuf_leaf_30``              73.2 ps         92.7 ps
``clkbuf_leaf_26``              62.3 ps         87.4 ps
==============================  ==============  ================

and at FF the clock of ``u_blocks.current_block[454]``, behind
``clkbuf_leaf_26``, came 13.5 ps later (149.5 to 163.0 ps), which turned
the scan path from ``current_block[417]`` from +13.3 to -0.4 ps. The
sibling's own input cap (2.9 fF more on the net) was the smaller part; the
wire delay to ``clkbuf_leaf_26`` grew from 41.2 to 55.0 ps at FF.

The clock ECO of 8cd5429 moves a register clock pin that is still over
50 ps at SS to the leaf net of the same clock root and tree depth whose
buffer is nearest, and only leaf nets are routed again. It ran on run 14's
second slew round (``slew2.odb``, the same database as run 14's second
pass), followed by the final stage, the extraction, the views, the GDS,
the clock-layer report and the picture: ``make LEVEL=gemv_partition
handoff`` on 6 threads, in a second checkout of the same tree with a copy
of the build folder, which was then copied back into ``build/``. Its
first start re-extracted the detailed route, since the checkout's new file
dates were later than the SPEF files; the SPEF's ``*DATE`` line then
changed the first ECO round's key, and that round began again. It was
stopped, the route's SPEF files were put back, and the run started from
the clock ECO.

2. Clock ECO
============

The four registers over the limit, as in run 14::

  Clock pins at SS: 4539, worst slew 57.8 ps (u_blocks.current_block[613]$_DFF_P_/CLK), over 50 ps: 4
  Move u_blocks.current_block\[52\]$_DFF_P_/CLK from clknet_split_15 (59.6 um) to clknet_leaf_5_u_blocks.current_clock (4.5 um)
  Move u_blocks.current_block\[563\]$_DFF_P_/CLK from clknet_split_15 (65.2 um) to clknet_split_16 (2.3 um)
  Move u_blocks.current_block\[613\]$_DFF_P_/CLK from clknet_split_15 (67.5 um) to clknet_split_16 (2.7 um)
  Move u_blocks.current_block\[83\]$_DFF_P_/CLK from clknet_split_15 (62.0 um) to clknet_leaf_5_u_blocks.current_clock (7.0 um)
  Buffers moved: 0, register clock pins moved: 4, nets to route again: 3

Its route took 36, 18, 18, 2, 2 and 0 violations in six iterations (26
minutes). On the final database, ``flow/stages/clock_slew.tcl`` (slow
corner, slow SPEF, ``SLEW_SOURCE=final``) read::

  Clock pins at SS: 4539, worst slew 44.3 ps (u_blocks.next_block[603]$_DFF_P_/CLK), over 50 ps: 0

3. Clock layers
===============

``scripts/clock_layers.tcl`` on the final database (the handoff's
``clock-layers`` step, which fails as it must):

=============  ==============  ========
Class          Wire            Share
=============  ==============  ========
Trunk, M5/M6   2,488.2 um      89.9%
Leaf, M2-M4    6,052.3 um      97.9%
Leaf, M5/M6    127.8 um        2.1%
=============  ==============  ========

Both stay misses (``signoff/pending``, clock_layers): 136.0 um of leaf wire
above M4 and 89.6% in run 14's second pass.

4. Sign-off
===========

A first sign-off, in the second checkout (``-j 3``), passed every group
but two, and those two failed only because the pending rows for the
electrical and slack misses had nothing left under them::

  PASS  slack: setup/func/SS 0.003322 ns, weight_data[166] to u_unpacker.beat[166]$_DFF_P_/D; hold/func/FF 0.009329 ns
  PASS  electrical: slew/func/SS 0 pins over; worst u_blocks.next_block[612]$_DFF_P_/SI 0.08968 ns (at most 0.09)
  PASS  clocks: slew/func/TT 37.057 ps (at most 50), u_blocks.next_block[603]$_DFF_P_/CLK; 0 of 4535 pins over
  SIGNOFF FAIL gemv_partition (not signed off): 26 passed; failed: slack, electrical

The rows were removed (4b530db), and the sign-off ran again in the main checkout
on the same build (``build/signoff/gemv_partition-15``).

``signoff run signoff/gemv_partition.toml -j 3 --out build/signoff/gemv_partition-15``
at 4b530db::

  PASS  slack        36 of 36 items passed
  PASS  electrical   13 of 13 items passed
  PASS  clocks       10 of 10 items passed
  figures: ... setup_slack_ns=0.003322 hold_slack_ns=0.009329 ... power_mw=54.744
  SIGNOFF PASS gemv_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup fell from +5.1 ps (run 14's second pass) to +3.3 ps, on the weight
input ``weight_data[166]`` to ``u_unpacker.beat[166]``, a path that the
clock ECO did not touch; hold at FF is back at +9.3 ps, as before the
sibling. The clock-layer misses stay in ``signoff/pending`` and are not
judged by the command.

The layout picture ``15-routed.png`` is of this final database.
