..
   ----------------------------------------------------------------------------
   timing.rst
   Clocks, port budgets, exceptions and grade
   ----------------------------------------------------------------------------

==========================================
Yellowfin-GEMV timing constraints
==========================================

1. Clocks
=========

Yellowfin-GEMV has two clocks, which are asynchronous to each other. ``core_clk``
runs the rotation, buffer, sequencer, merger and the four partitions.
``ingress_clk`` runs the ingress unit and the write side of the crossing FIFO. Both
are timed at the slow corner (SS, 0.63 V, 100 C) for setup and at the slow and fast
corners for hold. The clocks are defined in the following table.

===============  ==============  ===========  ===========  ===============
Clock            Mode ``func``   Mode         Setup        Hold
                                 ``shift``    uncertainty  uncertainty
===============  ==============  ===========  ===========  ===============
``core_clk``     0.9434 ns       10 ns        28 ps        8 ps
``ingress_clk``  1.25 ns         10 ns        28 ps        8 ps
===============  ==============  ===========  ===========  ===============

The SDC files are written in ps and fF, which are the units of the kit's Liberty.
The sign-off configurations and this document give times in ns.

2. Modes
========

Each level has one SDC file for each mode. The files are listed in the following
table.

=================  ===================================  ====================================
Level              Mode ``func``                        Mode ``shift``
=================  ===================================  ====================================
yellowfin_gemv     ``yellowfin_gemv.func.sdc``          ``yellowfin_gemv.shift.sdc``
gemv_partition     ``gemv_partition.func.sdc``          ``gemv_partition.shift.sdc``
=================  ===================================  ====================================

In ``func``, ``scan_enable`` is held at 0 by case analysis, and the scan pins are
bounded as asynchronous pins (section 6). In ``shift``, ``scan_enable`` is held at
1, both clocks run at 10 ns, the scan pins take their own budgets, and every
functional port keeps its ``func`` budget against the slower clock.

3. Grade
========

3.1 Derates and limits
----------------------

The product's grade tightens the kit. The derates in the following table are
applied to every cell and net at each corner, early and late.

================================  ===========  ==============  ===========
Item                              Slow (SS)    Typical (TT)    Fast (FF)
================================  ===========  ==============  ===========
Cell delay                        11%          5%              5%
Net delay                         5%           5%              5%
SRAM cell delay                   16%          10%             10%
================================  ===========  ==============  ===========

At the slow corner the 11% is 5% on-chip variation plus 6% for 15-year aging.
Hold at the fast corner is checked without aging. The SRAM views
(``fakeram_256x128``, ``fakeregfile_128x64``) have a typical corner only, so they
take 10% at every corner, and the slow corner adds the same 6% aging as every other
cell. Their timing is an estimate at every corner.

The maximum transition is 90 ps on data and 50 ps on clock paths. The kit allows
320 ps on its cell pins, 4,000 ps by default in its SIMPLE libraries and 227 ps on
the SRAMs, so the grade is tighter everywhere. A pin whose own limit is lower keeps
it. The limits are held at every corner, and the slow corner binds.

3.2 Set-up script
-----------------

``constraints/grade_setup.tcl`` reads the kit's Liberty files at build time and
writes ``build/grade/asap7_grade.tcl``, which every SDC sources after its clocks::

    tclsh constraints/grade_setup.tcl build/grade/asap7_grade.tcl [LIBERTY ...]

Without Liberty arguments it reads the LVT, RVT and SLVT libraries at SS, TT and
FF and both SRAM views. The generated file picks its derates from the session's
corner. Sign-off sets ``SIGNOFF_ROLE``. A flow session must set ``GRADE_CORNER``
to ``slow``, ``typical`` or ``fast``, as a Tcl or environment variable, or to a
list of them when one session holds several corners, which then take the largest
derate. The file stops with an error when no corner is set or the session's time
unit is not ps.

4. Top-level port budgets
=========================

4.1 Budgets
-----------

Every budget counts from the mean clock arrival at the registers of its clock
(``at_mean_arrival``). The budgets of the top level are listed in the following
table. The minimum delay is 0 for every port.

=========================================  =====  ===============  ===============  ========
Ports                                      Dir    Clock            Delay            Mode
=========================================  =====  ===============  ===============  ========
``weight0_`` to ``weight3_``               both   ``core_clk``     0.47 ns          both
``ingress_``                               both   ``ingress_clk``  0.56 ns          both
``result_``                                both   ``core_clk``     0.38 ns          both
``status_busy``, ``status_error``          out    ``core_clk``     0.38 ns          both
``scan_in[30:0]``, ``scan_out[30:0]``      both   ``core_clk``     4.0 ns           shift
``scan_in[31]``, ``scan_out[31]``          both   ``ingress_clk``  4.0 ns           shift
=========================================  =====  ===============  ===============  ========

Every input is driven by ``BUFx4_ASAP7_75t_R``, clocks included, and every output
drives 10 fF, which stands for about 50 um of wire and a repeater's input.

4.2 Status outputs
------------------

``status_busy`` and ``status_error`` leave registers of the core domain and are
read by the same neighbour as the result port. They take the result port's 0.38 ns,
which leaves 0.9434 - 0.028 - 0.38 = 0.535 ns inside the block. That covers the
clock-to-output delay of about 0.06 ns and a repeated route across the whole top
band (about 370 um, 0.25 ns at SS), so the budget holds on any edge of the band.

4.3 Scan ports
--------------

The tester drives and samples the chains at 100 MHz. The ports take 4.0 ns of the
10 ns period outside the block, which leaves 6 ns for the longest route from a scan
pin to the head of a chain in a partition, about a die width and height.

5. Partition port budgets
=========================

5.1 Derivation
--------------

Every partition input is registered on entry and every output leaves a register,
so a core cycle is shared between the top's route and the partition's own path
from its pin to the register. A cycle gives 0.9434 - 0.028 = 0.915 ns before the
capturing register's setup time.

The top's share is estimated from the floorplan. The weight pins lie on the die's
south edge, straight below the partition's weight pins. Streams to the south row
pass only the edge buffers, and streams to the north row run about 75 um on M7 over
the south row. Block, layer and drain nets come from the top band on the north
side, up to about 200 um away, and each partition's copy of the broadcast register
stands over its pins. From the platform's wire model (M7 at 12.5 ohm and 0.147 fF per um) and
the LVT cells at SS with the 11% derate, a register's clock-to-output delay is about
0.06 ns and each repeated 100 um stage is 0.03 to 0.045 ns.

The partition's budgets count from its own registers' mean arrival, and the top's
from the top's. The skew limit of 100 ps across the hierarchy bounds the offset
between the two means, so the whole 0.1 ns is added to the top's share. The shares
are listed in the following table.

============================  ======================================  =========  ==========
Interface                     Top's share (ns)                        Budget     Partition
                                                                                 keeps
============================  ======================================  =========  ==========
Weight inputs                 0.47 outside, 0.08 edge buffers and     0.65 ns    0.265 ns
                              M7, 0.1 offset
``weight_ready``              0.47 outside, 0.08 reset gate and M7,   0.65 ns    0.265 ns
                              0.1 offset
Band inputs                   0.06 clock-to-output, 0.15 for 200 um,  0.40 ns    0.515 ns
                              0.1 offset, 0.09 margin
Band outputs                  0.15 for 200 um, setup, 0.1 offset,     0.40 ns    0.515 ns
                              margin
============================  ======================================  =========  ==========

The band inputs are ``block_valid``, ``block_data``, ``layer_``, ``drain_valid``,
``drain_row`` and ``core_rst_n``. The band outputs are ``block_ready``,
``layer_done``, ``drain_sum_valid`` and ``drain_sum``.

The margin on the band's interfaces is left to the top, because the broadcast of
640 bits to four partitions is limited by wire, while the partition's side is one
buffer and a register near its north edge.

5.2 Budgets
-----------

The partition's budgets are listed in the following table. The minimum delay is 0
for every port, so hold at the partition's pins assumes a top path of no delay.

=============================  =====  ===========  ============
Ports                          Dir    Budget       Mode
=============================  =====  ===========  ============
Weight inputs                  in     0.65 ns      both
``weight_ready``               out    0.65 ns      both
Band inputs                    in     0.40 ns      both
Band outputs                   out    0.40 ns      both
``scan_in``, ``scan_out``      both   5.0 ns       shift
=============================  =====  ===========  ============

The scan budget is the top's 4.0 ns plus 1.0 ns for the top's route to the
partition's pins. Drivers and loads are those of the top level. The partition's
``core_rst_n`` is a synchronous input from the top's retiming registers.

6. Exceptions
=============

Every exception is listed in the following table, with the modes in which it is
set. The bounds are set with ``-ignore_clock_latency``, and each comes with a
``set_false_path -hold`` over the same paths.

=========================  ========  ====================================================
Exception                  Modes     Reason
=========================  ========  ====================================================
``scan_enable`` at 0       func      The chains never shift in functional operation.
``scan_enable`` at 1       shift     Every scan flip-flop takes its scan input and every
                                     clock gate is open.
Crossing, 0.9434 ns        both      Every path between ``ingress_clk`` and ``core_clk``
                                     ends in a two-stage synchronizer or is a FIFO word
                                     read two core cycles after its pointer is
                                     synchronized. One core period keeps the bits of a
                                     Gray pointer within one destination cycle of each
                                     other. Hold is not checked, because the clocks have
                                     no edge relation.
Reset pins, 0.9434 ns      both      ``core_rst_n`` and ``ingress_rst_n`` are asynchronous
                                     and reach only the reset synchronizers. One core
                                     period keeps both synchronizers within a cycle of
                                     each other, so the core domain releases first.
Scan pins, 0.9434 ns in,   func      ``scan_in`` and ``scan_out`` are not driven or
4.0 ns out                           sampled against a clock in functional operation.
                                     The bound keeps them buffered. At the top the
                                     outputs take the shift budget, because a partition
                                     chain ends 573 ps behind the partition's clock pin.
=========================  ========  ====================================================

The crossing and reset exceptions are set at the top level only. The partition has
one clock and no asynchronous input, so it carries the case analysis and the scan
bounds only. No clock groups are declared, and no path is cut for setup.

7. Checks
=========

The early sign-off run (``signoff run CONFIG --early``) holds each level's SDC to
these budgets and to the grade in every mode and corner, with ideal clocks. It does
not judge slack, clock latencies or reference pins, which need the routed
database. The partition's scan exceptions match a path only once the scan
flip-flops are in the netlist, so the early run on the synthesized netlist fails
them, and the run on the database after the scan swap passes. At the top level, paths into the
partitions are judged only once the partition's Liberty views exist.
