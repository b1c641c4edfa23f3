..
   ----------------------------------------------------------------------------
   design_review.rst
   Findings of the design review and their cover
   ----------------------------------------------------------------------------

============================
Yellowfin-GEMV design review
============================

1. Findings
===========

The plan of Yellowfin-GEMV was reviewed before design work began. The review
worked concrete cases through the plan and recomputed its budgets, and every
finding below was shown with a failing case. Each was fixed in the plan, and the
Yellowfin-GEMV specification carries the fix. Findings 13 to 15 came from a later
review of the plan against the RTL at its freeze, and were fixed in the RTL and
the specification. The table gives, for each finding, the testbench run or the
flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 32 16

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A 4,096 x 4,096 layer is followed at once by the next configuration and
       its 128 beats, which arrive within about 170 core cycles. The rotation
       overwrites blocks 0 to 63 while the first layer still reads them, and the
       new layer's first-block writes land on partial sums not yet drained.
     - High
     - A configuration beat waits at the head of the crossing FIFO until the
       previous layer's last drain step has been issued.
     - ``+test=back_to_back``
   * - 2
     - At M = 8 a block is one step long, and the loop of take, read and
       broadcast takes about 5 cycles, so the rate falls to about 100 weights
       per cycle.
     - Medium
     - The top reads the next block ahead into the broadcast registers, and only
       the release waits for every partition. The smallest M at full rate is
       specified.
     - ``+test=workload``, ``+test=rate``
   * - 3
     - A 2-bit layer of 32,768 steps fills 21,845 1/3 beats, so the next layer's
       codes start 128 or 256 bits into a beat.
     - Medium
     - The packer pads every layer to a whole beat, and the unpacker discards
       the rest of the beat at the layer's last step.
     - ``+test=bits2``
   * - 4
     - If the first synthesis picked the row-unit count nearest 124,000 cells, a
       partition of 31,000 cells would select one row unit, which holds only
       2,048 rows and halves the rate. Three row units cannot be fed at 3 bits.
     - Low
     - ``ROW_UNITS`` stays 2, and the count at the first synthesis becomes the
       corrected planned size.
     - first synthesis
   * - 5
     - The core has read one beat of a block when ``ingress_rst_n`` falls. The
       write pointer returns to zero before the core sees the reset, so the
       core finds the FIFO not empty and reads stale words, possibly a stale
       configuration.
     - High
     - An ingress reset alone leaves the words untouched. In the clear
       handshake the core drops a vector that the reset cut, with its partial
       data, and moves its read pointer back to that vector's first word, and
       the ingress side moves its write pointer back to the end of the newest
       complete vector. Only then does the ingress side accept beats.
     - ``+test=ingress_reset``, ``ingress_reset_cut``
   * - 6
     - With plain-flop synchronizers, a one-cycle core reset can fall between
       ingress edges and leave the ingress side unreset against zeroed core
       pointers. The ready outputs stay high for the synchronizer latency.
     - Medium
     - Both synchronizers assert asynchronously and release in order, core
       first. Every ready output is gated by its domain's synchronized reset.
     - ``+test=core_reset``
   * - 7
     - With the partial-sum read two edges before the write, a row that returns
       every 2, 3 or 4 cycles (M = 16 to 32) reads a stale sum. Forwarding only
       over distances below 3 misses it.
     - Medium
     - Every sum not yet readable from the SRAM is kept with its row, and the
       youngest match is forwarded.
     - ``+test=forwarding``
   * - 8
     - 64 flipped elements of -128 sum to -8,192, which at a scale of 1/8 is
       -1,024 and saturates to -512.
     - Medium
     - The scale is 1/16, and the factor of two goes into the downstream per-row
       scale. Only +512 clips, by one LSB.
     - ``+test=rotation``
   * - 9
     - A whole 64-to-2 carry-save reduction is about 15 XOR2 levels, 962 ps in
       RVT and 708 ps in LVT at SS with the 11% derate, against about 770 ps
       left after clock-to-output, setup and uncertainty.
     - High
     - The tree is split into stages of at most 8 XOR2 levels, within the
       weight path's 9 cycles.
     - placement at SS
   * - 10
     - With four partitions in R0, streams 1 and 3 would need a horizontal jog of
       about 86 um through a 12 um channel for 386 nets each.
     - Medium
     - The north row is mirrored (MY), and a partition's weight pins lie in the
       west half of its south edge, so every stream runs straight up.
     - floorplan check
   * - 11
     - 4,150 registers at 0.36 um2 and 1,700 full-adder bits leave about
       0.06 um2 for each other cell of a partition planned at 0.12 um2 per cell.
     - Medium
     - 0.15 um2 per cell is planned, which gives partitions of about 177 x 59 um
       and a die of about 366 x 228 um, redone from the first synthesis.
     - first synthesis, placement at SS
   * - 12
     - At about 2 W/mm2 with bumps 50 um apart, the top's own drop is estimated
       at 1.3 to 2.7%, against the 1.75% that the first split allowed it, while
       a partition's own drop is about 0.2%.
     - Medium
     - The top takes 2.0% and each partition 0.5%, with a feed point on the
       straps under each bump and bumps at most 50 um apart.
     - signoff ir
   * - 13
     - Local rows 0 and 1 share one partial-sum word. With two idle cycles
       between their weight beats, or at M = 32 at full rate, row 1 reads the
       word at the edge at which row 0's sum is written into its other half,
       and a 1R1W macro gives no defined read data then.
     - High
     - The accumulator keeps, forwards and reads whole words by bank and word
       address. Each step carries the other half of its word, takes both halves
       from the youngest step in flight on its word, and reads the SRAM only
       when there is none, so no read meets a write of its word.
     - ``+test=word_collision``, ``+test=forwarding``
   * - 14
     - The ingress synchronizer's output falls at any time and gates
       ``ingress_ready`` and so the FIFO push. The write pointer, which an
       ingress reset alone does not clear, can sample that push differently in
       each of its bits and skip or repeat a word.
     - Medium
     - Each synchronizer drives only a plain retiming register, and every
       ready gate, FIFO push and synchronous reset comes from that register, so
       both edges of every reset are timed.
     - reset path check, ``+test=ingress_reset``
   * - 15
     - A core reset pulse shorter than a cycle resets the top at two edges and
       the partitions, three registers later, at two later edges, while
       ``weightN_ready`` is high from the old layer. A beat of the restarted
       stream is taken and then cleared, and old done flags reach the
       sequencer after its release.
     - Medium
     - The core reset is held for nine cycles after its retiming register and
       the partitions' copy is released three cycles earlier, so both levels
       are in reset together for at least six cycles and leave it at one edge.
       ``weightN_ready`` stays low until then, and a source restarts on ready.
     - ``+test=short_reset``, ``+test=core_reset``
