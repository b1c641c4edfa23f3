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
-4.9 ps). The detailed route was running when this record was written
(02:51: 21,567 and 2,964 violations after its first two iterations, against
run 23's 21,960 and 2,997).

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
  again; whether one thread would make it repeat has not been tried.
