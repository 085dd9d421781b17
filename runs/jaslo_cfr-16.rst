jaslo_cfr run 16: the partitions' M6 counted in full, global route without overflow
==================================================================================

.. image:: jaslo_cfr-16.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

Cause
-----

Every global route of the top since run 09 overflowed on M6 at the spine's edges, where wires step
out onto M7 over the partitions. The router's own resource table showed why. M6 and M7 have the
same 64 nm pitch and the same free area over the partitions, yet the router offered half as much
M6 as M7::

   Layer     Direction    Original     Derated
   M6        Horizontal    1472074     1472074
   M7        Vertical      2724439     2724439

Probes on run 15's placed database, each a global route of its own, traced it. Without the grid
M6 stayed at 1,497,921, without the partitions it rose to 2,695,073, and without the SRAMs it did
not move. Destroying the master's obstructions in the session changed nothing, since a master's
shapes cannot be edited there. A database read from DEF with a copy of the abstract that lacks the
M5 obstruction, and with the same rectangle blocked as an obstruction of the top, gave M5 537,965
(536,653 before, so M5 stays blocked) and M6 2,695,073. The router halves the layer above a macro's
obstruction where the track pitch grows, and on this kit M5 to M6 is such a step. Over a partition
it therefore counted 4 of 9 M6 tracks in each gcell (``capacity:4`` in the congestion report at
x = 104.9 um, over partition 2).

Fix
---

The top's flow reads a copy of the partition abstract without its M5 obstruction
(``flow/lib/abstract_for_top.tcl``, written by ``mk/flow_top.mk``), and ``pdn.tcl`` blocks the
same rectangles at the top, taken from the abstract and placed by each partition's orientation,
before the grid is built. The grid of the new floorplan has every wire and via of run 15's, net by
net, and eight M5 obstructions more. Sign-off and the GDS still read the abstract itself.

On run 15's clock-tree database, read from DEF with the copy, global routing gave:

.. list-table::
   :header-rows: 1

   * - Global route of run 15's tree
     - Overflow (tracks)
     - Of it on M6
   * - as run 15 (five extra iterations)
     - 7,678
     - 6,873
   * - partitions' M5 blocked by the top, five extra iterations
     - 914
     - 612
   * - the same, up to 40 extra iterations (zero after 16, 13 minutes)
     - 0
     - 0

The overflowing gcells of run 15 (left) lay over the partitions beside the spine. After ten extra
iterations on run 16's tree (right), 111 tracks were left, in the spine beside the north SRAM group:

.. image:: jaslo_cfr-16-overflow-run15.png
   :width: 240

.. image:: jaslo_cfr-16-overflow-iteration10.png
   :width: 240

The run
-------

Run 16 took run 15's synthesized netlist (RTL of af89089, before the synthesis change of 28af0e3)
through floorplan, placement, the clock tree and global routing on commit 562de74 with the global
route's iterations of f7f49f6, on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15
     - Run 16
   * - global route overflow after the tree (tracks)
     - 7,678 (6,873 on M6)
     - 0, after 15 extra iterations
   * - global route wirelength (um)
     - 1,325,260
     - 1,343,032
   * - setup at SS, tree estimate (ps)
     - -42.4
     - -53.1 (280 endpoints)
   * - setup at SS on the global routes (ps)
     - -187.5 (549 endpoints)
     - -235.3 (418 endpoints, ``u_arbiter/reported[4]``, clk_div4)
   * - hold on the global routes, SS / FF (ps)
     - -28.4 / not recorded
     - -100.6 / -104.6 (1,988 endpoints at FF)
   * - mean arrival on the global routes, ``clk_core`` / ``clk_div2`` / ``clk_div4`` (ps)
     - 489.2 / 549.6 / 544.9
     - 455.8 / 554.9 / 552.6
   * - latest register on the global routes, same order (ps)
     - 610.9 / 601.5 / 618.0
     - 614.3 / 619.3 / 674.2
   * - partition clock pins on the global routes (ps)
     - 416 to 430
     - 416 to 490

Setup repair on the global routes, at SS in the same session, was tried first and stopped after 45
minutes: it took the worst slack from -202.9 to -191.2 ps (``u_mac_drops/count``, a clk_core to
clk_div4 path through the arbiter and the MAC report) with all 243 endpoints still failing. The
stage keeps the guides without repair, and detailed routing was started from them although setup
at SS is far outside the 20 ps that the plan asks before detailed routing, to learn whether the
clean guides route.
