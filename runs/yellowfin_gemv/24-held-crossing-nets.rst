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
-65.2 ps at worst; the path read here ends at
``u_rotation/u_stride8/out_data[373]``, -63.8 ps): the net from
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

2. Changes
==========

* ECO stage (c0f1dd9, 25f1ec7, 517fea2, 3eb8041): the nets across a
  partition or an SRAM are held (dont_touch) through the repair and released
  after it; a cell on such a net that the repair resized is set back to its
  cell, so that the net keeps its wires; the setup repair runs without pin
  swaps, gate clones and buffer removal.
* ``make signoff`` (c74af8c, 3eb8041, d2e1064): the top's stages from
  synthesis to the views are chained by ``flow/yellowfin_gemv/close_route.sh``
  with the records' thread counts: the ECO, its route's restarts while they
  stop on a pin without access point, the route clean-up of a restart that
  ends with violations, and the views from the last database that ended
  clean. An ECO whose own route ends its iterations with violations, without
  a stop, ends the chain with a message: the clean-up's rule reads the
  restart's database only. Re-run after a failure, the chain runs the ECO
  again from its start, since the ECO's database is then missing.
* ECO route restart (cbc840f): the pins on which run 23's restarts stopped
  are read from ``eco_route_known_pins.txt``.

Placement, clock tree, global and detailed route are run 23's (their stage
keys did not change).

3. Attempts at the ECO
======================

``flow/yellowfin_gemv/close_route.sh`` (12 threads for the ECO, beside the
partition flow of the clean-checkout run on 6 threads), from 22:52. A
first start at c0f1dd9, which held the nets across the partitions alone
(861 nets), was stopped after a few minutes to take in the SRAMs (25f1ec7).

* First attempt, nets and their cells held (25f1ec7): 2,101 nets and 4,147
  cells held; ``repair_design`` stopped on
  ``[ERROR RSZ-3006] Failed to insert buffer before loads for net net49185``
  after ``[WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'wire49185/A'
  is dont_touch``. Cells are therefore not held (517fea2).
* Second attempt, nets held: ``repair_design`` ran (910 slew violations,
  851 buffers, against 1,348 and 1,316 in run 23), and the setup repair
  stopped on ``[ERROR ODB-0372] Attempt to disconnect iterm
  u_rotation/u_stride8/_9061_/C of dont_touch net u_rotation/u_stride8/_4286_``.
  The setup repair therefore runs without pin swaps, gate clones and buffer
  removal (3eb8041).
* Third attempt (3eb8041, from 23:39): section 4.

4. ECO, restarts and route clean-up
===================================

The ECO's repair (``build/yellowfin_gemv/logs/eco.log``)::

  Nets held from repair: 1280, worst load slew 255.9 ps
  Nets across a macro held from repair: 2101, with 4147 cells   (the cells counted, not held)
  repair_design    [INFO RSZ-0034] Found 910 slew violations.
                   [INFO RSZ-0038] Inserted 851 buffers in 819 nets.   (run 23: 1,348 and 1,316)
  setup repair     0*   -45.864 ps   95 endpoints   u_partition1/weight_data[92]
                   final  -7.440 ps  39 endpoints   u_merger/result_data[208]  (RSZ-0062)
                   91 cells resized, 2 buffers     (run 23: 138 endpoints, ended at +1.321 ps)
  hold repair      1,356 endpoints from -108.586 ps, 1,022 buffers, ended at +10.002 ps
  Cells on nets across a macro set back to their cell after the repair: 40
  worst slack max -8.28, worst slack min 10.00
  Cells new, resized or moved: 2539;  Nets routed again: 4889  (run 23: 3,132 and 5,954)

The setup repair now ends 7.4 ps short on its own estimate, where run 23's
reached +1.3 ps with the pin swaps and clones; both estimates take the new
nets from wire-load models.

The ECO's route stopped in its first iteration on
``[ERROR DRT-1231] Pin u_broadcast/block0\[356\]$_DFF_P_/D does not have
access point``, the pin of run 23's ECO. ``close_route.sh`` started the
restart, which read 15,010 and 1,067 violations and stopped in its third
iteration on ``u_buffer/read_data\[257\]$_DFFE_PP_/SI``, the pin of run 23's
first restart. The chain was stopped in the first iteration of its second
restart (15,048 violations), the four pins of run 23's
restarts went into ``eco_route_known_pins.txt`` (cbc840f), and the rest ran
by hand as ``close_route.sh`` runs it: ``make top-eco-route TOP_CORES=12
TOP_ECO_ROUTE_ITERATIONS=5`` (00:44 to 01:24) cleared the wires of the five
cells' nets and ran all its iterations without a stop::

  [INFO DRT-0199]   Number of violations = 15078.
  [INFO DRT-0199]   Number of violations = 1062.
  [INFO DRT-0199]   Number of violations = 697.
  [INFO DRT-0199]   Number of violations = 49.
  [INFO DRT-0199]   Number of violations = 19.
  [INFO DRT-0199]   Number of violations = 19.

(run 23's four restarts: the last 19,392, 1,580, 935, 95, 58, 58.)
``make top-route-clean TOP_CORES=12`` (01:24 to 02:03) routed the 19
away::

  565, 135, 82, 29, 29, 0
  Detailed route violations: 0, nets without wire: 0

``make top-views top-clock-layers TOP_FINAL_SOURCE=clean_routed
TOP_CORES=8`` wrote the final database, extraction, GDS and views; the
clock-layer report stops make by design: 92.3% of the trunk wire on M6 and
M7 (run 23: 92.6%).

On the final DEF, the weight nets across the south row keep the route
stage's M7 wires (``net52263``, from ``wire52264`` to ``wire52263``: 71.9 um
of M7), and so does the rotation's net from
``u_rotation/u_stride2/place45291`` (M5 35.7 um, M6 42.0 um). Nets with more
than 60 um of M2 and M3 over the whole top: 508 (run 23: 491).

5. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 8 --out build/signoff/top24``
(02:05 to 02:49) on the route clean-up's database, every group
(``24-signoff.txt``)::

  SIGNOFF FAIL yellowfin_gemv (not signed off): 28 passed; failed: record; open: slack, electrical; not applicable: frozen, antenna, faults
  OPEN  slack        fail setup/func/SS: -0.029773 ns (at least 0), result_ready to u_merger/result_data[208]$_DFFE_PP_/D; 61 of 28027 endpoints miss, by 0.6588 ns in all
  OPEN  electrical   fail slew/func/SS: 866 pins over; worst wire49994/A 0.2674 ns (at most 0.09), u_partition2/block_data[104] 0.2564 ns (at most 0.09)
  FAIL  record       fail setup_slack_ns: -0.029773, recorded as -0.10416 (within 0.0189)

The record group compares the figures with ``runs/signoff.csv``, which held
run 23's; the file now holds this run's. Routing, LVS, DRC (247 of 1,232
windows), IR drop (1.60% on VDD at ``wire52398``, 410.0 um by 4.05 um, and
0.66% on VSS; run 23: 1.45%), hold (+13.7 ps), power (266.95 mW) and all
the other groups pass, as in run 23.

Setup, by group of endpoints (``timing/func/SS/sta.tsv``):

=========================================================  =========  ========  ==========
Start to end                                               Endpoints  Worst     Total
=========================================================  =========  ========  ==========
``result_ready`` to ``u_merger/result_data``                43         -29.8 ps  -609.5 ps
``weight3_data`` to ``u_partition3/weight_data``            7          -8.8 ps   -33.1 ps
``weight1_data`` to ``u_partition1/weight_data``            4          -3.8 ps   -10.2 ps
``u_rotation`` stride 2 to ``u_rotation/u_stride8``         7          -2.5 ps   -6.0 ps
=========================================================  =========  ========  ==========

(run 23: -104.2 ps at ``weight3_data[180]``, 187 endpoints, TNS -3.3 ns:
51 weight, 41 rotation at -65.2 ps, 94 result at -33.2 ps, one partition
reset at -43.2 ps and 6 returns at -4.7 ps.)

The worst setup path and the worst hold path (+13.7 ps, shift at FF, a
scan link between two bits of the third broadcast copy) are cut into
``24-paths.txt``. The worst setup path now starts at the ``result_ready`` port (input budget 0.38 ns
of the period) and passes a NOR, an OR and ten buffers of the tree that
spreads the ready to the load enables of the 256-bit result register, before its
input multiplexer (``NAND2x1``, ``OA211x2``): 416 ps from the port to the
register's D pin. The budget is the specification's; the fix is in the
merger's RTL (a registered ready with a skid buffer on the result port), not
in the layout.

Slew at SS, 866 pins over 90 ps (run 23: 937): 460 are the south copies'
partition pins on their held nets (worst ``u_partition2/block_data[104]``,
256.4 ps), 215 inputs of repair buffers, 187 other cell pins and 4 north
partition pins. The worst, ``wire49994/A`` (267.4 ps), is the load of
``net49994``, an 82 um net across the north-east partition that this run's
ECO held (so did ``wire49992/A``, 211.5 ps): holding a net keeps its slew
miss.

6. Flat checks
==============

``make check-clock_tree_flat`` and ``make check-flat_timing`` on the final
database and its extraction, beside the sign-off::

  FLAT insertion=609.2 skew=113.1 transition=135.1
  FLAT mode=func corner=slow setup=-48.0 setup_tns=-2245.2 hold=7.4 hold_tns=0.0
  FLAT mode=func corner=fast setup=187.0 setup_tns=0.0 hold=5.3 hold_tns=0.0
  FLAT mode=shift corner=slow setup=596.6 setup_tns=0.0 hold=7.4 hold_tns=0.0
  FLAT mode=shift corner=fast setup=750.6 setup_tns=0.0 hold=10.6 hold_tns=0.0

(run 23: setup -129.4 ps, TNS -5.6 ns; insertion 608.9, skew 110.2,
transition 135.2 ps.) The flat worst path runs from ``weight1_data[61]``
through four top buffers (one of them the ECO's ``wire65026``) to the
north-west partition, where four hold buffers of the partition's own repair
(``u_partition1/hold21005``, ``hold16945``, ``hold21006``, ``hold16946``,
about 135 ps) stand before ``u_unpacker.beat[61]``: the partition's hold
repair on its weight inputs costs setup that its own input budget does not
show.

7. Conclusions
==============

* Holding the nets across the macros kept their route-stage wires (the
  weight nets' 72 um of M7, the rotation net's M5 and M6) and moved the top's
  sign-off setup from -104.2 ps to -29.8 ps (TNS -3.3 to -0.66 ns, 187 to 61
  endpoints) and flat from -129.4 to -48.0 ps; hold stays at +13.7 ps.
* The committed list of known pins let one restart route the ECO's database
  to 19 violations without a stop, where run 23 needed four restarts; the
  route clean-up took them to none.
* The worst setup group is now the result ready's fan-out, an RTL matter;
  the weight and rotation groups are under 9 ps.
* The cells of a held net cannot be held (RSZ-3006), and the setup repair
  cannot use pin swaps or clones while nets are held (ODB-0372): both are
  limits of this resizer with dont_touch nets.
* The clock targets (insertion 609.2 ps, skew 113.1 ps, transition
  135.1 ps, trunk layers 92.3%) and the slew target are unchanged by this
  run; no work on them was done in it.
