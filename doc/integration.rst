..
   ----------------------------------------------------------------------------
   integration.rst
   Notes for integrating the block into the chip
   ----------------------------------------------------------------------------

================================
Yellowfin-GEMV integration notes
================================

1. Block
========

Yellowfin-GEMV is delivered as one hard block, ``yellowfin_gemv``, with its four
``gemv_partition`` instances placed and routed inside it. It is a 1.6:1
rectangle of about 366 by 228 um (planned), with the buffer SRAMs and the top's
logic in a band along its north edge and the partitions below. The block takes
four weight streams from the memory fabric on its south edge, activations from
the vector unit on its west edge, and returns results to the vector unit on the
west edge. It routes signals on M1 to M7 and uses M8 and M9 for power only.

Figures in these notes are targets or planned values. Measured values are
recorded with each run and summarized in the project's table of targets and
results. Until both levels pass sign-off, the views are those of the best
routed database, and that table says which targets are still open.

2. Clocks
=========

The block has two clocks, which are asynchronous to each other. Both run
continuously at their rated frequencies, at any phase to each other. They are
listed below.

===============  ==========  ==================  =================  ============  ========
Clock            Period      Source              Pin                Insertion     Skew
===============  ==========  ==================  =================  ============  ========
``core_clk``     0.9434 ns   Chip clock spine    North-east corner  600 ps max    100 ps
``ingress_clk``  1.25 ns     Vector unit         West edge          none given    none given
===============  ==========  ==================  =================  ============  ========

The insertion of ``core_clk`` is measured from its corner pin to every register
of the block, the partitions included. The chip balances its spine against the
memory fabric and the vector unit with the block's measured mean insertion,
which the block's flat timing run reports. The block's clock nets are held to a
transition of 50 ps at SS, so the spine should deliver an edge at the pin that
is no slower. ``ingress_clk`` serves only the ingress unit, close to its pin.

3. Resets
=========

The block has two reset pins, both on the west edge. Both are asynchronous and
active low, and may be asserted and released at any time relative to either
clock. Each is synchronized and retimed inside the block, so a reset takes
effect and ends only at rising edges of its domain's clock, and both clocks must
run while a reset is applied. After ``core_rst_n`` rises, the core domain, the
partitions included, runs from the 13th rising edge of ``core_clk``. The edges
for both pins and both domains are given in the Yellowfin-GEMV interface
specification, section 8. The pins are listed below.

==================  ======================================================================
Pin                 Resets
==================  ======================================================================
``core_rst_n``      Both domains. The block releases the core domain first and the ingress
                    domain after it, whatever the order at the pins.
``ingress_rst_n``   The ingress domain alone. A layer that is already computing continues.
==================  ======================================================================

The chip needs no order between the two pins. ``core_rst_n`` is meant for the
chip's reset of the core clock domain and ``ingress_rst_n`` for a reset of the
vector unit. While a domain is in reset, its ready outputs and ``result_valid``
are low, so a transfer offered to the block is simply held. What is discarded
by each reset is defined in the Yellowfin-GEMV interface specification,
section 8.

After a core reset the memory fabric restarts each weight stream on its port's
ready alone. It offers the first beat of the new stream only after it has seen
``weightN_ready`` low, and never counts cycles from the pin, because a beat
taken in the edges before the reset took effect is discarded with the old
stream. ``weightN_ready`` rises once the partitions have left reset and the next
layer has started. The vector unit restarts on ``ingress_ready`` in the same way.

4. Ports
========

Every port is a valid/ready port on one clock. The port budgets are listed
below. A budget is the time taken outside the block, counted from the mean
arrival of the clock at the block's registers. For an input it is the chip's
path from the launching edge to the pin, and for an output the chip's path from
the pin to its capturing register. The minimum delay outside is zero in every
case.

==============================  =======  ===============  ================  =======================
Interface                       Edge     Clock            Direction         Budget outside
==============================  =======  ===============  ================  =======================
``weight0_`` to ``weight3_``    South    ``core_clk``     In and out        470 ps
``ingress_``                    West     ``ingress_clk``  In and out        560 ps
``result_``                     West     ``core_clk``     In and out        380 ps
``status_``                     West     ``core_clk``     Out               set by the constraints
``scan_``                       West     both             In and out        mode ``shift`` only
==============================  =======  ===============  ================  =======================

The weight streams lie in the south edge in partition order, stream 0 in the
west quarter and stream 3 in the east quarter, so the fabric's four streams
must arrive in that order to run straight into the block. The west-edge pins
lie within the band, the top 98 um of the edge. The exact order of the pins on
each edge is given by the pin-order files of the hand-off.

The ``status_`` outputs leave registers and change only a few times in a layer.
The requirements give them no budget, and the block's functional-mode
constraints set their output budget. The scan ports are timed in mode ``shift``
alone, at 10 ns.

A weight port carries one 384-bit beat per core cycle at 3 bits, about 51 GB/s
(204 GB/s for the four ports), and two beats every three cycles at 2 bits. The
ingress port takes up to one 256-bit beat per ingress cycle, 25.6 GB/s. The
result port returns one beat of eight sums per local row.

5. Scan
=======

The block has 32 mux-D scan chains, six in each partition and eight in the
top's own logic. Their mapping to ``scan_in`` and ``scan_out`` and the clock of
each chain are given in the Yellowfin-GEMV interface specification, section 2.
The chain lengths are those of the hand-off netlist.

In mode ``shift`` both clocks run at 10 ns (100 MHz) and ``scan_enable`` is held
high. ``scan_enable`` also enables every clock gate, so every gated register
shifts. It must be low in functional operation. The reset synchronizers are not
scanned, so the tester sets their outputs from the reset pins. A reset pin must
be high for at least two edges of its clock before the first capture. The
retiming and hold registers behind the synchronizers, and the partitions' reset
registers, are in the chains and are loaded by the shift.

The ingress synchronizer's output also depends on the shift. Its clear includes
the last register of the core domain's hold, which is a scan register, so the
output is high at the first capture only if ``ingress_rst_n`` and that register
have both been high for at least two ``ingress_clk`` edges before it.

6. Power
========

The block has one supply pair, ``VDD`` and ``VSS``, with no power domains. Its
top grid has straps on M7, M8 and M9 over the whole block, and it is analysed
with a feed point on the M9 straps under each bump of an array with bumps at
most 50 um apart. The chip must feed the block at least that densely, with its
bumps or its own grid directly above the block.

The static IR drop inside the block is at most 2.5% per rail, from the feed
points to every cell. It is divided into 2.0% for the top's grid and 0.5% for
each partition's, because the two drops add. The drop in the package and the
bumps is the chip's and is not part of this share.

The planned power is about 160 mW at the workload, about 2 W/mm2. The SRAMs are
counted at 1.8 mW per ``fakeregfile_128x64`` and 3.0 mW per
``fakeram_256x128``, 43.8 mW for the 21 SRAMs.

7. Hand-off views
=================

The views below are delivered for ``yellowfin_gemv``. The Makefile builds them
from the routed databases of both levels, from a clean checkout and the
installed tools.

=======================  ========================================================================
View                     Content
=======================  ========================================================================
GDS                      Full layout of the block and its partitions. The kit's SRAM macros
                         have no layout and appear as empty cells of their own name.
LEF                      Abstract: outline, pins with their layers, routing and power
                         obstructions
Liberty                  Timing model of the ports at the slow, typical and fast corners
Netlist                  Gate-level Verilog with the scan chains stitched
SPEF                     Extracted parasitics of the routed block
SDC                      Constraints of modes ``func`` and ``shift``
Grade set-up script      Derives the grade's derates and transition limits from the installed
                         kit, for every timing run of the block
Pin orders               The order and position of the pins on each edge
Clock-layer report       Share of the routed clock trunk wire on the trunk layers, at each level
=======================  ========================================================================

The block's timing holds only with the grade applied. A timing run of the block
at the chip level, with its Liberty or flat with its netlist and SPEF, sources
the grade set-up script before the SDC, as the block's own runs do.

8. Estimated figures
====================

The kit's SRAM macros have a typical view only. Every path into or out of an
SRAM is therefore timed at the slow and fast corners from that view with a 10%
derate, and its slack is an estimate. The power and IR drop figures rest on the
fixed SRAM power counts of section 6 and are estimates as well. The sizes and
cell counts marked as planned are estimates until the first synthesis replaces
them.
