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
