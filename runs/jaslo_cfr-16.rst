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

Detailed routing
----------------

Detailed routing ran from the guides without overflow, with the flow's settings (to the end, then
antenna repair), on 8 threads beside the other runs of the session. From the router's log
(``Number of violations`` after each iteration)::

   iteration     0       1       2       3      4      5      6      7      8      9
   run 14   52,830  30,485  31,681  15,530  11,610  9,885  8,686  8,156      -      -
   run 16   44,703  22,693  24,233  10,434   6,948  5,796  4,731  4,175  3,588  3,111

   iteration    10      11      12      13     14     15
   run 16    2,361   1,693   1,365   1,027    773    683

Iterations took 7 to 12 minutes after the first (24 minutes), with 23 GB at the peak. Iterations 10
to 14 took off 19 to 28% each and iteration 15 only 12%. The report
after iteration 5 places every violation in the spine between 120 and 320 um of height, where the
clock zone and the north SRAM group are, and on the low layers:

.. list-table::
   :header-rows: 1

   * - Kind
     - Markers
   * - end-of-line keep-out
     - 2,631
   * - short
     - 1,459
   * - metal spacing
     - 604
   * - end-of-line spacing
     - 592
   * - cut spacing and cut shorts
     - 509

By layer they are M3 1,942, M2 1,430, M4 910, M5 825, vias 486, and M6 and M7 only 180. Unlike run
14, whose violations sat where the guides overflowed, these come from the spine's dense cells and
their pins. The route was in its 17th iteration when the session ended, so the run has no routed
database, GDS or sign-off run.

Timing on the global routes
---------------------------

The failing endpoints were read path by path on the global routes of run 16 against the same paths
on the tree's placement estimate, one corner a session. Setup at SS (418 endpoints) splits by clock
pair as follows.

.. list-table::
   :header-rows: 1

   * - Launch to capture
     - Endpoints
     - WNS (ps)
     - Mean cell / wire delay (ps)
   * - ``clk_core`` to ``clk_div4``
     - 284
     - -235.3
     - 659 / 148
   * - ``clk_div4`` to ``clk_core``
     - 83
     - -114.5
     - 564 / 158
   * - ``clk_core`` to ``clk_core``
     - 48
     - -124.1
     - 508 / 114
   * - ``clk_core`` to ``clk_div2``
     - 3
     - -5.3
     - 602 / 160

By kind, 256 of them end at or start from partition pins (the context buses of partitions 3, 6
and 7), 104 are slot timer events into the arbiter and the MAC report, 28 are the core reset into
the equalizer port registers, 15 are ``eq_sample`` inputs and 10 clock gate enables. The worst ten
paths lost 242 ps on average between the estimate and the global routes: 110 ps of wire (one
arbiter net spans 85 um and has 176 um of M6 guides), 87 ps of cell delay from the larger loads, and
45 ps of skew. The worst path, ``u_slot_timer/resume_events[1]`` to ``u_arbiter/reported[4]``, went
from +34.8 to -235.3 ps.

Hold comes from clock arrivals alone. The worst ten paths lost 122 ps at FF on average, 124 ps of it
in skew and 3 ps in data delay, and 1,974 of the 1,988 misses at FF capture through ten trunk nets
above the leaves, led by ``clknet_1_1_1_clk_div2`` (952) and ``partition_clock`` (536).

.. list-table:: Trunk nets on the estimate and on the global routes
   :header-rows: 1

   * - Net
     - Half perimeter (um)
     - Guides on M5 to M7 (um)
     - Wire delay, estimate / global routes (ps)
     - Registers below
   * - ``clknet_1_1_1_clk_div2``
     - 184
     - 367
     - 52 / 129
     - 1,108
   * - ``clknet_3_4_0_clk_div4``
     - 208
     - 388
     - 42 / 131
     - 209
   * - ``clknet_3_7_0_clk_div4``
     - 206
     - 462
     - 100 / 176
     - 245
   * - ``partition_clock``
     - 201
     - 281 and 83 on M2
     - 20 / 79
     - 8 partition pins

The register arrivals of ``clk_div2`` spread over 149 ps on the global routes against 47 ps on the
estimate, and those of ``clk_div4`` over 188 ps against 98 ps. The leaf nets grew by at most 25 ps
each. The trunks, each driving 130 to 210 um of spine from one buffer, were routed out over the
partitions and back at 1.5 to 2.5 times their length, and the delay buffers that balanced the groups
on the estimate now make late branches later. Next, the trunks get a buffer at least every 60 um,
and the groups are balanced and hold repaired on the global routes' parasitics. Lengths were read
from the guides, which count about one gcell more for each via stack, and three nets with brackets
in their names were left out of the guide lengths.

Layer adjustments
-----------------

Detailed routing's violations lie in the spine on M2 to M5 (below), so the global route of run 16's
tree was repeated with the platform's 0.25 on M3 and M4 and 0.10 on M5, in place of 0.10 and 0.
It also ended without overflow, after about 20 extra iterations (281 tracks after ten), but with
1,426,610 um of wire against 1,343,032, setup at SS of -478.9 ps against -235.3, and hold at SS of
-86.8 ps against -100.6. More wires were sent round the spine, so the flow keeps its adjustments.

Hold repair on a routed database
--------------------------------

An ECO stage for the last hold misses was tried on run 09's routed database (the only routed one on
this flow), at FF: parasitics by extraction, ``repair_timing -hold`` with the margins of the tree's
repair, then legalization, the wires of every touched net destroyed and routed again. With the
extracted parasitics the repair made no move in 25 minutes, before or after
``global_route -start_incremental``. On the global routes' parasitics it moved, but read hold at
-142.7 ps where extraction read -38.2 ps, so it would have buffered far more than needed. Neither
was taken into the flow, and the stage is not written yet.
