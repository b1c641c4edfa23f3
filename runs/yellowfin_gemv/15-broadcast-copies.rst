..
   ----------------------------------------------------------------------------
   15-broadcast-copies.rst
   A broadcast copy for each partition, gated copies, feed buffers for the
   south taps
   ----------------------------------------------------------------------------

=====================================================
15 Broadcast copies, gated copies, south tap feeds
=====================================================

1. Diagnosis from run 13
========================

Run 13's route before the ECO left 2,681 violations. Sorted by place, from
its report (``drt_violations.rpt``), 1,356 lie in the channel between the
partition rows, 1,313 in the band's lowest 15 um over the north row and 12
elsewhere; 2,041 of them are on M2 to M4. In y they stand at 76 to 82 um, just
over the south row's block pins (the channel runs from 73.44 to 84.24 um), and
at 155 to 165 um, just over the north row's (the band starts at 151.2 um). In x
they stand round the middle of each column, where the shared pins are packed.

Traced on the global-route database, a south partition's block bit passed up
to seven buffers between the broadcast register and its pin::

    u_partition0/block_data[100] at (74.4, 73.3)
      place61654 (67.0, 80.3)  place61655 (66.9, 81.4)  wire69933 (91.6, 81.9)
      wire72309 (104.6, 157.0) wire69934 (115.7, 157.0) wire69935 (139.1, 157.8)
      place61656 (142.5, 159.2) place61657 (143.2, 159.4)
      ... u_broadcast/west_block[100] over u_partition1/block_data[100] at 142.3

Each column had one copy of the broadcast register, and each flip-flop stood
over its bit's pin on the north partition. The north row is mirrored, so the
same bit's pin on the south partition lies on the other side of the column's
middle, here 68 um to the west, and each of the 640 nets of a column ran
sideways in the band's lowest rows and in the channel before it went down.
Across the whole channel the global-route database of run 13 holds 4,567
cells besides filler, tap and decap, 4,340 of them repair buffers
(``wire*`` and ``place*``).

2. Changes
==========

Two variants were taken to global route in build folders of their own, with 4
and 3 threads, from the same partition views as run 13 and beside run 14's ECO
route. Both have:

- RTL: ``block_broadcast`` keeps one copy of the broadcast register for each
  partition (``block0`` to ``block3``), each marked ``keep``. Copy n drives
  partition n's ``block_data``. The bench passes as before (511.95 weights
  per cycle; ``signoff run --only design,bench``).
- Placement (``place.tcl``): each copy is set over its own partition's pins,
  the north partitions' copies in the strip's lowest ten rows and the south
  partitions' in the ten above, so every block net runs straight down and the
  sideways run moves to the read data, which feeds all four copies.
- Tree (``cts.tcl``): each south-row tap gets a feed buffer of the trunk's
  size on the trunk line above it, which alone drives the 80 um of M7 down to
  the tap in the channel, and the balance puts its delay buffers ahead of
  that feed buffer. In run 13 the last small delay buffer drove that wire, and
  the flat check read 373.6 ps at ``clk_tap_u_partition2/A``.

Variant 15a loads each copy through a load enable, as before. Variant 15b
gives each copy its own clock gate (``clock_gate``, enable ``load_broadcast``,
test enable ``scan_enable``), as the partition's own block registers are
built, and the read data goes straight to D. The project had taken every
other ``core_clk`` register of the top off clock gates (top run record 01: 30
gated groups could not be balanced with the partitions); here there are four.

3. Two more changes
===================

15b left 5,927 cells in the channel at global route, more than run 13's
4,739: 1,285 of them were the south copies' output inverters (the kit's scan
flip-flop has only an inverted output), placed at the far end of the wire
beside the pins, so that each flip-flop's weak output drove the 80 um down,
and 2,514 were the repair buffers of those nets, and 770 the input buffers of
the north-east partition's weight stream, which the placer had taken into the
channel beside that partition's weight pins, 80 um from their ports.

- 15c (``place.tcl``): the inverter of each south copy's bit is set beside its
  flip-flop, in the ten rows above the copies, and held there through global
  placement, so that it drives the wire.
- 15d (``place.tcl``): as 15c, and each weight port's input buffer is set in
  the strip along the south edge under its port, in four rows in turn, and
  held there through global placement, as the floorplan plans.

4. Results at global route
==========================

Run 13's figures are those of its rebuild (run 13b). Each variant ran the
stages from placement (15c and 15d from the synthesis of 15b).

=========================================  ==============  ==============  ==============  ==============  ==============
Figure                                     Run 13          15a             15b             15c             15d
=========================================  ==============  ==============  ==============  ==============  ==============
Synthesized cells; flip-flops              51,036; 9,381   54,861; 10,661  51,447; 10,661  same as 15b     same as 15b
Placement setup after repair, WNS; TNS     -59.9; -158     -84.3; -23,576  -33.3; -12,611  -33.0; -11,608  -16.7; -96
Legalized HPWL                             813.9 mm        794.0 mm        761.5 mm        821.2 mm        833.6 mm
Cells in the channel after placement       3,496           --              4,260           3,545           2,769
Delay buffers: register root; taps 3/2/1   5; 8/6/3        2; 5/3/2        1; 6/3/2        1; 6/4/2        1; 6/3/2
Top register mean after the balance        538.6 ps        495.8 ps        502.3 ps        502.7 ps        502.1 ps
Hold buffers in the tree stage             7,533           8,116           9,607           8,865           9,458
Setup after the tree stage, WNS; TNS       -27.0; -777     -72.7; -10,244  -30.0; -281     -71.3; -6,252   -55.4; -109
Global-route overflow                      222             213             221             0               207
Overflow on M2, M4, M6, M7                 11, 11, 108, 92 18, 49, 106, 40 3, 3, 143, 72   0, 0, 0, 0      12, 20, 119, 55
Global-route demand, M2 to M7              1,922,229       1,711,090       1,724,819       1,781,878       1,807,095
Cells in the channel at global route       4,739           4,065           5,927           4,093           3,350
Estimate setup, WNS; TNS                   -208.5; -38,347 -213.6; -79,469 -134.8; -20,788 -97.3; -20,056  -141.4; -17,170
Estimate hold                              -34.4           -66.0           -68.3           -52.2           -72.7
Slew violations (estimate)                 2,784           1,951           1,803           2,206           2,153
=========================================  ==============  ==============  ==============  ==============  ==============

Cells in the channel count every cell whose centre lies between the rows
(73.44 to 84.24 um) other than filler, decap and tap cells, read from each
database by a short OpenROAD script that was not kept.

The feed buffers took 44 ps off the south-west partition's lag behind the
top's registers at the first balance pass (-88.9 to -44.6 ps in 15a), so the
balance put one or two delay buffers on the register root instead of five,
and the top's registers sit 36 to 43 ps earlier.

15a's copies kept the load-enable structure, and its enable reached 2,560
multiplexers: setup after the tree fell to -72.7 ps with a TNS of -10.2 ns,
and the estimate's TNS doubled. With the gates (15b to 15d) the enable reaches
four gate pins, and the broadcast load is no longer among the worst paths; 15b's
estimate ends at ``u_rotation/u_stride8/out_data[258]``.

In 15a to 15c the weight-port paths of the north partitions missed setup at
placement (15c: 779 endpoints, the worst ``u_partition3/weight_data[29]``),
with their input buffers in the channel; with the buffers at the edge (15d)
the placement ends at -16.7 ps on 39 endpoints.

The global route's overflow moved from the channel to the band at x 120 to
160 um, between and beside the two west SRAMs, where the read data leaves for
the copies: 15d's 54 boxes of congestion lie there, as did 15a's and 15b's.
15c routed without overflow, which 15d, whose only further change is at the
south edge, did not repeat; the difference is taken for the placement's
scatter at that spot, not for an effect of the edge buffers.

The gated copies needed 1,300 to 2,100 more hold buffers than run 13 in the
tree stage; in 15b, 1,186 of their sinks are in ``u_broadcast``, against 60 in
run 13. On 15b's global-route estimate one such path,
``u_buffer/read_data[100]`` to ``block0[100]``, reads its gated capture clock
at 584 ps and the read register's at 589 ps (late arrival at SS), and its hold
slack is +95.2 ps; its reconvergence pessimism is 48 ps, since the two branches
part at the trunk's middle buffer.

5. Decision
===========

15d is kept as the flow for the next full run (this record's commit): against run 13
it has better setup at every stage but the tree stage's WNS, 29% fewer
cells in the channel at global route, less demand on M2 to M4, where run 13's violations lay,
and an equal overflow. Its hold at the estimate (-72.7 ps, at a partition's
weight input) and its extra hold buffers are left to the ECO's repair. 15a is
dropped.

6. Detailed route
=================

15c's global-route database was taken to the detailed route
(``make top-route TOP_CORES=5``, four iterations), beside run 14's ECO route,
and held stopped for 30 minutes while that route finished. Its first
three iterations read 38,092, 19,576 and 20,314 violations, against 30,823,
10,464 and 11,068 for run 13's route, and it was stopped there, to end the
session between runs; no database was written. On these figures the copies
route worse than run 13 in the first iterations, although the global route's
demand on M2 to M4 fell; where the violations lie was not read, and that is
the first thing to look at before the next full run. The decision of
section 5 stands on the global-route figures alone.

7. Other checks of the new RTL
==============================

On 15b's RTL, which 15d keeps: ``signoff run --only design,bench`` passed
(511.95 weights per cycle, as before), ``--only coverage,mutants`` passed
(99.6% of lines and 99.5% of branches; 29 of 30 mutants and 18 of 20 in
control, the survivors 31, 103 and 109 of ``doc/verification.rst``), and
``--early`` on its synthesized netlist passed the constrained, exceptions and
sdc groups. The lock group does not apply in a second checkout and was run
from the main one. Gate simulation and equivalence have not been run on it.

8. Shift budgets in the ECO
===========================

The same commit adds the shift mode's minimum budgets of the scan ports to
the ECO's constraints (``eco.tcl``), so that its hold repair reaches the
paths from ``scan_in`` to each chain's first flip-flop, which missed hold by
138.5 ps in run 13's sign-off and 132.0 ps in run 14's. Only the constraints
were tried: read on run 13's routed database with its parasitics, they gave
``scan_in[25]`` to ``u_merger/entries[3][127]`` a hold slack of -138.73 ps,
the sign-off's -138.46 ps. The repair with them has not been run.
