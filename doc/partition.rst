..
   ----------------------------------------------------------------------------
   partition.rst
   Datasheet of the hardened partition gemv_partition
   ----------------------------------------------------------------------------

==================================
gemv_partition datasheet
==================================

1. Design
=========

``gemv_partition`` computes the partial sums of one weight stream. Its ports and
the packing of its weight beats are given in the Yellowfin-GEMV interface
specification, sections 4 and 10. The partition is built from the units below.

=====================  ======================  =============================================
Unit                   Module                  Function
=====================  ======================  =============================================
Weight input           ``weight_unpacker``     Input register, 2-bit gearbox, code recoding
                                               and lane register
Sequencer              ``step_sequencer``      Step order, gearbox state, ``weight_ready``
                                               and ``block_ready``
Block registers        ``block_registers``     Next-block and current-block registers
Row units              ``row_unit``            64 lane products, adder tree, accumulator and
                                               two partial-sum memories each
Accumulator control    ``accumulate_control``  Step tags, forwarding selects, memory
                                               addresses, ``layer_done`` and drain
=====================  ======================  =============================================

The parameter ``ROW_UNITS`` sets the number of row units (default 2). The weight
beat is ``192 * ROW_UNITS`` bits and ``drain_sum`` is ``32 * ROW_UNITS`` bits, which
gives the widths of the interface specification at the default.

Every step takes one core cycle. A step is issued from the input register into the
lane register, multiplied by the current block in both row units, reduced to one
sum per row unit and added to the partial sum of its local row.

2. Arithmetic
=============

2.1 Lane products
-----------------

Each lane forms ``w * a`` for its code and its 10-bit element of the current block.
The weight ``w = 2c - 7`` of a 3-bit code c is split into ``w = 4q + p`` with
``p = +1 or -1`` and ``q`` in -2 to 2, so every lane contributes two shifted rows
and no multiplier. A 2-bit code c is replaced by the 3-bit code ``c + 2``, which has
the same weight ``2c - 3``, so both code widths use one datapath. The recoding is
listed in the following table.

====  ======  ======  ======
c     w       q       p
====  ======  ======  ======
0     -7      -2      +1
1     -5      -1      -1
2     -3      -1      +1
3     -1      0       -1
4     +1      0       +1
5     +3      +1      -1
6     +5      +1      +1
7     +7      +2      -1
====  ======  ======  ======

The lane register holds four bits per lane: the sign of p, the sign of q, and
whether ``|q|`` is 1 or 2. A negative row enters the tree as its ones' complement
and its +1 as a separate bit. Every row has its sign bit inverted, and one constant
row corrects the sum of those offsets.

2.2 Adder tree
--------------

A row unit reduces its 192 rows (two per lane, one for the +1 bits of q) by twelve
levels of 3:2 compression in four register stages, then adds the last two rows in a
19-bit carry-propagate adder. A step sum lies within plus or minus 229,376. The rows
per stage are given in the following table.

=====  ==============================  ======  ==========
Edge   Logic before the register       Levels  Rows out
=====  ==============================  ======  ==========
2      Lane products and compression   3       58
3      Compression                     4       12
4      Compression                     3       4
5      Compression                     2       2
6      Carry-propagate add             ..      1 (19 bits)
=====  ==============================  ======  ==========

3. Pipeline and latency
=======================

3.1 Weight path
---------------

Edges are counted from the edge at which the input register accepts a beat (edge
0). With the current block held, the first step of a beat passes the registers
below. Steps held in the 2-bit gearbox follow in the next cycles.

=====  ========================================  ==========================================
Edge   Register loaded                           Notes
=====  ========================================  ==========================================
0      Weight input register                     Transfer at ``weight_valid`` and
                                                 ``weight_ready``
1      Lane register and step tag                Gearbox selection and recoding
2      Tree stage A                              Lane products use the current block
3      Tree stage B
4      Tree stage C
5      Tree stage D                              The memory read of the step's row is
                                                 issued at this edge
6      Step sum and old-sum register             Old sum from the memory or forwarded
7      Accumulator                               Old sum plus step sum
8      Partial-sum memory write                  Written from the accumulator
=====  ========================================  ==========================================

The weight-path latency that follows, which is that of a step held in the gearbox,
is given in the Yellowfin-GEMV specification, section 4.1.

3.2 Block path
--------------

``block_data`` is captured directly into the next-block register at the edge of the
transfer, so the partition adds no cycle to the path from the top's buffer read to
that register. The block moves into the current-block register as described in
section 4.2.

3.3 Drain and done
------------------

``layer_done`` rises in the cycle after the edge that writes the layer's last
partial sum, and a drain step may be given in that cycle. A drain step sampled at
edge n reads the memories at edge n + 1, and ``drain_sum`` and ``drain_sum_valid``
are loaded at edge n + 2. ``drain_sum_valid`` is therefore high exactly three
cycles after the cycle in which ``drain_valid`` is high, and ``drain_sum`` is zero
in every other cycle. Drain steps may be given in consecutive cycles.

4. Flow control
===============

4.1 Weight port
---------------

``weight_ready`` is a register, and a beat offered while it is high is taken at the
next edge. It is high only in a cycle in which all three conditions below hold:

* a layer is running and has steps left to issue,
* the beats taken so far do not yet hold the whole layer,
* the input register is empty or its beat is used up at that edge.

Because ``weight_valid`` arrives late in the cycle, the next value of ``weight_ready``
is formed from registered state alone, on the assumption that a beat is taken at
every edge at which ready is high. With a source that never stalls the assumption
holds, ready is high in every cycle in which the conditions hold, and no cycle is
lost. When the source does not send in a cycle with ready high, ``weight_ready`` can
fall for one cycle and rise again. In particular it falls after the layer's last
beat is due, so no beat of the next layer is taken, and rises again if that beat was
not sent.

A beat is used up when its last step is issued. At 3 bits every step uses up one
beat. At 2 bits the gearbox passes through the states in the following table, so
two beats give three steps and ``weight_ready`` is low in one cycle of three.

===============  =========================================  ===================
State            Step issued                                Beat used up
===============  =========================================  ===================
Full beat        Bits [0 +: 256], upper 128 bits kept       Yes
Half kept        Kept 128 bits, then bits [0 +: 128]        No
Upper part       Bits [128 +: 256]                          Yes
===============  =========================================  ===================

The layer's last step uses up its beat in any state, and a kept half is dropped,
so the next layer starts with a new beat. Steps are issued while the current block
is held. At the end of a block with no next block held, the input register keeps
its beat and ``weight_ready`` is low.

4.2 Block hand-off
------------------

``block_ready`` is a register. It is high in a cycle if and only if a block offered
in that cycle is taken at the next edge. That is the case while the layer has
blocks left to take and the next-block register is empty or gives up its block at
that edge.

The current-block register loads from the next-block register at the first edge
at which the last step of the current block has been issued and a next block is
held. The first step of the new block may be issued at that same edge, because the
lane products of the previous step were formed before it. A block can therefore be
taken at the edge at which the previous block starts, and the partition adds no
cycle to the hand-off loop.

The partition runs at full rate while each block is taken at least one edge before
its first step is due. With R local rows, block k + 1 must be taken within R edges
of the take of block k. If the top offers the next block D edges after the last
partition's take, the partition runs at one step per cycle for every R of D or more.
The interface specification requires full rate from R = 4, so the top's loop must be
4 edges or shorter. With ``block_valid`` high in every cycle the partition runs at
full rate for every R, down to R = 1.

5. Partial sums
===============

5.1 Memory map
--------------

Each row unit holds its 512 partial sums in two ``sram_partial_sum`` instances of
128 words by 64 bits. Local row r is placed as listed in the following table, so
rows 2w and 2w + 1 share word w.

=============  ==================================================
Field          Value
=============  ==================================================
Bank           ``r[8]`` (instance ``g_bank[0]`` or ``g_bank[1]``)
Word address   ``r[7:1]``
Half word      Bits [31:0] for even r, bits [63:32] for odd r
=============  ==================================================

Layers of up to 256 local rows use bank 0 only. One read and one write per cycle
reach each row unit's memories, and both row units use the same addresses. A read
returns the whole word, and each write uses the mask of its half word. Each
memory has its own write address and mask registers beside its pins, loaded
through a clock gate at the edge before each write to that memory, so the write
controls do not fan out across the partition at the end of the cycle. The write
enables are registered at the same edge. The memories are not cleared by reset.

A step reads its word at edge 5 only when no step in flight holds that word, as
described in section 5.2, and its read enable stays low otherwise. No read
therefore meets a write of its own word, for which a 1R1W macro gives no defined
data. The accumulator takes both halves of the read word through one-hot selects
of bank and half, registered at edge 5. A drain read uses the same port and
never meets a write (Yellowfin-GEMV interface specification, section 6).

The first block of a layer adds its products to zero, so its writes replace the
previous layer's sums. It still reads or takes its word, because every step
carries the other half of its word.

5.2 Forwarding
--------------

A read at edge 5 returns only writes made at edge 4 or earlier, so the steps
issued in the three cycles before a step are still in flight when it reads. The
rule by which a step takes its word from them is given in the Yellowfin-GEMV
specification, section 3.2. Each step carries the other half of its word beside
its sum, in the registers listed below.

==========================  =====  =============================================
Register                    Edge   Content
==========================  =====  =============================================
Old sum, old other          6      The step's old sum and the other half
Accumulator, partner        7      The step's new sum and the other half
History, history partner    8      The accumulator and partner, one cycle later
==========================  =====  =============================================

As a step enters tree stage C at edge 4, the compares of its bank and word
address with those of the three steps ahead of it are registered, and at edge 5
the selects of both halves are registered from them. The old-sum and old-other
registers therefore load through one-hot selects at edge 6, and the adder keeps a
single two-way multiplexer for the feedback at edge 7. The youngest step in
flight on the word supplies both halves as listed in the following table. The
distance is counted in cycles ahead of the reading step, and the row is that of
the older step.

=========  =====  ===================================  ======================================
Distance   Row    Own half (old sum)                   Other half
=========  =====  ===================================  ======================================
1          Same   Accumulator, fed back at edge 7      Old-other register, at edge 6
1          Other  Old-other register, at edge 6        Accumulator, into the partner register
                                                       at edge 7
2          Same   Accumulator, at edge 6               Partner register, at edge 6
2          Other  Partner register, at edge 6          Accumulator, at edge 6
3          Same   History register, at edge 6          History partner register, at edge 6
3          Other  History partner register, at edge 6  History register, at edge 6
None       ..     Memory, at edge 6                    Memory, at edge 6
=========  =====  ===================================  ======================================

At distance 1 the half held in the old-other register is stale when the steps at
distances 1 and 2 hold different rows of the word, because that half is the sum
that the step at distance 2 was still adding. It is then taken from the
accumulator at edge 6 instead. A step of the first block takes zero as its own
half and the other half as in the table.

After the first block, at full rate, an odd row takes its word from the even row
one cycle ahead of it, and an even row reads the memory only when R is 5 or more.
Gaps between steps, from the weight stream or the block hand-off, move steps
apart, so every row of the table occurs.

6. Reset
========

``core_rst_n`` is sampled by an input register, and the partition's control state
is reset synchronously from that register. When ``core_rst_n`` is first sampled
low at edge a and first sampled high again at edge b, the outputs are low at edges
a + 2 to b + 1, and ``layer_start`` may first be given at edge b + 1. A layer
in progress is dropped, and the partial-sum memories keep their contents. Data
registers and the forwarding selects are not reset, and are used only behind
valid bits.

The top drives ``core_rst_n`` through two registers from a tap of its core reset
hold that releases three cycles before the hold ends. The partition therefore
enters reset three edges after the top's own logic, while the top already holds
``weightN_ready`` low, and leaves reset at the same edge as the top. The edges,
counted from the top's reset pin, are given in the Yellowfin-GEMV interface
specification, section 8.

7. Registers
============

Every input is registered on entry and every output leaves a register.
``block_valid`` qualifies its transfer directly. ``weight_valid`` reaches only the
input valid register, through one multiplexer whose select is the ready register,
and the weight input register loads at every edge at which ``weight_ready`` is high.
Eight clock gates, with ``scan_enable`` as their test enable, load registers only
when they take data. ``scan_out`` is driven low and ``scan_in`` is unused, because
the scan chains are stitched in the netlist. The registers are listed in the
following table for the default of two row units.

==============================  ======  ==========================================
Register                        Bits    Load
==============================  ======  ==========================================
Weight input                    384     Clock gate, at each edge with ready high
Gearbox half                    128     Clock gate, at a 2-bit full-beat step
Lane register                   512     Every cycle
Next block                      640     Clock gate, at each taken block
Current block                   640     Clock gate, at each block move
Tree stages A to D              1,536   Every cycle (532, 142, 59, 35 per row unit
                                        after constant bits are removed)
Step sum                        38      Every cycle
Accumulator and forwarding      384     Every cycle (section 5.2)
Write address and mask          36      Clock gate per memory, at each write to it
Drain sum                       64      Every cycle, zero unless a drain result
Control and tags                173     Synchronous reset on control bits
==============================  ======  ==========================================
