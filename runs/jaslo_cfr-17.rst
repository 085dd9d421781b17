jaslo_cfr run 17: tree trunks buffered every 60 um, judged at global route
=========================================================================

.. image:: jaslo_cfr-17.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

Run 16's hold misses on the global routes came from about ten trunk nets of the divided trees and
the partitions' clock net, each driving 130 to 210 um of spine from one buffer and routed at 1.5 to
2.5 times that length (run record ``jaslo_cfr-16``). Run 17 took run 16's placed database through
the tree and global routing again with one change, ``-distance_between_buffers 60`` added to the
tree builder's arguments (``CTS_ARGS`` in ``flow/jaslo_cfr/backend.mk``), on 6 threads. The
partitions' own clock net, which ``clock.tcl`` builds, was left as it was.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 17
   * - clock tree cells, delay buffers, hold buffers
     - 1,360, 1,168, 2,762
     - 1,549, 1,365, 2,246
   * - setup / hold at SS, tree estimate (ps)
     - -53.1 / -2.8
     - -2.8 / +6.8
   * - register arrivals on the estimate, ``clk_div2`` and ``clk_div4`` (ps)
     - 457 to 505, 486 to 584
     - 456 to 490, 482 to 548
   * - global route overflow (tracks)
     - 0
     - 0
   * - setup at SS on the global routes (ps)
     - -235.3 (418 endpoints)
     - -253.7 (562 endpoints, ``wd_in[1]`` of bank 1, clk_div4)
   * - hold at SS on the global routes (ps)
     - -100.6 (545 endpoints)
     - -77.6 (514 endpoints, ``u_subcarrier_6/scan_in[2]``)
   * - register arrivals on the global routes, ``clk_div2`` and ``clk_div4`` (ps)
     - 470 to 619, 486 to 674
     - 457 to 590, 480 to 629
   * - partition clock pins on the global routes (ps)
     - 416 to 490
     - 422 to 457

On the tree's estimate the change closed setup and hold, but on the global routes it took only a
quarter off the spread of the divided trees and 23 ps off hold at SS, and setup got 18 ps worse.
Shorter trunk nets alone do not keep the arrivals, because the global router still sends the
tree's nets out over the partitions. The change is not taken into the flow. Hold at FF was not
read on this run.
