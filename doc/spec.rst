..
   ----------------------------------------------------------------------------
   spec.rst
   Block specification, floorplan and clocking
   ----------------------------------------------------------------------------

============================
Yellowfin-GEMV specification
============================

1. Design
=========

Yellowfin-GEMV is the weight GEMV engine of the automotive LLM decode
accelerator. It multiplies a matrix of 2- or 3-bit weight codes by an INT8
activation vector at 512 weights per core cycle. The weights were
incoherence-processed and quantized offline, and the engine rotates the
activations to match. It flips each element's sign from a seeded generator,
applies a 64-point Walsh-Hadamard transform and rounds to 10 bits. Per-row
scaling and the inverse rotation are applied by the downstream vector unit. The
chip carries one engine, sized to its LPDDR5X weight bandwidth.

The engine is built on ASAP7 at 1.06 GHz as two levels. The top level
``yellowfin_gemv`` rotates and buffers the activation vector, broadcasts it to
the partitions one 64-element block at a time, sequences the layer and returns
the results. The hardened partition ``gemv_partition`` is placed four times
(``u_partition0`` to ``u_partition3``). Each partition takes its own weight
stream, multiplies it by the broadcast block and accumulates the partial sums of
its own rows.

The names below are fixed, because the sign-off limits and the constraints use
them.

=========================  ===============================================================
Item                       Name
=========================  ===============================================================
Levels                     ``yellowfin_gemv`` (top), ``gemv_partition`` (four instances)
Clocks                     ``core_clk`` (0.9434 ns), ``ingress_clk`` (1.25 ns)
Modes                      ``func``, ``shift``
Resets                     ``core_rst_n``, ``ingress_rst_n``
Top port prefixes          ``ingress_``, ``result_``, ``weight0_`` to ``weight3_``,
                           ``status_``, ``scan_``
Partition port prefixes    ``weight_``, ``block_``, ``layer_``, ``drain_``, ``scan_``
Sizing parameter           ``ROW_UNITS`` (row units per partition), 2
SRAM macros                ``fakeram_256x128`` (activation buffer), ``fakeregfile_128x64``
                           (partial sums)
=========================  ===============================================================

The ports of both levels and their behaviour are defined in the Yellowfin-GEMV
interface specification, sections 2 and 10.

2. Data formats
===============

The bit-exact formats are defined in the Yellowfin-GEMV interface
specification: the configuration and activation beats in section 3, the sign
generator and the rotation in sections 3.3 and 3.4, the weight packing and
levels in section 4, and the result beats in section 5. They are not repeated
here.

The internal widths follow from those formats and are listed below. The largest
product is 7 times -512, and the longest layer has 256 blocks.

=============================  ========================  =====
Quantity                       Range                     Bits
=============================  ========================  =====
Rotated element                -512 to 511               10
Weight level                   -7 to 7, odd              4
Product                        -3,584 to 3,584           13
Sum of 64 products             -229,376 to 229,376       19
Partial sum (K = 16,384)       -58,720,256 to            27
                               58,720,256
=============================  ========================  =====

The partial sum is kept in 32 bits, as the result port carries it, so no legal
layer can overflow it.

3. Units
========

3.1 Top
-------

The top contains the five units listed below and one reset synchronizer for
each clock domain.

==================  ===============  ===========================================================
Unit                Clock            Function
==================  ===============  ===========================================================
Ingress             ``ingress_clk``  Takes activation and configuration beats, checks them and
                                     writes a crossing FIFO with Gray-coded pointers
Rotation            ``core_clk``     Sign flip, 64-point transform over two 32-element beats,
                                     scaling and rounding, one 640-bit block per two beats
Activation buffer   ``core_clk``     Five ``fakeram_256x128`` side by side, one 640-bit block per
                                     address, 256 blocks (16,384 elements)
Sequencer           ``core_clk``     Layer state, block read-ahead and broadcast, block hand-off
                                     with the partitions, drain steps
Merger              ``core_clk``     Collects the drained partial sums in the result FIFO and
                                     drives the result port
==================  ===============  ===========================================================

Layers never overlap. A configuration beat waits at the head of the crossing
FIFO until the previous layer's last drain step has been issued, because the
next vector would otherwise overwrite blocks still to be read, and the next
layer's first writes would overwrite partial sums still to be drained.

The sequencer reads block k + 1 ahead into the broadcast registers while the
partitions work on block k. A broadcast block is replaced only after every
partition has taken it, so the partitions may drift apart by up to one block.
After the last block, every partition reports ``layer_done``. The sequencer then
steps all four partitions through the drain together, one local row per step.
Each step returns 64 bits from each partition after a fixed latency, which
makes one 256-bit result beat. The merger issues a step only while its FIFO has
room for every step in flight.

3.2 Partition
-------------

Each partition contains the units listed below and works independently of the
others.

===========================  =================================================================
Unit                         Function
===========================  =================================================================
Weight input and unpacker    Registers the beat on entry and selects one step's codes per
                             cycle. At 2 bits a gearbox gives one and a half steps per beat
                             and discards the rest of the beat at the layer's last step.
Block registers              The next-block register is loaded from the broadcast. It moves
                             to the current-block register when the partition starts that
                             block. Both are 640 bits behind clock gates.
Row units (``ROW_UNITS``)    64 lanes each. A lane multiplies its weight level by its element
                             of the current block, and a pipelined carry-save tree and one
                             carry-propagate add reduce the 64 products.
Accumulator                  Two ``fakeregfile_128x64`` per row unit (256 words of two 32-bit
                             sums, 512 rows per row unit), with forwarding
Drain                        Reads one local row of both row units per step and returns it
                             after a fixed latency
===========================  =================================================================

A partition that reaches the end of a block with no next block held lowers its
weight ready. A row returns every R = M / 8 cycles, which can be as short as one
cycle, and a read issued at or before the write of the same row cannot see that
write. Local rows 2w and 2w + 1 share word w of a partial-sum SRAM, and a 1R1W
macro returns no defined data for a word that is written at the same edge. The
accumulator therefore keeps, forwards and reads whole words. Every step carries
the other half of its word beside its sum. A step whose word is held by a step
still in flight takes both halves from the youngest such step, each by its
position, and does not read the SRAM. Only a step whose word is not in flight
reads it, the first block of a layer included, because a later step of the other
row may need that half. The first block adds its products to zero. Writes stay
masked to the step's own half. A read therefore never meets a write of its word.
The word matches are registered one stage ahead of the read, so the read enable
and the one-hot selects of the old sum come from registers and the accumulator's
adder keeps its single two-way multiplexer. A partition raises ``layer_done`` at
the edge of its last partial-sum write, and drain reads follow only after that.

4. Pipeline and latency
=======================

4.1 Latency targets
-------------------

The tile turnover fixes the two latencies below. Both are counted in core
cycles from edge 0 to the last edge named.

============  ===================================  ==========================  =====  =======
Path          Edge 0                               Last edge                   Limit  Design
============  ===================================  ==========================  =====  =======
Weight path   Beat transfers at a ``weightN_``     Partial-sum SRAM write      9      9
              pin (valid and ready high)
Block path    Buffer address and enable            Partition next-block        4      3
              registered into the SRAMs            register loaded
============  ===================================  ==========================  =====  =======

The first step of a beat is written at edge 8. A step held in the 2-bit gearbox,
which is a half kept from the previous beat or the upper part of a beat held for a
further cycle, is written at edge 9 counted from the transfer of that beat, so the
weight path takes 9 cycles.

4.2 Stages
----------

The weight path's register stages are those of the partition, listed in the
gemv_partition datasheet, section 3.1. The weight pins have no register at the
top, so the edge at which a beat transfers at the pin loads the partition's input
register. The block path's stages are listed below.

=====  =============================================
Edge   Block path
=====  =============================================
0      Buffer address and enable into the SRAMs
1      Read data register beside the SRAMs
2      Broadcast register above the partition column
3      Partition next-block register
=====  =============================================

The weight path uses its whole limit, and the block path keeps one cycle spare
for a register on a long wire, should placement need one. Long paths found at
placement are fixed in the RTL first.

4.3 Stage budget
----------------

The time left for logic and wire in one stage at SS is derived below, for a
scan flip-flop (``SDFHx1``, RVT) at both ends with the 11% cell derate of
section 11.

==========================================  ========
Item                                        ps
==========================================  ========
Clock period                                943
Setup uncertainty                           -28
Clock-to-output                             about -110
Setup time                                  about -35
Left for logic and wire                     about 770
==========================================  ========

An XOR2 level costs about 64 ps in RVT and 47 ps in LVT under the same
conditions. A whole 64-to-2 carry-save reduction is about 15 XOR2 levels (962
ps in RVT, 708 ps in LVT), which fails in RVT and leaves almost nothing for
wire in LVT. A stage of at most 8 XOR2 levels takes about 510 ps in RVT and 380
ps in LVT, which leaves at least a third of the stage for wire delay, the
buffers that the 90 ps slew limit adds, and local skew. The tree is therefore
split into stages of at most 8 XOR2 levels, and needs no SLVT cells.

4.4 Band and partitions
-----------------------

The sequencer's controls to the partitions and the partitions' drain returns
cross most of the die. The south-east partition's drain pins lie about 440 um
from the merger at the band's west end. In the sign-off of top run 17, with
one cycle for each group, the setup slack was -302.7 ps on the return and
-245.5 ps on the controls. Each group therefore passes one more register at
the top, as listed below, and every signal of a group passes it at the same
edge.

=======  =============================================  ===================================
Group    Signals                                        Register at the top
=======  =============================================  ===================================
Control  ``layer_start``, ``layer_rows``,               One copy for each partition, placed
         ``layer_blocks``, ``layer_bits``,              beside it
         ``drain_valid``, ``drain_row``
Return   ``drain_sum_valid``, ``drain_sum``             One stage between the partitions'
                                                        pins and the merger
=======  =============================================  ===================================

A multicycle exception could not replace the control register, because a
partition loads its block count from ``layer_blocks`` one edge after it
registers ``layer_start``, and ``drain_row`` changes with every drain step. The
drain round trip, from a step allowed by the merger to its beat in the output
register, is 7 cycles, and the result FIFO holds 8 beats, so that the drain
issues one step per cycle (Yellowfin-GEMV top level datasheet, section 7). The
weight and block paths of section 4.1 pass neither register.

5. Throughput
=============

A partition completes one step per cycle, which is 64 weights for each of its
two row units, so the four partitions take 512 weights per cycle. The phases of
a 4,096 by 4,096 layer at 3 bits are listed below.

=========================================  ================
Phase                                      Core cycles
=========================================  ================
Load (128 ingress beats at 800 MHz)        about 170
Run (64 blocks of 512 local rows)          32,768
Drain (512 steps)                          512 and a fixed latency
=========================================  ================

The run takes about 33,000 cycles, so the engine holds 512 weights per cycle on
large layers. On this layer the testbench's workload figure, counted from the
first to the last weight beat accepted, may lose at most 258 cycles of the
32,768 and still reach its limit of 508 weights per cycle. On short layers each block waits for the
block hand-off. The smallest layer at full rate is given in the Yellowfin-GEMV
interface specification, section 7.

6. Clocks and resets
====================

6.1 Clocks
----------

The two clocks are listed below. They are asynchronous to each other.

=================  =========  =========  ==================  =================  ================================
Clock              Frequency  Period     Source              Entry              Serves
=================  =========  =========  ==================  =================  ================================
``core_clk``       1.06 GHz   0.9434 ns  Chip clock spine    North-east corner  Everything but the ingress side
``ingress_clk``    800 MHz    1.25 ns    Vector unit         West edge          Ingress unit, FIFO write side
=================  =========  =========  ==================  =================  ================================

The domains meet only at the crossing FIFO and its few control signals (the
ingress clear handshake and the dropped-beat flag). The FIFO's pointers are
Gray-coded, and they and the control signals pass through two-flop
synchronizers. A FIFO word is read only after the pointer that covers it has
crossed. In mode ``shift`` both clocks run at 10 ns and ``scan_enable`` is
held at 1.

6.2 Resets
----------

Both reset pins are asynchronous and active low. Each clock domain has one reset
synchronizer, built from the kit's asynchronous set and clear flip-flops and kept
out of the scan chains. It asserts at once and releases on the second rising edge
of its own clock. Its output can fall at any time, so it drives only a plain
retiming register on the same clock. Every synchronous reset, ready gate and FIFO
write in the domain comes from that register or a register after it, so both
edges of every reset are synchronous and timed. Registers that a reset does not
clear, such as the crossing FIFO's write pointer under an ingress reset alone and
the data registers behind their valid bits, therefore never see a signal that
changes asynchronously with a reset. The synchronizer and the retiming register
sit together in one wrapper for each domain.

The core reset is held for nine more cycles by a shift register that the
retiming register clears. The partitions take their reset from a tap three
cycles earlier in that shift register, because it then passes two registers at
the top and one in the partition, so the top and the partitions leave reset at
the same edge. Even a pulse shorter than a cycle keeps the top and the
partitions in reset together for at least six cycles. In that time every
partition output returns to its reset value and reaches the sequencer, so no flag
of the old layer is seen after the release. The partitions enter reset three
cycles after the top, and the top's gating of ``weightN_ready`` covers them.

``core_rst_n`` clears both synchronizers and ``ingress_rst_n`` only the ingress
one. The ingress synchronizer's input is the ingress pin combined with the core
domain's held reset, so a reset pulse of any length on ``core_rst_n`` resets both
domains and releases the core first and the ingress side after it. Every ready
output is its ready register combined with its domain's retimed reset, so no port
accepts a transfer while the logic behind it is in reset. A transfer completed in
the cycles before a reset takes effect is discarded, and a source restarts its
stream after a reset on its port's ready output alone, without counting cycles.

The edges at which each reset takes effect and ends, and the behaviour at the
ports during and after each reset, including an ingress reset alone in mid-layer,
are defined in the Yellowfin-GEMV interface specification, section 8.

7. Test
=======

Scan uses mux-D flip-flops, swapped in and stitched by the project's own
scripts after synthesis. No chain crosses a clock domain, and the reset
synchronizers are not scanned. Clock gates are the kit's integrated clock gates
behind a wrapper, with the test enable tied to ``scan_enable``, so every gated
register shifts. Clock gates are used in the partitions, on ``ingress_clk`` and
for the top's four broadcast register copies. The top's other ``core_clk``
registers load through enables, because 30 gated groups spread along the band
could not be balanced with the partitions within the insertion and skew targets
(run record 01 of the top level). The four broadcast copies, 640 flip-flops each,
are gated as the partition's own block registers are: through a load enable, the
enable's buffer tree to every flip-flop's multiplexer made the broadcast load the
top's worst setup path (top run 13), and more so with four copies, while the tree
builder balanced the four gated groups with the register tree (run record 15 of
the top level). The chains are listed below.

==================  ========================  =================  =============================
Level               Chains                    Clock              Planned registers per chain
==================  ========================  =================  =============================
``gemv_partition``  6 in each instance        ``core_clk``       about 700
``yellowfin_gemv``  7                         ``core_clk``       set at stitching
``yellowfin_gemv``  1                         ``ingress_clk``    set at stitching
==================  ========================  =================  =============================

The top exposes all 32 chains on ``scan_in`` and ``scan_out``, in the order
given in the Yellowfin-GEMV interface specification, section 2. Shift runs at
100 MHz, and the scan ports are timed in mode ``shift`` only.

8. Floorplan
============

8.1 Outline
-----------

The die is a 1.6:1 rectangle. A band along the north edge holds all of the
top's logic and the five buffer SRAMs. The four partitions sit below it in a
2 x 2 array, separated by channels of at most 12 um, and are numbered by column
so that their weight pins follow the order of the streams in the south edge.
Their places are listed below.

=========  ===========  ===========  =============================================================
Partition  Place        Orientation  Weight stream in the die's south edge
=========  ===========  ===========  =============================================================
0          South-west   R0           West quarter, straight up into partition 0
1          North-west   MY           Second quarter, straight up on M7 over partition 0
2          South-east   R0           Third quarter, straight up into partition 2
3          North-east   MY           East quarter, straight up on M7 over partition 2
=========  ===========  ===========  =============================================================

A partition has its weight pins in the west half of its south edge and every
other pin on its north edge. The north row is mirrored about the vertical axis,
so its weight pins lie in the east half, and every stream runs straight up
without a horizontal jog. Block, layer, drain and clock nets reach the south row
on M7 over the north row, so both rows are fed from the band without routing in
the channels. A margin of a few microns along the south edge holds the weight
ports' buffers.

Inside the band, the ingress unit and the merger sit at the west end beside
their pins. The SRAMs follow to the east with their pins facing the rotation and
read logic. The broadcast registers and the drain collection run along the
band's south side, above both partition columns.

8.2 Pins
--------

The top's pins are placed on the edges listed below.

=============================================  ==========================  ================
Pins                                           Edge                        Layers
=============================================  ==========================  ================
``weight0_`` to ``weight3_``                   South, in quarters, 0 west  M5, M7
``ingress_``, ``ingress_clk``, ``result_``     West, within the band       M4, M6
``status_``, ``scan_``, resets                 West, within the band       M4, M6
``core_clk``                                   North-east corner           M7
=============================================  ==========================  ================

A stream is 386 pins (384 data bits, valid and ready). The die's south edge
holds 1,544 weight pins in about 366 um, which uses about a quarter of the M7
tracks. A partition's north edge holds about 750 pins in about 177 um, and the
west half of its south edge 386 pins in about 88 um. Both use about a fifth of
the M5 tracks. The weight streams of the north row and the nets of the south
row cross a partition on M7 and use less than 30% of its M7 tracks there,
before the power straps.

8.3 Sizes
---------

The sizes below are planned values. They are redone from the first synthesis,
allowing for a growth of 8 to 24% from scan insertion and repair.

A partition's cell area is estimated from its main cell groups, listed below at
the kit's cell sizes.

=========================================  ======  ==============  ============
Group                                      Cells   um2 per cell    Area (um2)
=========================================  ======  ==============  ============
Scan flip-flops (``SDFHx1``)               4,150   0.365           1,515
Full adders of two trees (``FAx1``)        1,700   0.204           347
Hold buffers on the SRAM inputs            2,900   0.073           212
Other logic (gates, multiplexers, XORs)    17,250  about 0.10      1,725
Total                                      26,000  0.146           3,799
=========================================  ======  ==============  ============

The plan therefore uses 0.15 um2 per cell, or 3,900 um2 of cells. With four
``fakeregfile_128x64`` of 8.36 by 33.6 um (281 um2 each), a partition holds
5,024 um2, and at 48% utilization it is about 10,500 um2.

The band's height is set by the ``fakeram_256x128``, which are 16.72 by 84 um
and stand side by side (83.6 um wide). A keep-out of about 2 um above and below
the SRAMs and a strip of about 10 um along the band's south side for the
broadcast registers and their drivers give a band of about 98 um.

The die follows from the partition area w x h = 10,500 um2, the band, one
12 um channel in each direction and the 1.6:1 outline:

* die width W = 2w + 12 and die height H = 98 + 2h + 12,
* W = 1.6 H gives w = 82 + 1.6 h,
* so 1.6 h\ :sup:`2` + 82 h = 10,500, and h = 59 um.

The results are listed below.

=========================  ===================  =============
Item                       Size (um)            Area (um2)
=========================  ===================  =============
Partition                  177 x 59             10,440
Band                       366 x 98             35,900
Die                        366 x 228            83,400
=========================  ===================  =============

The band holds 7,020 um2 of SRAM and about 3,000 um2 of the top's cells, about
28% of its area, so its size is set by the SRAM height and not by its logic.

8.4 Layers
----------

The layers of each level are listed below.

==================  ================  ================  =============  ===================================
Level               Signals           Clock trunks      Clock leaves   Power
==================  ================  ================  =============  ===================================
``gemv_partition``  M1 to M6          M5, M6            M4 and below   M1, M2 rails, M5, M6 straps, pins
                                                                       on M6
``yellowfin_gemv``  M1 to M7          M6, M7            M4 and below   M7, M8, M9 straps, bumps on M9
==================  ================  ================  =============  ===================================

M8 and M9 carry power only.

9. Clock plan
=============

``core_clk`` enters at the north-east corner of the die, far from the buffer
and from most partition registers. Its tree is the project's own. A trunk on M7
and M6 runs west from the corner along the band, with taps down to each
partition's clock pin on the partition's north edge. The taps to the south row
run on M7 over the north row. Inside a partition the trunk runs on M6 and M5,
and leaf nets use M4 and below. ``ingress_clk`` enters on the west edge and
serves only the ingress unit and the FIFO's write side, close to its pin.

The targets of the tree are listed below. Insertion and skew are measured flat
across the hierarchy, from the corner pin to every register.

=========================================  =============
Item                                       Limit
=========================================  =============
Insertion delay                            600 ps
Skew                                       100 ps
Clock transition at SS                     50 ps
Routed trunk wire on the trunk layers      at least 95%
=========================================  =============

The longest route from the corner pin runs about 280 um west along the band,
about 170 um down to a south-row partition's clock pin, and up to about 150 um
inside the partition, about 600 um in all. The insertion limit therefore allows
about 1 ps per micron of route, leaf buffers included, which needs the upper
layers for the trunks. The clock transition limit sets the spacing of the trunk
buffers. Aging adds 6% to every cell delay, about 57 ps of a full period of
logic, and is applied to the clock tree as to the data paths.

10. Power
=========

10.1 Grid
---------

A partition's grid is M1 and M2 rails with M5 and M6 straps, and its supply pins
are on M6. The top adds M7, M8 and M9 straps over the whole die. It is fed from
a planned bump array on M9, with bumps at most 50 um apart and a feed point on
the straps under each bump.

10.2 IR drop
------------

The static IR drop is at most 2.5% per rail. A partition's supply pins sit at the
top grid's voltage, so the drops of the two levels add, and the limit is divided
between them as listed below. The millivolts are at the typical corner's 0.7 V.

=====================  ======  ========  ===============================================
Level                  Share   mV        Current carried
=====================  ======  ========  ===============================================
``yellowfin_gemv``     2.0%    14.0      The whole die, about 160 mW (230 mA)
``gemv_partition``     0.5%    3.5       Its own cells and SRAMs, from its M6 pins
Total                  2.5%    17.5
=====================  ======  ========  ===============================================

The top carries the current of the whole die, about 160 mW on 0.083 mm2 (about
2 W/mm2), from the bumps down through M9 to M7 to the partitions' pins and the
band's cells. At this density and bump pitch its drop is estimated at 1.3 to
2.7%. A partition distributes only its own current over straps fed from above
its whole area, and its drop is estimated at about 0.2%. The partition's share
of 0.5% is more than twice that, and the rest of the limit, 2.0%, goes to the
top, where the drop is larger and less certain.

The SRAMs are counted in the analysis at 1.8 mW per ``fakeregfile_128x64`` and
3.0 mW per ``fakeram_256x128``, which is 7.2 mW in each partition and 15 mW in
the band.

11. Grade
=========

The product's qualification fixes the grade. A set-up script derives it from
the installed kit at build time and only tightens the kit. Setup and hold are
checked at SS (0.63 V, 100 C) with aging, and hold also at FF (0.77 V, 0 C)
without it. Power and IR drop are analysed at the typical corner. The grade is
listed below.

===========================================  ==============================================
Item                                         Value
===========================================  ==============================================
Cell derate at SS, late and early            11% (5% variation and 6% for 15-year aging)
Cell derate at FF                            5%
Net derate                                   5%
SRAM derate (typical view only)              10%
Setup and hold uncertainty                   28 ps and 8 ps
Maximum transition at SS                     90 ps on data, 50 ps on clocks
SLVT cells                                   at most 32%
Partition utilization                        48%
Top channels                                 at most 12 um wide
===========================================  ==============================================

The clock and IR drop limits are given in sections 9 and 10. The port budgets
are given in the Yellowfin-GEMV integration notes, section 4.

12. Estimates
=============

The planned sizes are listed below. They are replaced by the counts of the first
synthesis, which become the corrected planned sizes.

======================  =========  ==========  ================================
Level                   Instances  Cells       SRAMs
======================  =========  ==========  ================================
``gemv_partition``      4          26,000      4 ``fakeregfile_128x64``
``yellowfin_gemv``      1          20,000      5 ``fakeram_256x128``
Total                              124,000     21
======================  =========  ==========  ================================

``ROW_UNITS`` stays 2. Each row unit adds 64 weights per cycle in every partition
and two SRAMs. One row unit would halve the rate and hold only 2,048 rows in the
four partitions, fewer than the 4,096 that a layer may have. A third row unit
could not be fed at 3 bits, because a 384-bit beat carries exactly 128 codes of
3 bits, which is two row units' share of a step. The row mapping of the
Yellowfin-GEMV interface specification, section 4.1, assumes two row units as
well.
