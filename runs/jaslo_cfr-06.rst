jaslo_cfr run 06: global route on the tree of run 05
====================================================

Global routing was started on run 05's ``4_cts.odb`` with the ORFS stage ``do-5_1_grt`` at 5
threads, the partition's routed views and ``SKIP_INCREMENTAL_REPAIR=1`` on the command line, to
leave out the repair on global-route parasitics for time. We stopped it after 29 min, when the
router had begun a second series of 30 extra iterations without clearing its overflow:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 30/30
   [INFO GRT-0102] Start extra iteration 1/30

No database was written. The congestion report of the first pass
(``reports/.../congestion-5.rpt``) lists its first 20,000 congested tiles, half horizontal and
half vertical, with 158,280 tracks of overflow among them.

.. list-table::
   :header-rows: 1

   * - x of the tile (um)
     - Congested tiles
   * - 0 to 100 (west strip and west column)
     - 1,386
   * - 100 to 160 (spine)
     - 14,556
   * - 160 to 200 (east column)
     - 294
   * - 200 to 260 (east column and east strip)
     - 3,764

Diagnosis
---------

The spine is 34.9 um wide and carries the top's own cells, which grew from 36,348 at placement to
64,357 after the tree and its hold repair (72.6% of the rows), together with every bus that meets
there: the 128-bit context buses of all eight partitions in both directions, the symbol and
status buses and the SRAM pins. Most of the added cells are hold buffers on paths that the
unbalanced tree of run 05 created (hold -485.1 ps at SS before repair). The tree must be
balanced first, so that hold repair adds hundreds of buffers rather than thousands, and the
spine's congestion must then be read again at global route.

What was not run: detailed routing, filler cells, the final report and GDS, the ECO stage and the
top's full sign-off.
