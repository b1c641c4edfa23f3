..
   ----------------------------------------------------------------------------
   top.rst
   Datasheet of the yellowfin_gemv top level
   ----------------------------------------------------------------------------

=====================================
Yellowfin-GEMV top level
=====================================

1. Design
=========

The top level ``yellowfin_gemv`` takes the activation vector on the ingress port,
rotates it into the activation buffer, broadcasts the buffer one 640-bit block at a
time to the four partitions ``u_partition0`` to ``u_partition3``, and returns their
drained sums on the result port. The ports and their behaviour are defined in the
Yellowfin-GEMV interface specification. This datasheet describes how the top's own
logic implements them.

The ingress unit and the write side of the crossing FIFO run on ``ingress_clk``.
Everything else runs on ``core_clk``. The weight ports go straight to the
partitions, which register them on entry.

2. Units
========

The top holds the units listed below, one module each in ``rtl/top``.

======================  =======================  ==============================================
Unit                    Module                   Function
======================  =======================  ==============================================
Ingress                 ingress_unit             Port, holding register, configuration and
                                                 framing checks, ready
Crossing FIFO           crossing_fifo            8 words of 257 bits, Gray pointers, clear
                                                 handshake, head register on the core side
Rotation                rotation_unit            Sign generator, flip, 64-point transform,
                                                 rounding and saturation
Activation buffer       activation_buffer        Five ``fakeram_256x128``, macro input
                                                 registers, read data register
Sequencer               layer_sequencer          Layer state, vector load, partition control,
                                                 drain steps, ``status_busy``
Control stage           partition_control_stage  The sequencer's ``layer_`` and ``drain_``
                                                 outputs registered again, one copy for each
                                                 partition
Broadcast               block_broadcast          Block read-ahead, broadcast registers,
                                                 hand-off flags
Merger                  result_merger            Drain credits, result FIFO of 8 beats,
                                                 output register
======================  =======================  ==============================================

The return stage, which registers the partitions' ``drain_sum_valid`` and
``drain_sum`` on their way to the merger, is part of ``yellowfin_gemv`` itself.

Two-stage synchronizers (``signal_synchronizer``) carry the Gray pointers, the clear
request and acknowledge, the core reset and the dropped-beat flag between the
domains. Every register on ``core_clk`` but the broadcast registers loads
through a plain enable, so that the top's registers and the five buffer macros
hang on one balanced clock tree. The ingress domain uses ``clock_gate`` for the
FIFO words and the holding register, and the broadcast unit one gate for each of
its four copies, each with ``scan_enable`` as its test enable.

3. Ingress and crossing FIFO
============================

3.1 Beat path
-------------

An accepted beat and its ``ingress_config`` bit are captured in a 257-bit holding
register. In the next ingress cycle the checks of the interface specification
(section 3.2) are made on the held beat, which is then written into the FIFO or
dropped. A drop sets a sticky flag in the ingress domain, which is synchronized
into the core domain and sets ``status_error``. A beat accepted at the last edge
before an ingress reset is checked, and written or dropped, at the edge at which
the reset takes effect, like any other. The flag is therefore cleared only with the
core domain's reset. The flag reaches ``status_error``
about 4.1 ns after the accepting edge (one ingress cycle, two synchronizer stages
and the status register), within the 8 core cycles allowed.

``ingress_ready`` is a register, so it is lowered one beat early. It is high when
the FIFO words in use, counted against the synchronized read pointer, plus the held
beat and a beat accepted in the current cycle leave room for one more. The held
beat is counted whether or not the checks drop it.

3.2 Core side
-------------

The core side compares its read pointer with the synchronized write pointer and
moves the oldest word into a 257-bit head register. The sequencer takes a
configuration word only in the idle state and an activation word only while the
vector of the current layer is loading. A configuration word therefore waits in
the head register until the previous layer's last drain step has been issued, and
the words behind it wait in the FIFO.

3.3 Clear handshake
-------------------

An ingress reset alone leaves the FIFO words and the write pointer as they are,
because the core may still be reading. Beside the write pointer the write side
keeps the end of the newest complete vector, which moves with each write of a
vector's last activation beat. The words between the two belong to a vector cut by
the reset. The FIFO is cleared by a four-phase handshake, in the order given in the
following table.

====  ===========  ===============================================================
Step  Domain       Action
====  ===========  ===============================================================
1     ingress      In reset, the clear is marked pending and ``ingress_ready`` is
                   held low
2     ingress      After release, the clear request is raised once the
                   acknowledge from any earlier clear has fallen
3     core         On the synchronized request, the read side stops reading
4     core         Two cycles later, the read side compares the beats still
                   missing from the newest vector that it has read with the
                   words still unread. If more are missing, that vector was cut
5     core         The acknowledge is raised. For a cut vector, the head register
                   is emptied, the read pointer moves back to the vector's
                   configuration word, and the sequencer drops the vector if it
                   was loading it and flushes the rotation pipeline
6     ingress      On the synchronized acknowledge, the write pointer moves back
                   to the end of the newest complete vector, the request falls
                   and the pending clear ends, so ``ingress_ready`` may rise a
                   cycle later
7     core         On the request falling, the acknowledge falls, and the read
                   side reads again from the next cycle
====  ===========  ===============================================================

The read side needs no pointer from the write side for step 4. Every word of a
complete vector is written before the request, so a vector that the read side has
begun, with more beats missing than the FIFO still holds, is the cut one, and every
unread word belongs to it. The read pointer then moves back to its first word, which
is where the write pointer also moves. Otherwise the cut vector, if there is one,
lies wholly among the unread words behind the complete ones, and the write
pointer's move erases it. Every complete vector is therefore read in order, and a
vector that the sequencer is loading is dropped only when it was cut.

The read side follows the newest vector from the head register, a cycle after
each read, so the FIFO words cross only into the head register. The request is
raised one ingress cycle after the last possible change of the write pointer, and
the core compares the write pointer two cycles after it sees the request, so the
pointer is stable then. For the same reason the write side uses the read pointer
again only one cycle after the acknowledge, and the read side uses the write
pointer again only one cycle after the request falls. No beat is written while a
clear is pending. A request already raised runs to its end through a further
ingress reset, since the core acts on it once and the write pointer must follow,
and a new clear is made after that reset.

Without an earlier acknowledge still high, ``ingress_ready`` is high about 9
ingress edges after the ingress domain runs again. A reset that falls inside an
unfinished clear first waits for the old acknowledge to fall, which takes longer.

After a core reset, a request sampled before the first low sample is ignored,
because it may be left over from before the reset. The read side stays closed
until the first clear, which always follows a core reset, since the ingress domain
is reset with the core domain.

4. Rotation
===========

The rotation pipeline has a register after every second butterfly level, so no
stage holds more than two adds or subtracts of at most 15 bits in series. Its
stages are listed in the following table.

==============  ====================  ========  ============================================
Stage           Register              Bits      Operation
==============  ====================  ========  ============================================
Head            head register         257       Word from the crossing FIFO
Flip            flip register         32 x 9    Negate element i when sign bit i is 1
Strides 1, 2    ``u_stride2``         32 x 11   Two butterfly levels within the beat
Strides 4, 8    ``u_stride8``         32 x 13   Two butterfly levels within the beat
First beat      first register        32 x 14   Stride 16 of the even beat, plus 8 for
                                                rounding
Strides 16, 32  pair register         64 x 11   Stride 16 of the odd beat, then sum and
                                                difference with the first register,
                                                shifted right by 4
Saturation      (to the buffer)       64 x 10   +512 becomes +511
==============  ====================  ========  ============================================

The sign generator register holds the xorshift value already advanced for the next
beat, so the flip stage starts from a register. The rounding offset of 8 is added
once to the even beat, which gives ``floor((t + 8) / 16)`` for both the sum and
the difference. A flush clears every valid bit and the beat parity.

5. Block path
=============

5.1 Pipeline
------------

A block read from the buffer reaches the partitions through the registers given in
the following table. Edge 0 is the edge at which the macros sample address and
enable.

=====  ==============================  ===============================================
Edge   Register                        Place
=====  ==============================  ===============================================
-1     macro input registers           Beside the macros, one address and enable for
                                       all five
0      macro address and enable        Inside the five macros
1      read data register, 640 bits    Beside the macros
2      broadcast register, 640 bits,   Above each partition's block pins, copy n
       one copy per partition          feeding partition n
3      partition next-block register   Inside each partition
=====  ==============================  ===============================================

The buffer read to the partition's block register takes 3 cycles, one fewer than
the specification's limit of 4. Element i of a block is at ``[10i +: 10]`` and
macro m holds block bits ``[128m +: 128]``. Block k of the layer is at address k.
The four broadcast copies have the same inputs, so each carries a ``keep``
attribute that stops synthesis from merging them into one register. Each copy
loads on its own gated clock.

5.2 Hand-off
------------

Each partition has its own ``block_valid`` register, set when the broadcast
registers load and cleared at the edge at which that partition takes the block.
The broadcast registers load the next block only when every flag is clear and the
read data register holds it. Block k + 1 is read as soon as block k moves into the
broadcast registers. After the last take of block k at edge T, block k + 1 is
loaded at T + 1 and block k + 2 is in the read data register at T + 3, so the top
offers a new block at most every 3 cycles.

Every signal to a partition leaves a register: ``block_valid``, ``block_data``,
the ``layer_`` signals, the ``drain_`` signals and the retimed reset. The
``layer_`` and ``drain_`` signals leave the partition's copy of the control
stage (section 6.2).

6. Sequencer
============

6.1 States
----------

The sequencer has four states, which are described in the following table.

=======  ==========================================================  ===========================
State    Work                                                        Leaves when
=======  ==========================================================  ===========================
idle     Takes a configuration word, loads the sign seed             A configuration is taken
load     Takes K / 32 activation beats, writes block k at address k  The last block is written,
                                                                     or a clear drops the vector
run      Pulses ``layer_start``, sets ``layer_rows``,                Every partition reports
         ``layer_blocks`` and ``layer_bits``, starts the broadcast   ``layer_done``
drain    Issues drain steps 0 to R - 1 to all partitions together    The last step is issued
=======  ==========================================================  ===========================

``layer_done`` still shows the previous layer for a few cycles after
``layer_start``, so a partition's done counts only after it has been seen low in
the run state. ``status_busy`` counts layers, up on each configuration taken and
down on a dropped vector and on each transferred beat with ``result_last``. It is
high while the count is not zero, because one layer may still be returning results
while the next one loads. The count has 4 bits for the 10 layers that can be
outstanding: one loading, one in the output register, and one for each of the 8
places that the result FIFO entries and the drain steps in flight share.

6.2 Control stage
-----------------

The sequencer's outputs to the partitions cross the band and, for the south row,
the north row as well, which one cycle cannot carry. Each partition therefore
takes them through its own copy of ``partition_control_stage`` (``u_control0``
to ``u_control3``), which is placed beside the partition and registers the
signals listed below once more.

==================  ====  =====  =============================================
Register            Bits  Reset  Source in the sequencer
==================  ====  =====  =============================================
``layer_start``     1     0      Pulse at the edge that ends the vector load
``layer_rows``      9     none   Loaded with ``layer_start``
``layer_blocks``    8     none   Loaded with ``layer_start``
``layer_bits``      1     none   Loaded with ``layer_start``
``drain_valid``     1     0      One pulse for each drain step
``drain_row``       9     none   Loaded with each drain step
==================  ====  =====  =============================================

Every signal of a copy passes it at the same edge. No signal of the group may
lag the others, because the partition registers ``layer_blocks`` in every cycle
and loads its block count from that register one edge after it registers
``layer_start``, and because ``drain_row`` changes with every drain step. The
four copies have the same inputs, so each carries a ``keep`` attribute, as the
broadcast copies do, to stop synthesis from merging them into one.

A partition therefore starts one cycle after the broadcast unit, which takes the
sequencer's ``layer_start`` directly. The layer's first block is in the broadcast
registers three cycles after the partition's start register loads. The done
handshake needs no change, because a partition's ``layer_done`` counts only after
it has been seen low, however late the start reaches the partition.

7. Drain and result FIFO
========================

Drain steps are issued while the result FIFO has room for every step in flight.
The merger counts the steps issued but not yet returned, and allows a step while
the stored beats plus the steps in flight are fewer than the FIFO depth of 8.
The partitions' ``drain_sum_valid`` and ``drain_sum`` reach the merger through the
return stage, a register placed between the partitions' pins and the merger,
because the south-east partition's pins are about 440 um from the merger. The
stage's four valid bits are reset and its 256 data bits are not. A return carries
the 256 bits of the four partitions (partition p at ``[64p +: 64]``). The FIFO
entry at the write pointer loads them in every cycle while the FIFO is not full,
and a return moves the pointer on, so the entry's enable comes from the merger's
own registers and not from the returned ``drain_sum_valid``. The oldest entry
moves to the output register, which drives ``result_valid``, ``result_last`` and
``result_data``.

The depth follows from the drain loop, whose cycles are listed in the following
table for a step that the merger allows in cycle t. L is the partition's drain
latency of 3 cycles.

=========  ==================================================  ==============
Cycle      Step or result                                      Held in
=========  ==================================================  ==============
t + 1      ``drain_valid`` and ``drain_row``                   Sequencer
t + 2      The same at the partition's pins                    Control stage
t + 2 + L  ``drain_sum_valid`` and ``drain_sum``               Partition
t + 3 + L  The return at the merger, written into the FIFO at  Return stage
           the end of the cycle
t + 4 + L  The stored beat, moved to the output register at    FIFO entry
           the end of the cycle when the result port is ready
=========  ==================================================  ==============

Each step is therefore counted for L + 4 = 7 cycles, from t + 1 to t + 7. At one
step per cycle 7 steps are counted in every cycle, and a depth of 8 is the
smallest that still allows the next step. With the former 6 entries the drain
would issue 6 steps in every 8 cycles. A stalled result port stops the steps once
8 beats are stored or in flight, and no result is lost.

Neither stage has an enable, so every step reaches all four partitions at one edge
and the four returns of a step reach the merger together, exactly once. The
stages lengthen the loop but do not change what the merger counts, and a return
always finds a free entry, because the stored beats plus the steps in flight
never exceed the depth.

The layer's last step sets a flag, and the return that empties the count of steps
in flight while the flag is set is marked as the last beat. No step of the next
layer is issued until that return has been written.

A return with no step in flight is ignored. The returns of steps issued before a
core reset arrive while the return stage and the merger are held in reset, and
are dropped there.

8. Resets
=========

Each domain has one ``reset_generator``, which holds the domain's
``reset_synchronizer`` and a plain retiming register behind it. In the core domain
a shift register of nine stages, cleared by the retiming register, holds the
reset after release. The partitions take their copy from the sixth of those
stages through two more registers, one common to all four and one for each
partition, and their own input register. The connections are given in the
following table.

==============  =======================  ====================  ===================================
Reset           Synchronizer input       Registers after the   Clears
                                         synchronizer
==============  =======================  ====================  ===================================
core domain     ``core_rst_n``           Retiming, nine hold   Core registers, both FIFO read
                                                               pointers, the result FIFO
ingress domain  ``ingress_rst_n`` and    Retiming              Ingress registers and the pending
                the core domain's held                         clear. The write pointers, the clear
                reset                                          request and the dropped-beat flag
                                                               only with the core domain's reset
partitions      That of the core         Retiming, six hold,   Each partition, synchronously
                domain                   two at the top, one
                                         in the partition
==============  =======================  ====================  ===================================

The valid bits of the control and return stages (``layer_start``,
``drain_valid`` and the returned ``drain_sum_valid``) take the core domain's held
reset, as their sources do, and the registers beside them are not reset. From
the first edge at which the top is in reset the partitions therefore see no
start or drain step, as before, three edges before they enter reset themselves.

Because the ingress synchronizer's input includes the core domain's held reset, a
core reset of any length resets both domains and the ingress domain is released
after the core domain. The write pointer returns to zero when the ingress domain
is held in reset and a synchronized copy of the core domain's reset is also
asserted, so an ingress reset alone moves it only through the clear.

Each ready output is its ready register ANDed with its domain's reset as it
leaves the generator. ``weightN_ready`` is partition N's ``weight_ready`` ANDed
with the core domain's held reset, and ``result_valid`` is gated in the same way.
The partitions enter reset three cycles after the top's core logic, while these
gates already hold ``weightN_ready`` low, and leave it at the same edge as the
top. The edges are given in the Yellowfin-GEMV interface specification, section
8, and the reason for the hold in the Yellowfin-GEMV specification, section 6.2.

The retiming register is a single plain flip-flop. It samples the synchronizer's
output, which falls asynchronously when a reset asserts, so it can go metastable
at the assertion. Its output then resolves within the cycle in almost every
case, but the remaining risk is not zero. In the ingress domain the register
reaches the ready gate, the holding register's clock gate and the synchronous
resets with no register between. In the core domain it clears all nine hold
registers at once, so the hold adds no stage at the assertion. A second plain
stage would practically remove the risk, at the cost of one cycle of reset
latency in each domain, which would move every edge of the interface
specification's reset table by one. The release is not exposed, because the
synchronizer's output then rises at an edge of its own clock.

9. Test
=======

Partition p's chains are connected to ``scan_in[6p +: 6]`` and ``scan_out[6p +: 6]``.
The top's own chains (``scan_out[24 +: 8]``) are driven low in the RTL and stitched
in the netlist. The reset synchronizers are not scanned.
