..
   ----------------------------------------------------------------------------
   signoff-clean-checkout.rst
   make signoff from a clean clone
   ----------------------------------------------------------------------------

======================================
make signoff from a clean checkout
======================================

1. Run
======

A clean clone of main at c74af8c in a folder of its own, with ``build`` a
link to an empty folder under /var/cache, and::

  make signoff            (22:35, 2026-12-25)

``make signoff`` runs, each step whatever the earlier ones gave: the
partition's ``handoff`` target (6 threads), the command on the partition,
``flow/yellowfin_gemv/close_route.sh`` for the top (the chain that c74af8c
added; the thread counts of top run records 22 and 23), the command on the
top, and the project's checks, the model test and the scan shift
simulation. Beside it, top run 24 ran in the working folder (top run record
24); both shared the machine's 15 cores.

2. Partition
============

The partition's flow ran from synthesis to its views and GDS (22:35 to
01:49). Its logs of placement, global and detailed route match those of the
recorded build (partition runs 12 and 13) line for line, timings aside, and
its synthesized and stitched netlists, final DEF, LEF and slow Liberty view
are byte for byte the recorded ones (``cmp``). The clock-layer report
stopped the ``handoff`` target as it is meant to, at the recorded share::

  FAIL clock_layers: trunk share below 95%

so the run leaves the mark ``partition-flow``, and the routed picture of
the ``handoff`` target was not drawn. The command on the partition
(``--out build/signoff/gemv_partition-full``, 01:49 to 01:59)::

  SIGNOFF PASS gemv_partition: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
  figures: ... setup_slack_ns=0.007607 hold_slack_ns=0.005277 ... power_mw=54.753

the recorded partition figures (setup +7.6 ps, hold +5.3 ps).

3. Top
======

``close_route.sh`` built the top from synthesis (from 01:59). The
synthesized netlist is byte for byte the recorded one (top run 22's), and
the bump plan matches; the placement does not. From the same ``taps.odb``
(the placement stage's key file lists the same hashes of its database and
scripts), the global placement's first conjugate-gradient residuals already
differ (0.00519658 against 0.00591330 at ``[InitialPlace] Iter: 1``), and
the placement report reads::

  clean clone:  Worst setup slack -93.4 ps, TNS -185.8 ps, hold 12.2 ps, 68,166 standard cells
  top run 22:   Worst setup slack -21.1 ps, TNS  -40.4 ps, hold 12.4 ps, 68,085 standard cells

Both placements ran on 8 threads. The scan chains, stitched by location,
differ with it, and so does everything after. The global route read
-33.0 ps of setup and +0.45 ps of hold on its estimate (run 23: -16.1 and
-4.9 ps). The detailed route ended its five iterations at 21,567, 2,964,
1,678, 61 and 29 violations (run 23: 21,960, 2,997, 1,845, 48, 19), and its
extraction read -21.3 ps of setup and -111.8 ps of hold at the ECO's start
(run 23: -21.1 and -108.6 ps). The ECO (c74af8c's, without the hold of the
nets across the macros) found 1,303 slew violations and put in 1,257
buffers; its setup repair went from -41.4 ps to -1.6 ps on its own estimate
with 79 pin swaps and 4 clones, and its hold repair put in 1,662 buffers to
+10.0 ps. Its route stopped on a pin that run 23 never met::

  [ERROR DRT-1231] Pin u_crossing/g_word\[1\].word\[161\]$_DFF_P_/SI does not have access point

and ``close_route.sh`` started the first restart (03:39), which was
running when this record was written.

4. State
========

The run does not fit in one working session: on this machine the partition
took 3 h 14 min beside top run 24, and the top's ECO with its restarts, the
route clean-up, the command and the checks take about 4 h more. It was left
running at the end of the session, and its build folder, outside the
repository, holds every stage that ended: ``make signoff`` in the same clone
goes on from the stage that was running, since each stage is redone only
when the content of its inputs changes (the partition's command and the
``handoff`` target's clock-layer report run again, as ``make signoff`` runs
them every time). The top's result is not recorded here; it will describe
its own placement, not run 22's.

Found by this run:

* The partition's flow repeats exactly from a clean checkout.
* The top's global placement does not repeat on the same inputs and thread
  count, so a rebuild of the top does not give run 22 to 24's databases
  again (section 5 finds the cause).
* The ECO route's pins without access point depend on the placement: this
  placement's ECO stopped on another pin than runs 23 and 24.

5. Repeatability of the top's global placement
==============================================

The placement stage's script, cut after its global placement and writing
every instance's location to a file (analysis script, not on main), was run
twice at a time on the working folder's ``taps.odb`` (run 22's):

=====================================================  ==========================================
Runs                                                   Result
=====================================================  ==========================================
1 thread, twice                                        differ from line 7,313 of 75,453;
                                                       timing-driven delta area 1,829.74 against
                                                       1,955.01 um2
1 thread, ``OMP_NUM_THREADS=1``, twice                 first conjugate-gradient residuals differ
                                                       (0.00614527, 0.00470321); stopped there
1 thread, ``setarch -R`` (no address randomization)    identical, all 75,453 locations
4 threads, ``setarch -R``                              identical, all 75,443 locations
=====================================================  ==========================================

The placement depends on the addresses that the process's memory gets,
which the kernel randomizes at each start; the thread count is not the
cause. The top's OpenROAD stages therefore run under ``setarch -R``
(``TOP_OPENROAD`` in ``flow/yellowfin_gemv/rules.mk``). No top flow has run
with it yet, so no record's database comes from it; the next rebuild of
the top will, and a second rebuild should then give the same database.
The partition's flow repeated with randomization on (section 2) and is
left as it is.
