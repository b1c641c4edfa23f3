..
   ----------------------------------------------------------------------------
   05-global-route-capacity.rst
   Global-route probes: M7 over the partitions, SRAM row
   ----------------------------------------------------------------------------

==========================================
05 Global-route capacity
==========================================

1. Probes
=========

These were global routes with three congestion iterations, allowed to end
congested, on clock-tree databases. They decided the layer settings and the
SRAM row's place, and no database of theirs went further. Probe A ran on the
database of run 04 (SRAM row centred), probe B on a placement with the SRAM row
at the band's east end, both with the routed partition views of partition run
07, at commit 5bdfdc2.

2. M7 over the partitions
=========================

A global route of 245 nets that cross a partition, with everything else
removed, left the partitions' M7 gcells full with no demand on them (capacity
9, usage 9, on every gcell over a partition). Removing the partition's
obstructions, its supply pins, or the top's supply straps changed nothing.
With M8 named as the router's top layer, the same gcells read 9 and 6, and the
245 nets routed with no overflow::

    M7   1173659   23616   2.01%   0 / 0 / 0
    M8         0       0   0.00%   0 / 0 / 0

The router closes the top layer of its range over a block that obstructs the
layer below. The top's global route therefore names M8, at an adjustment of
1.0 (no capacity), and detailed routing keeps M2 to M7 (``settings.tcl``). With
the stage's M7 adjustment at 0, the same gcells still read 4 of 9 free in the
congestion report of probe B, which was not explained.

3. Overflow
===========

====================================  ===========  ===========  ===========
Figure (3 congestion iterations)      Run 04       Probe A      Probe B
====================================  ===========  ===========  ===========
SRAM row                              centred      centred      east end
Router's top layer                    M7           M8 (empty)   M8 (empty)
M7 adjustment                         0.25         0.25         0
Total overflow                        281,927      113,787      28,525
Over the SRAM row, horizontal         14,937       16,252       13,914
Over the north partitions, vertical   25,564 (a)   28,857       12,278
====================================  ===========  ===========  ===========

(a) from the first 10,000 entries of each direction only.

In probe A the rotation unit lay on both sides of the SRAM row (5,928 cells
west, 4,634 over the row's span, 5,315 east), and its nets made most of the
overflow over the row. In probe B the row crossing is the SRAMs' own traffic:
their pins all face west, so the read and write data of each SRAM cross every
SRAM west of it. Over the north partitions the nets are the south row's block
data, which the partitions took from a 62 um span at the middle of their north
edge.

Probe C repeated probe B with M6 not derated, and probe D placed the new RTL
(b13241e's) with the SRAM row centred and a placement density of 0.72, on the
partition's early views with its pins three tracks apart, and was routed from the
placed database:

====================================  ===========  ===========
Figure (3 congestion iterations)      Probe C      Probe D
====================================  ===========  ===========
SRAM row                              east end     centred
M6 adjustment                         0            0.25
Total overflow                        12,090       46,068
Over the SRAM row, horizontal         1,881        17,153
Over the north partitions, vertical   9,702        9,760
====================================  ===========  ===========

In probe D the rotation unit's nets still crossed the row.

4. Changes
==========

* The SRAM row stands at the east end of the band.
* M6, the only horizontal layer over the SRAMs, is not derated in the global
  route and the ECO's incremental route.
* The partition's shared pins now stand three tracks apart (about 95 um).
