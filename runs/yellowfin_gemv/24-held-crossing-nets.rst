..
   ----------------------------------------------------------------------------
   24-held-crossing-nets.rst
   Nets across the macros held from the ECO's repair; the route chained
   ----------------------------------------------------------------------------

=======================================================
24 Nets across the macros held from the ECO's repair
=======================================================

1. Diagnosis on run 23's final database
=======================================

Run 23's worst setup path (sign-off, func, SS, -104.2 ps) runs from
``weight3_data[180]`` through ``input1545``, ``wire52264``, ``wire65381``,
``wire65380`` and ``wire52263`` to ``u_partition3/weight_data[180]``. The
stage of ``wire65380`` takes 160 ps, of which about 135 ps is the wire of
the net before it. ``report_wire_length -detailed_route -verbose`` on the
final database (run 23's route clean-up) and on the detailed route's
database before the ECO::

  before the ECO: net52263 (wire52264 to wire52263)   71.9 um, 71.9 um of M7
  after the ECO:  net65380 (wire65381 to wire65380)   157.7 um: M2 85.7, M3 72.0

The ECO's ``repair_design`` put ``wire65381`` beside ``wire52264`` at the
south edge and ``wire65380`` beside ``wire52263`` north of the south-east
partition, and its route took the new middle net along the partition's east
edge on M3 (x 410.55 um, 0.66 um inside the outline, which the abstract
leaves open on M3) and back on M2, instead of over the partition on M7. The
repair estimated the new nets with wire-load models (EST-0027, "no
estimated parasitics"), since the extracted parasitics cover only the nets
of the routed database.

Two analysis runs (not on main) repeated run 23's ECO up to its global
routes, with and without ``-resistance_aware -critical_nets_percentage 10``
on the incremental route's end: the guides of all 5,954 nets routed again
were the same, 162 of them with more than 60 um of M2 and M3. The
incremental route leaves 2,852 nets without guide, so the ECO's full global
route, which already has those options as at the route stage, gives the
guides, and it takes these nets round the partition.

The same shape is on the second group of run 23's setup misses (rotation,
-63.8 ps at ``u_rotation/u_stride8/out_data[373]``): the net from
``u_rotation/u_stride2/place45291`` (x 125.7 um) to an inverter at x
180.8 um crosses the west SRAM pair. Before the ECO it was 113.6 um, mostly
M5 (35.7) and M6 (42.1); the ECO put ``wire65183`` (BUFx4f) at its start,
and its route gave the new net 138 um with 50.9 um of M3: 26.8 fF and 117 ps
of slew at the inverter, which then takes 116 ps.

Over all nets of the final database, 491 have more than 60 um of M2 and M3
(a parse of the final DEF, analysis script not on main).

A net with pins on both sides of a partition or an SRAM (its pins' bounding
box spans the macro's height or width and overlaps it in the other
direction) crosses it where no buffer can stand. On run 23's routed
database there are 861 such nets across the partitions (683 of them kept
their pins through run 23's ECO, 178 did not), and 2,101 across the
partitions and the SRAMs together.
