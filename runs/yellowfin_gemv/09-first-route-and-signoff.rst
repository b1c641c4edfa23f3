..
   ----------------------------------------------------------------------------
   09-first-route-and-signoff.rst
   Top detailed route of ten iterations, its final database and sign-off
   ----------------------------------------------------------------------------

==========================================
09 First routed top
==========================================

1. Run
======

``make top-route TOP_CORES=8`` at ddd2a0c, from the global route of run 08,
with the detailed route stopped after ten iterations. It repeated run 08's
counts exactly (23,503, 4,402, 4,229, 1,025, 689, 537, 500, 474, 426, 417) and
ended at 423 violations, so the stage kept ``routed_violations.odb`` and
stopped. The final database, GDS and parasitics were then made from it with
``make top-views TOP_CORES=8 TOP_FINAL_SOURCE=routed_violations``: the ECO did
not run, so the top carries the global route's timing misses into sign-off.
The GDS merge first failed on the partition's empty SRAM cell
(``fakeregfile_128x64``), which the top's list of empty cells now names.

2. Route violations
===================

=====================  =====
Type                   Count
=====================  =====
Short                  171
Lef58 (end of line)    173
Metal spacing          57
Recheck                19
Cut short              3
=====================  =====

Counted by 20 um bin of the report's boxes, 306 of the 423 lie at x 260 to
300 um, y 140 to 220 um, most of them on M6: the band west of the SRAM row,
where the global route's overflow lay (record 07) and where the SRAMs' data
(``rotated_block[*]``) and the broadcast nets cross on M6, the only horizontal
layer over the row. Typical entries::

    violation type: Short
        srcs: net:rotated_block\[512\] net:net51198
        bbox = (279.6050, 197.1840) - (279.8270, 197.2160) on Layer M6

The count stopped falling after the eighth iteration, so more iterations
would not clear it; the demand of that band has to come down, by the
floorplan of the band and the SRAM row, before the next route. That was not
tried in this run.

3. Picture
==========

``09-routed.png`` (``make top-routed-picture``): the partitions in their 2 x 2
array, the band with the SRAM row at its east end along the north edge.

4. Sign-off
===========

``signoff run signoff/yellowfin_gemv.toml -j 8 --record`` on that build
(excerpt in ``09-signoff.txt``), the top's first full run, 29 minutes:

* Pass: lock, rebuilt, size, design, coverage, bench, mutants, goals, and,
  with nothing failing under them, gatesim, equiv, rtl, structure, placement,
  macros, grid, antenna, power, corners, parasitics, sdc, constrained and
  exceptions. These 15 groups were reported as failures only because the
  pending list still held rows for them ("nothing fails under the pending
  row"); the rows were removed afterwards (27d84a6), and the run was not
  repeated, so its verdict stands as SIGNOFF FAIL.
* Open (listed): crossings (2,084 unlisted, 2,056 of them the crossing FIFO's
  storage words), routing (the route's 423 violations), ir (10.2% VDD, 24.3%
  VSS), drc (28 markers in six rules, at the same band and one M6 bend at
  193.1, 134.9 um), lvs (67 shorts, some to VDD and VSS), slack (setup
  -244.6 ps, hold -94.4 ps), clocks (148.5 ps at TT on 56 of 9,381 pins),
  electrical (4,861 pins over 90 ps), levels (the partition's run is OPEN).

Figures: 51,036 synthesized cells, 47,960 timed endpoints, 265.6 mW, wire
1,026,330 um, die 99,598 um2, throughput 511.95 weights per cycle on the
top's bench.

The flat checks on these views (``checks/flat_timing.sh``,
``checks/clock_tree_flat.sh``) fail: setup -278.7 ps and hold -62.9 ps at SS in
the functional mode, hold -100.1 ps in shift; insertion 726 ps, skew 196.7 ps
and a clock transition of 417 ps at ``u_partition2/clkbuf_0_core_clk/A``.
