..
   ----------------------------------------------------------------------------
   06-review-rtl-global-route.rst
   Top on the review-fix RTL: placement, tree, global route
   ----------------------------------------------------------------------------

==========================================
06 Review-fix RTL to global route
==========================================

1. Run
======

Stage reached: global route, with its repair not finished. The flow ran by
``make top-route`` at 38ce064 and, for the global route, a37ed87 (M6 not
derated, 15 congestion iterations allowed to end congested), on the RTL with
the review fixes 13 to 15 and the partition's early views from the clock tree
database of partition run 08 (pins three tracks apart, 189.162 x 66.960 um).

=====================================  ===========================
Figure                                 This run
=====================================  ===========================
Synthesized cells                      51,036
Die                                    399.222 x 249.480 um
Setup after placement and its repair   -64.5 ps (weight3_ready)
Setup after the tree and its repair    -54.8 ps
Hold after the tree                    +9.0 ps
Global route overflow (15 iterations)  240
=====================================  ===========================

The first attempt with 100 congestion iterations took about two minutes an
iteration from the tenth on and was stopped at the 25th. The second, with 15,
ended at an overflow of 240::

    M2  6   M3  5   M4  30   M5  0   M6  138   M7  61   Total 240

2. Repair on the global route
=============================

The stage's ``repair_design`` had not reported its first iteration after 70
minutes on one thread. A separate session on the same clock tree database,
with the same global route, read the worst setup path and slews::

    u_broadcast/west_block[561] -> u_partition0/block_data[561]
      place50551/Y   101.1 fF   slew 109.9 ps   delay 1190.0 ps
    slack -1377.3 ps
    5,221 lines of slew and capacitance violators, worst
    u_partition3/block_data[178]   slew 3234.8 ps against 90 ps

The block-data nets of the south row run from the band over the north
partitions. The buffers that placement put on them were spaced for a straight
wire, and the global route, which offers 4 of M7's 9 tracks over a partition,
sent many of these nets round the partitions, so that single segments carry
100 fF. The repair then rebuilds thousands of such nets.

The same session showed the top's registers clocked 730 ps after the clock
pin (``u_broadcast/west_block[561]``), against the 600 ps insertion target, and
the partition's clock pin at 360 ps.

3. Next
=======

* Give the block-data nets of the south row a route that the global router
  accepts: either M7 over the partitions at its real capacity (the router's
  reduction over blocks was not explained), or buffers placed over the
  channel and in the band by script along the partition's pin columns, as
  for the clock trunk.
* Find why the top's registers sit at 730 ps after the SRAM row moved east.
