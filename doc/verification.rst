..
   ----------------------------------------------------------------------------
   verification.rst
   Reference model, testbench runs and their coverage
   ----------------------------------------------------------------------------

======================================
Yellowfin-GEMV verification plan
======================================

1. Reference model
==================

The package ``yellowfin_model_pkg`` (``model/yellowfin_model_pkg.sv``) is written from
the interface specification alone. It computes the sign generator, the rotation of a
64-element block (sign flip, Walsh-Hadamard transform, scaling by 1/16, rounding half
up and saturation), the row mapping, the packing of a layer's weight codes into 384-bit
beats for each port at 2 and 3 bits, and the expected result beats. The rotation is
computed from the definition of the transform rather than by butterflies, so it shares
no structure with the design.

Weight matrices are not stored. A code is a hash of the layer's key, row and column,
so a 4,096 by 4,096 layer costs no memory, and every code takes every value. Bits of a
2-bit layer's last beat past the end of its stream carry a random pattern, which the
partitions must ignore.

The model's own test (``tests/model/model_tb.sv``) checks the cases below. It is built
with Verilator and fails on any mismatch. The plusarg ``+corrupt`` spoils one expected
value of the sign generator, and the test must then fail.

The checks of the model test are listed below.

==========================  ==================================================================
Check                       Expected
==========================  ==================================================================
Sign generator              The twelve published values for seeds 1, 0 and 12345678
Rotation, all -128          No flips gives -512 at element 0, all flipped clips to 511
Largest positive sum        A sum of 8,184 clips to 511, sums of -8 and +8 round to 0 and 1
Small GEMV, 8 x 64, 3-bit   Rotated columns, the result beat, and the beats of ports 0 and 1,
                            all worked by hand
2-bit packing               A layer of two steps per partition fills one beat and a third
==========================  ==================================================================

2. Testbench
============

The testbench ``yellowfin_gemv_tb`` (``tb/yellowfin_gemv_tb.sv``) instantiates the
design once as ``dut`` without parameter overrides. ``core_clk`` runs at the period
given by ``+period_ns`` and ``ingress_clk`` at 1.25 ns. Both reset pins start high and
fall 1 ns into the run, so that the synchronizers see an asserting edge from any start
state, and no output is judged before then.

The SRAMs are simulated with the models in ``sim/macros/``. A read of the word of a
``fakeregfile_128x64`` that is written at the same edge returns all X, and a write to a
``fakeram_256x128`` sets its read data to all X, since neither macro defines its read
data in that case. Verilator, which runs the bench, is two-state and turns an X into
random bits, so such a read shows as a wrong sum.

A source on each port follows the valid/ready rules, holding each beat until it is
taken. The ingress source sends configuration and activation beats, and hands a layer
to the four weight sources and to the result check once the last beat of its vector is
taken. Each weight source streams its layers in that order and may present the next
layer's first beat right after the previous layer's last. Every result beat is
compared with the model, including ``result_last``.

The checks made in every run are listed below.

=======================================  ====================================================
Check                                    Rule
=======================================  ====================================================
Result beats                             Equal to the model, in order, none missing or extra,
                                         and no bit unknown
``result_last``                          High on beat R - 1 of each layer only
Result hold                              A stalled result beat is held unchanged
Ready in reset                           ``weightN_ready`` and ``result_valid`` low while the
                                         core domain is in reset, ``ingress_ready`` low while
                                         the ingress domain is. A domain counts as in reset
                                         from the fall of its pin, even between edges, to the
                                         second rising edge after the pin rises
Weight ready                             High only while a layer is loaded
``status_busy``                          High while weights are taken or a result is
                                         offered, low in the cycle after the last result
                                         beat when no further layer has been sent
``status_error``                         Low until a beat is dropped, high within 8 core
                                         cycles of it, and held until a core reset
Watchdog                                 Fails a run after 20,000 core cycles without a
                                         transfer, or at 200 us
=======================================  ====================================================

Reset pins and flushes move only at least 0.15 ns away from every rising edge of
either clock, so that no transfer is in doubt.

The bench sees only the ports, because the sign-off command fails a bench that
reaches inside the design. It therefore cannot see the cycles in which a partition
is still in reset after the core domain has been released. A weight beat taken in
such a cycle is lost inside the design, and shows as a layer that does not finish or
as a wrong result.

3. Runs
=======

The runs are listed below with the design-review finding that each covers. All
fourteen together simulate in about 4 s on the RTL.

=========================  =================================================  ========================
Run                        Stimulus and check                                 Design-review finding
=========================  =================================================  ========================
``+test=workload``         One 3-bit layer of 4,096 x 4,096 with sources      Block hand-off caps
                           that never stall and a result port always ready.   throughput
                           Prints ``FIGURE weights_per_cycle``, the weights
                           taken on all four ports over the core cycles from
                           the first to the last weight beat taken. Gives
                           the activity for power.
``+test=rate``             3-bit layers of K = 16,384 at M = 8, 16, 32 and    Block hand-off caps
                           64, each alone. M = 32 and 64 must reach           throughput
                           ``512 S / (S + R)`` for S steps per partition,
                           since partitions may drift by one block of R
                           steps.
``+test=back_to_back``     Five layers of 3 and 2 bits sent at once, so that  Back-to-back layers
                           each configuration waits behind the running        corrupt the buffer
                           layer.
``+test=bits2``            2-bit layers of 1, 2, 28 and 35 steps per          2-bit layer does not end
                           partition, interleaved with 3-bit layers.          on a beat boundary
``+test=forwarding``       M = 8, 16, 24, 32 and 40 at 3 and 2 bits, then     Forwarding misses rows
                           at 3 bits with weight stalls.                      within the write latency
``+test=rotation``         Seeds found by search whose first block drives a   Rotation scale overflows
                           sum to +8,185 (clipping) and -8,188, seed zero,    the 10-bit output
                           all -128, all 127 and small values with many
                           rounding ties.
``+test=ingress_reset``    Ingress reset mid-vector (layer dropped and sent   Ingress reset moves the
                           again), mid-layer with the next layer waiting in   write pointer under a
                           the crossing (running layer completes, waiting     running reader
                           one is dropped), and a pulse shorter than a
                           cycle. A beat is offered in the first cycle after
                           each release, and ``ingress_ready`` must return
                           within 16 ingress cycles of it.
``+test=core_reset``       Core reset of 30 cycles while weights stream,      Core reset reaches the
                           three of 2 cycles in 2-bit layers, each one        ingress side late
                           cycle later in the weight stream, 0.3 ns while
                           results wait on a stalled port, 3
                           cycles mid-vector together with the ingress
                           reset, and 0.2 ns while idle. No ready or
                           ``result_valid`` high while a reset pin is low,
                           busy and error low after release, and a
                           configuration and weight beats offered in the
                           first cycle after release.
``+test=stalls +seed=1``   Eight random layers with independent stalls on     Back-to-back layers,
                           the four weight ports, ingress gaps, result        forwarding
                           backpressure and one 400-cycle result stall.
``+test=errors``           Ten bad configurations (M or K zero, not a         (none)
                           multiple, too large, b of 1 or 4, reserved bits),
                           a configuration inside a vector, stray activation
                           beats, and a bad configuration during a running
                           layer. Each good layer after them is checked.
``+test=random +seed=2``   The shape corners 4,096 x 64 and 8 x 16,384, then  (none)
``+test=random +seed=3``   random shapes and bit widths with light stalls.
``+test=word_collision``   3-bit layers of M = 16, 24, 40, 64 and 2,112 over  Partial-sum read during
                           2 to 8 blocks. Each weight stream pauses exactly   a write of its word
                           two cycles between the beats of local rows 0 and
                           1, and 1 to 4 cycles before every other odd row
                           and, at M = 16, before row 0, so that the read of
                           one row of a partial-sum word meets the write of
                           the other at every distance. Then M = 32 at full
                           rate, at 3 and 2 bits. Prints how many row 1
                           beats were taken exactly two idle cycles after
                           row 0.
``+test=short_reset``      Core reset pulses of 0.3 ns, 1.5, 3 and 20 core    Short core reset during
                           cycles, each during the vector load, at the first  a layer
                           weight beats, mid-stream, at the last weight
                           beats, in the drain and while results return,
                           then six more of 0.3 ns mid-stream at other clock
                           phases. A 0.3 ns pulse lies between two core
                           edges. After each pulse the same layer is sent
                           again from its configuration, and its weight
                           streams from their first beat, offered as the pin
                           rises. A port counts a beat only once it has seen
                           its ready low at an edge after the pin fell, and
                           offers again a beat taken before then, since that
                           beat was taken before the reset took effect.
                           Every result must match, each port must have
                           taken exactly the layer's beats, and the layer
                           must finish within 2 (S + K / 16) + 400 core
                           cycles of the release for S steps per partition.
=========================  =================================================  ========================

4. Results
==========

The runs were made with ``signoff run signoff/yellowfin_gemv.toml --only design,bench``.
With the earlier SRAM models, in which a read of a word written at the same edge
returned the old word, the first twelve runs passed on the RTL. The rates measured
are listed below.

==========================  ======================  ==============
Figure                      Weights per core cycle  Bound
==========================  ======================  ==============
``weights_per_cycle``       511.95                  508 (goal)
``weights_per_cycle_m8``    170.89                  none
``weights_per_cycle_m16``   340.45                  none
``weights_per_cycle_m32``   510.50                  510.0
``weights_per_cycle_m64``   511.25                  510.0
==========================  ======================  ==============

With ``--only lock,design,bench,coverage,mutants`` the twelve runs also reach 99.6% of
the RTL's lines and 99.5% of its branches. They catch 29 of 30 drawn mutants and 18 of
20 in control logic, and the survivors are those of section 5. With ``--seed 2`` they
catch 28 of 30 and 16 of 20, and six survivors of that draw are not yet analysed.
Gate-level runs were not made. The ingress-side clearing time is checked from the outside only, as the time until ``ingress_ready``
returns. The behaviour of ``status_busy`` after an ingress reset drops a vector whose
configuration the core had already read is not specified, so that check is off during
that case.

The fourteen runs with the present bench and SRAM models were made with the same
command on the RTL of commit ``a0189db``, which predates the fixes for a read that
meets a write of its word and for a short core reset. The results are listed below.

=========================  ===========  ================================================
Run                        Result       First failure
=========================  ===========  ================================================
``+test=workload``         pass
``+test=rate``             fail         M = 32, result beat 0 wrong
``+test=back_to_back``     pass
``+test=bits2``            pass
``+test=forwarding``       fail         M = 32, result beat 0 wrong
``+test=rotation``         pass
``+test=ingress_reset``    fail         M = 32 at 2 bits, result beat 0 wrong
``+test=core_reset``       fail         M = 32, result beat 0 wrong
``+test=stalls +seed=1``   fail         M = 112 at 2 bits, result beat 1 wrong
``+test=errors``           fail         M = 32, result beat 0 wrong
``+test=random +seed=2``   fail         M = 944, result beat 15 wrong
``+test=random +seed=3``   fail         M = 152, result beat 3 wrong
``+test=word_collision``   fail         Every layer has wrong sums, 145 errors in all
``+test=short_reset``      fail         10 of 30 pulses, all of 0.3 ns or 1.5 cycles at
                                        the first weights or mid-stream. Every beat
                                        was taken and the layer did not finish.
=========================  ===========  ================================================

The wrong sums come from partial-sum reads that meet the write of the other row of
their word, which the old models hid. In ``+test=short_reset`` a pulse that ends
between two edges releases the top's ready gating two cycles before the partitions
leave reset, and the ports take the restarted layer's first beats in those cycles
(``weightN_ready`` is high with no layer loaded). A separate run of the same test
with a probe bound into the design, which is not part of the bench, showed those
beats taken while the partitions' ``core_rst_n`` was low. With the top's ready also
gated by each partition's reset, in a copy of the RTL, all 30 pulses passed.

5. Known survivors
==================

Three mutants of the mutant check survive every run, and no legal stimulus at the ports
can show them under the interface specification as it stands. They are listed below
with the reason.

==================================================  ========================================
Mutant                                              Why no port shows it
==================================================  ========================================
The ingress ``reset_synchronizer`` with its first   The ingress domain is then released on
stage clocked on the falling edge                   the first rising edge after its pin
                                                    rises, when the pin rises in the first
                                                    half of an ingress cycle. The only
                                                    effect at the ports is that
                                                    ``ingress_ready`` returns from the
                                                    clearing one cycle earlier. The
                                                    specification bounds the clearing time
                                                    from above only, so an earlier return is
                                                    legal.
The ``step_sequencer`` term that marks a 2-bit      At 2 bits the term marks the input
beat as used up, stuck off                          register's beat as used up. Ready is
                                                    formed one edge ahead and is high at
                                                    every such step except a layer's last,
                                                    which the last-step term covers, so the
                                                    register is reloaded either way.
The ``step_sequencer`` upper-half flag without      Every layer start clears the flag, and
its reset                                           no step is issued between a reset and
                                                    the next start, so a value left by a
                                                    core reset is never used.
==================================================  ========================================

The clearing after an ingress reset alone was measured on the RTL over 125 release
phases with the core domain running. ``ingress_ready`` rose after the ninth rising edge
of ``ingress_clk`` after the pin rose, or after the tenth in a narrow band of core
clock phases. With the first synchronizer stage on the falling edge it rose after the
eighth whenever the pin rose in the first half of the cycle. A lower bound on the
clearing time in the specification would make this mutant testable.

The second mutant was run with ``+test=stalls`` and ``+test=random`` at seeds 1 to 40,
which put 2-bit layers under random stalls on all four weight ports, and every run
passed. The third is exercised by the 2-bit case of ``+test=core_reset``, which resets
the engine while the gearbox holds part of a beat.
