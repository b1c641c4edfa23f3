..
   ----------------------------------------------------------------------------
   interface.rst
   Ports, formats and behaviour at the boundaries
   ----------------------------------------------------------------------------

==========================================
Yellowfin-GEMV interface specification
==========================================

1. Overview
===========

Yellowfin-GEMV computes ``y = W x`` for one layer at a time. ``x`` is a vector of
K INT8 activations that arrives on the ingress port, is sign-flipped, rotated by a
64-point Walsh-Hadamard transform and stored as 10-bit elements. ``W`` is an M by K
matrix of 2- or 3-bit weight codes that arrives on four weight ports, one for each
partition. ``y`` is M 32-bit sums, returned eight rows to a beat on the result
port. Every port is a valid/ready port: a transfer takes place at a rising clock
edge at which both valid and ready are high. Valid, once raised, is held with its
data until the transfer.

All numbers in this document are exact. Bit ``[i]`` is bit i of a vector, with bit 0
the least significant. Ranges ``[a +: w]`` start at bit a and are w bits wide.

2. Top-level ports
==================

The top level ``yellowfin_gemv`` has the ports listed below. The clock column gives
the clock that launches or captures each signal.

=====================  ====  =====  ============  ==========================================
Port                   Dir   Width  Clock         Function
=====================  ====  =====  ============  ==========================================
``core_clk``           in    1      ..            Core clock, 1.06 GHz (0.9434 ns)
``core_rst_n``         in    1      async         Core reset, active low, resets both domains
``ingress_clk``        in    1      ..            Ingress clock, 800 MHz (1.25 ns)
``ingress_rst_n``      in    1      async         Ingress reset, active low
``ingress_valid``      in    1      ingress_clk   Beat valid
``ingress_ready``      out   1      ingress_clk   Beat accepted when high with valid
``ingress_config``     in    1      ingress_clk   Beat is a configuration beat
``ingress_data``       in    256    ingress_clk   Activation or configuration beat
``weightN_valid``      in    1      core_clk      Weight beat valid, N = 0 to 3
``weightN_ready``      out   1      core_clk      Weight beat accepted
``weightN_data``       in    384    core_clk      Weight beat for partition N
``result_valid``       out   1      core_clk      Result beat valid
``result_ready``       in    1      core_clk      Result beat accepted
``result_last``        out   1      core_clk      Last result beat of a layer
``result_data``        out   256    core_clk      Eight 32-bit row sums
``status_busy``        out   1      core_clk      A layer is loaded, running or draining
``status_error``       out   1      core_clk      A beat was dropped by the ingress checks
``scan_enable``        in    1      any           Scan shift enable
``scan_in``            in    32     any           Scan chain inputs
``scan_out``           out   32     any           Scan chain outputs
=====================  ====  =====  ============  ==========================================

Scan chains ``6p`` to ``6p + 5`` belong to partition p (p = 0 to 3), and chains 24 to
31 to the top's own logic. Chains 24 to 30 are clocked by ``core_clk`` and chain 31
by ``ingress_clk``. In the RTL, ``scan_out`` is driven low and ``scan_in`` is
unused; the chains are stitched in the netlist. ``scan_enable`` must be low in
functional operation. It also enables every clock gate.

3. Activation vector
====================

3.1 Configuration beat
----------------------

A layer begins with one beat that has ``ingress_config`` high. Its fields are given
in the following table. Every other bit is reserved and must be zero.

===============  ================  ============================================
Field            Bits              Value
===============  ================  ============================================
sign seed        ``[0 +: 32]``     Seed of the sign generator (section 3.3)
rows M           ``[32 +: 16]``    8 to 4,096, a multiple of 8
columns K        ``[48 +: 16]``    64 to 16,384, a multiple of 64
weight bits b    ``[64 +: 8]``     2 or 3
reserved         ``[72 +: 184]``   zero
===============  ================  ============================================

3.2 Framing and checks
----------------------

A valid configuration beat is followed by exactly K / 32 activation beats, with
``ingress_config`` low. Activation beat j carries elements ``32j`` to ``32j + 31``
of the vector, element ``32j + i`` at bits ``[8i +: 8]`` as INT8 two's complement.

The ingress unit checks every beat that it accepts, and drops a beat in the cases
below. A dropped beat sets ``status_error``, which stays high until a core reset.

=============================================  ==========================================
Beat accepted                                  Outcome
=============================================  ==========================================
Configuration beat, fields valid, no vector    Forwarded, a new layer
pending
Configuration beat with a field out of range   Dropped, ``status_error`` set
or a reserved bit set
Configuration beat while activation beats of   Dropped, ``status_error`` set, the pending
the previous configuration are still expected  vector continues
Activation beat with no vector pending         Dropped, ``status_error`` set
=============================================  ==========================================

``status_error`` rises at most 8 core cycles after the ingress edge that accepted
the dropped beat.

3.3 Sign generator
------------------

Each layer's sign generator is a 32-bit xorshift register ``s``. At the layer's
configuration it is loaded with the sign seed, or with ``32'h6D2B79F5`` when the
seed is zero. Before each activation beat, ``s`` is advanced once::

    s = s ^ (s << 13)
    s = s ^ (s >> 17)
    s = s ^ (s << 5)

with all shifts logical on 32 bits. Element i of the beat is negated when bit i of
the advanced ``s`` is 1. The first four values of ``s`` are listed below for three
seeds, so that the packer and the engine can be compared.

==============  ============  ============  ============  ============
Seed            Beat 0        Beat 1        Beat 2        Beat 3
==============  ============  ============  ============  ============
``00000001``    ``00042021``  ``04080601``  ``9DCCA8C5``  ``1255994F``
``00000000``    ``40AEC71F``  ``91E00C19``  ``9C0FE128``  ``6570F69D``
``12345678``    ``87985AA5``  ``155B24A3``  ``4820F4C4``  ``81B3AC98``
==============  ============  ============  ============  ============

3.4 Rotation
------------

Beats ``2k`` and ``2k + 1`` form block k of 64 elements, ``x[0]`` to ``x[63]``. After
the sign flip, each element is a 9-bit value ``v[j]`` (an INT8 of -128 becomes +128).
The block is transformed by the 64-point Walsh-Hadamard matrix in natural order::

    t[i] = sum over j of (-1)^popcount(i & j) * v[j]

and each ``t[i]`` is scaled by 1/16, rounded half up and saturated::

    a[i] = min(511, max(-512, floor((t[i] + 8) / 16)))

Since ``|t[i]|`` is at most 8,192, only ``t[i]`` of 8,184 or more saturates. The
rotated element ``a[i]`` is column ``64k + i`` of the layer.

4. Weight streams
=================

4.1 Row mapping
---------------

Global row m (0 to M - 1) belongs to partition ``p = (m / 2) mod 4``, row unit
``u = m mod 2`` and local row ``r = m / 8``. A partition computes ``R = M / 8`` local
rows in each of its two row units.

4.2 Steps and packing
---------------------

A step is the codes of one local row and one block for both row units of one
partition: 128 codes of b bits. The steps of a layer are ordered block by block,
and within a block by local row::

    step n = k * R + r      (block k, local row r)

Step n of partition p is a word of ``128 b`` bits in which the code for lane l
(0 to 63) of row unit u is at bits ``[b (64u + l) +: b]``. The code for lane l of
row unit u in block k, local row r is the weight ``W[8r + 2p + u][64k + l]``.

The steps of a layer are concatenated, step 0 in the lowest bits, into a stream of
``128 b R K / 64`` bits. Weight beat j of the layer on port N carries stream bits
``[384 j +: 384]`` of partition N. At 3 bits a beat carries exactly one step. At 2
bits a beat carries one and a half steps. A 2-bit layer whose step count is not a
multiple of 3 ends inside its last beat: the upper 256 bits of that beat are padding
when the count leaves a remainder of 1 and the upper 128 bits when it leaves 2. The
partition ignores padding, and the next layer's stream starts with a new beat.

4.3 Weight levels
-----------------

A b-bit code c stands for the odd weight ``w = 2c - (2^b - 1)``, so a 2-bit code
gives -3, -1, 1 or 3 and a 3-bit code -7 to 7 in steps of 2.

4.4 Flow control
----------------

Each weight port is independent. ``weightN_ready`` is high only while partition N
runs a layer and can take a beat, so a beat offered before its layer has started
waits. The weight streams carry the layers in the order in which their vectors
complete on the ingress port. A weight source may present the next layer's beats
right after the last beat of a layer.

5. Results
==========

5.1 Sums
--------

Row sum ``y[m] = sum over c of w(m, c) * a[c]`` over the K columns, in 32-bit two's
complement. No legal layer can overflow it.

5.2 Result beats
----------------

A layer returns R = M / 8 result beats in order of local row. Beat r carries
``y[8r + j]`` at bits ``[32 j +: 32]`` for j = 0 to 7, and ``result_last`` is high
on beat R - 1 only. The port may be stalled for any time. The engine never drops a
result.

6. Layer sequencing
===================

A layer passes through four phases: load, run, drain and return.

* Load. The core reads the configuration from the crossing FIFO, then rotates the
  K / 32 activation beats into the activation buffer.
* Run. Once the whole vector is in the buffer, the partitions start and take weight
  beats. The partitions may drift apart by up to one block.
* Drain. When every partition has written its last partial sum, the sums are read
  one local row at a time into the result FIFO.
* Return. The result beats leave on the result port.

Layers never overlap in the buffer or the partial-sum memories. A configuration
beat waits at the head of the crossing FIFO until the previous layer's last drain
step has been issued, because the next vector would otherwise overwrite blocks
still to be read, and its first partial-sum writes would overwrite sums still to be
drained. ``status_busy`` is high from the cycle after a configuration is read from
the FIFO until the cycle after the last result beat of that layer is transferred,
that is, it is first sampled low at the edge after that transfer. With the crossing
FIFO empty and no layer loading, running or draining, ``status_busy`` is high within
8 core cycles of the ingress edge that accepts a valid configuration beat. A vector
dropped by an ingress reset (section 8.2) ends its layer for ``status_busy`` when the
crossing is cleared, before ``ingress_ready`` rises again, so it falls unless an
earlier layer is still returning results.

Where two requests meet on one resource, the outcome is fixed as follows.

===========================================  =================================================
Case                                         Outcome
===========================================  =================================================
Buffer load against buffer read              Cannot meet: a vector is loaded only after the
                                             previous layer's last drain step, and read only
                                             after it is complete
Partial-sum steps in flight on one word      A step takes the newest word, including sums not
(local rows 2w and 2w + 1)                   yet written, from the youngest step in flight on
                                             that word and does not read the memory, so no
                                             read meets a write of its word (forwarding)
First block of a layer                       Adds its products to zero, and reads or takes
                                             its word only for the other row's half
Drain read against partial-sum write         Cannot meet: drain steps are given only with
                                             ``layer_done`` high, which rises at the edge of
                                             the layer's last write
Broadcast block and a partition still        The broadcast register is replaced only after
holding the previous block                   every partition has taken it
Crossing FIFO full                           ``ingress_ready`` low
Crossing FIFO empty                          The core waits, the partial block is kept
Result port stalled                          Drain steps stop while the result FIFO lacks
                                             room for every step in flight
Configuration beat during a running layer    Waits at the FIFO head, beats behind it wait
                                             in the FIFO, ``ingress_ready`` falls when full
===========================================  =================================================

7. Throughput
=============

A partition completes one step per core cycle while it holds the current block,
weights arrive and the result side has room, so the engine takes 512 weights per
cycle. A block takes R cycles, and the hand-off of the next block takes a fixed
loop of a few cycles, so full rate holds for M of 32 or more (R of 4 or more).
Below that each block waits for the hand-off.

8. Resets
=========

Both reset pins are asynchronous. Each clock domain has a synchronizer followed by
a retiming register on its own clock, so a reset takes effect and ends at rising
edges of that clock. The edges at which this happens are listed below, counted in
each domain's own clock from the pin change. When a pin changes within a setup
time of an edge, every count that follows from it may be one edge later.

=========================  =======  =====================  ===============  ============
Pin change                 Domain   Last edge that can     Logic in reset   Logic runs
                                    complete a transfer    from edge        from edge
=========================  =======  =====================  ===============  ============
``core_rst_n`` falls       Core     2                      3
``core_rst_n`` rises       Core                                             13
``ingress_rst_n`` falls    Ingress  1                      2
``ingress_rst_n`` rises    Ingress                                          4
=========================  =======  =====================  ===============  ============

An output that is low from edge n is sampled low at edge n. Logic in reset from
edge n takes its reset values at edge n, so its registered outputs, ``status_busy``
and ``status_error`` among them, are low from edge n + 1.

The core domain includes the partitions. They enter reset three edges after the
top, while ``weightN_ready`` is already low, and leave it at the same edge as the
top. The ingress domain also follows the core domain's reset. It counts the edges
of its table rows from the earlier of its own pin's fall and the core domain's
second edge after ``core_rst_n`` falls, and from the later of its own pin's rise and
the core domain's twelfth edge after ``core_rst_n`` rises.

Every ready output and ``result_valid`` is low from the edge after the last one
that can complete a transfer until its domain runs again, and a ready output rises
only when the logic behind it can take a beat. In a core reset, a transfer
completed before the reset took effect belongs to the traffic before the reset and
is discarded, and so is a result beat that leaves at such an edge. Section 8.2 gives
the transfers that an ingress reset alone keeps. A source restarts its stream after a
reset from its port's ready output alone. It presents its first beat of the new
stream no earlier than the table's first edge in reset, which follows for a pulse of
any length, and never counts cycles from the pin's rise. ``weightN_ready`` in particular
stays low until every unit, the partitions included, has left reset and partition N
has started a layer.

8.1 Core reset
--------------

``core_rst_n`` resets both domains, the core first and the ingress domain after it,
and releases them in the same order. After release the engine is as after power-up:
the FIFO is empty, no layer is pending, and ``status_error`` and ``status_busy`` are
low. All beats, layers and results in flight are discarded. ``ingress_ready`` rises
by the 16th ingress edge after the ingress domain runs again.

8.2 Ingress reset
-----------------

``ingress_rst_n`` resets the ingress domain alone. ``ingress_ready`` is low from the
edge after the last transfer in the table above until the core side has cleared
the crossing, which takes at most 16 ingress cycles after the ingress domain runs
again.

What the reset keeps follows from the transfers on the ingress port alone. Every
beat transferred before the reset took effect, including one at the last edge that
can complete a transfer, is checked as section 3.2 says, and a beat that the checks
drop sets ``status_error``. A vector whose last activation beat was transferred is
kept, and its layer runs in the order in which the vectors completed (section 4.4).
A vector whose configuration beat was transferred but not its last activation beat
is dropped with all its beats, whether or not the core had begun to load it, and its
layer never starts. After the reset no vector is pending, so the next beat must be a
configuration beat (section 3.2). The reset itself does not change ``status_error``.
The core reads no word from the crossing FIFO while the crossing is cleared, and the
core domain, the weight ports and the result port are not affected otherwise.

9. Test
=======

``scan_enable`` high selects the scan path of every scan flip-flop and enables every
clock gate. Shift runs at 100 MHz on both clocks. The reset synchronizers are not
scanned.

10. Partition ports
===================

The hardened partition ``gemv_partition`` has the ports listed below. Every port is
on ``core_clk``. Every input is registered on entry and every output leaves a
register, because the partition's pins lie up to a die height from the logic that
drives them.

====================  ====  =====  =======================================================
Port                  Dir   Width  Function
====================  ====  =====  =======================================================
``core_clk``          in    1      Core clock
``core_rst_n``        in    1      Synchronous reset, active low, from the top's core
                                   reset through two retiming registers, released
                                   with the top's own reset (section 8)
``weight_valid``      in    1      Weight beat valid, straight from the top pin
``weight_ready``      out   1      Weight beat accepted; the top gates it with its reset
``weight_data``       in    384    Weight beat
``block_valid``       in    1      The broadcast register holds a block not yet taken by
                                   this partition
``block_ready``       out   1      The next-block register is free
``block_data``        in    640    Broadcast block, element i at ``[10i +: 10]``
``layer_start``       in    1      One-cycle pulse that starts a layer
``layer_rows``        in    9      R - 1, held from ``layer_start`` until the next
                                   ``layer_start``
``layer_blocks``      in    8      K / 64 - 1, held likewise
``layer_bits``        in    1      1 for 3-bit codes, 0 for 2-bit codes, held likewise
``layer_done``        out   1      Every partial sum of the layer is written
``drain_valid``       in    1      Drain step
``drain_row``         in    9      Local row of the drain step
``drain_sum_valid``   out   1      Drain result, a fixed number of cycles after the step
``drain_sum``         out   64     Row unit 0 sum in ``[0 +: 32]``, row unit 1 in
                                   ``[32 +: 32]``
``scan_enable``       in    1      Scan shift enable
``scan_in``           in    6      Scan chain inputs
``scan_out``          out   6      Scan chain outputs
====================  ====  =====  =======================================================

A block transfers at an edge with ``block_valid`` and ``block_ready`` both high.
Blocks 0 to K / 64 - 1 of a layer transfer in order. ``layer_start`` is given only
while the partition is idle, that is after reset or with ``layer_done`` high. After
``layer_start`` is sampled at edge s, ``layer_done`` is low from edge s + 1, and
``weight_ready`` and ``block_ready`` can first be high at edge s + 2, the first edge
at which a weight beat or a block can transfer. A block offered before its layer's
``layer_start`` waits until the layer has started. ``drain_valid`` is given only
with ``layer_done`` high. ``drain_row`` is below R, and a row may be drained any
number of times. A drain step given in the cycle of ``layer_start`` reads the
previous layer's sums.
