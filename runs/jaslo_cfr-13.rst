jaslo_cfr run 13: the new power grid under run 11's design
==========================================================

.. image:: jaslo_cfr-13.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

Run 11's synthesized netlist was placed again from the floorplan on commit 671701d, with the top
grid of cfccdcc (M8 straps 0.48 um wide at a ninth of the partition row pitch, paired across each
partition's mid-height, M9 pins at 5.4 um, and less supply metal on M5 to M7) and with the row
slices left to global placement. The tree stage was run with the scripts of f07c85d.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 13
   * - global route overflow after the tree (tracks)
     - 9,912
     - 6,062
   * - of it on M6, M4
     - 9,068, 447
     - 5,460, 315
   * - M6 resource (tracks)
     - 1,439,973
     - 1,472,074
   * - wirelength (um)
     - 1,311,316
     - 1,294,208
   * - setup at SS, tree estimate and global routes (ps)
     - +3.2 and -186.6
     - +1.0 and -130.6
   * - hold, global routes (ps)
     - -477.3
     - -437.3 (the same scan link)

The grid's lighter use of M5 to M7 gave M6 2% more tracks, and the overflow fell by 39%. The
partition pins were reached at 405 to 428 ps on the global routes against 347 to 376 ps on the
estimate, so the tree was changed before routing (run 14). Not run: detailed routing.
