jaslo_cfr runs 52 and 53: the mended RTL to GDS, and where the second route overflows
====================================================================================

Run 52: a clean build of 267d8ac to GDS
---------------------------------------

The build folder of the machine had been emptied, so run 52 builds both levels from a clean
checkout of 267d8ac (RTL of 8ff54fb, with the mends of a503678 and 118888a). The partition was
rebuilt first and gave run ``cfr_subcarrier-08`` again, figure for figure, with ``SIGNOFF PASS``
(that record). The top then ran the committed flow on the routed partition views, on 12 threads to
placement and 13 from the tree on, with the settings of run 51:

::

   make TOP_VIEWS=routed TOP_CORES=13 TOP_ROUTE_ITERATIONS=10 cts-jaslo_cfr grt-jaslo_cfr
   make TOP_VIEWS=routed TOP_CORES=13 DETAILED_ROUTE_END_ITERATION=15 ROUTE_READY_STRICT=0 \
       route-jaslo_cfr final-jaslo_cfr

Up to the last iteration that run 51 finished, run 52 gave the same figures: the tree stage at
+0.1 ps and 44,763 cells, 734 tracks of overflow after the second route, -115.2 ps and -17.9 ps on
the global routes, and the same violation count after each of the first 14 detailed-route
iterations. The detailed route was capped at 15 so that GDS and sign-off would fit into the
session. From the floorplan to the start of detailed routing the top took 43 minutes, and the
detailed route 3 h 51 min.

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations after each (13 threads)
   * - 0 to 4
     - 67,370; 33,473; 33,530; 14,383; 9,403
   * - 5 to 9
     - 6,992; 5,367; 4,478; 3,655; 3,022
   * - 10 to 15
     - 2,022; 1,431; 1,205; 1,078; 879; 728

The routed ECO then swapped 817 cells to RVT for hold (-22.1 ps to -15.6 ps at SS on the routed
database) and 425 for setup (-208.3 ps to -208.2 ps, failing endpoints 530 to 345), and left 3,009
pins over the slew limit and 35 over the capacitance limit. The finish stage wrote the GDS.

A make call without ``TOP_VIEWS`` in the same build folder (a simulation check) switched the
recorded views choice to the placed views and back, so that ``make final-jaslo_cfr`` started the
floorplan again. It was stopped, and the finish was run on the routed database with
``make -o <results>/5_route.odb TOP_VIEWS=routed final-jaslo_cfr``. The flow now keeps the choice
that the build folder holds when a call names none.

Sign-off ran on the finished top with ``--record``, and its measured rows stand in the project's
sign-off table:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28
     - Run 52
   * - setup slack
     - -208.9 ps
     - -208.4 ps
   * - hold slack
     - -21.6 ps
     - -70.9 ps
   * - cell area of the top
     - 6,960.0 um2
     - 7,015.4 um2
   * - wire length
     - 1,370,710 um
     - 1,281,780 um
   * - power
     - 217.1 mW
     - 217.2 mW

The machine was replaced before the sign-off log and the logs of the project's own checks on run 52
were read, and the build folder went with it. The verdict and the list of failing checks of run 52
are therefore not known, apart from the setup and hold rows above, which miss their limits. No
layout picture of run 52 was made. Run 54 repeats the build at a later RTL.

Where the second route overflows
--------------------------------

The congestion report of run 52's second route lists 459 gcells, 352 of them horizontal. Of all
459, 407 lie between x = 120 and 140 um, which is the SRAM column (x 123.6 to 140.3 um) and its pin
edge, at y 110 to 170 um and 220 to 270 um, beside the two macro groups. Over the macros only M6
runs east to west, at a pitch of 0.064 um, so 312 tracks in 20 um less the supply via stacks under
the M8 straps. The guides that cross the column's middle (x = 132 um) number 154 to 277 on M6 in
each 20 um band over the macros, and over 210 in seven of the eight. The nets behind them, counted over the north group, are the
arbiter's buffered nets (488), ``bank_write_data`` (153), ``bank_load`` (120), the partitions'
``ctx_save_data`` (89), ``bank_read_data`` (71) and the equalizer buses of the east partitions (142).

The east partitions alone need far fewer crossings. Each has 256 context pins at 10 to 70 um of
its 94 um edge and 104 equalizer pins at 70 to 94 um, so about 80 signals cross in each 20 um.
Most of the rest come from the crossbar rows. Each row's OR gates merge its two partitions' saved
words into the 512-bit write lanes that end at the SRAM pins on the column's west edge, and global
placement put about a third of those gates into the 7 um strip east of the column (1,147 gates
beside the macro groups). A lane then crosses the macros for each gate that it meets there, and
the west partitions' saved words cross to reach them. That strip holds 426 um2 of cells beside
each group, 66% of its area, mostly crossbar rows and gearbox registers, and the west strip 519 to
592 um2 of about 1,030.

Run 53: crossbar gates moved to the pin edge
--------------------------------------------

Run 53 tested that reading. After global placement (``spine_pull.tcl``), every crossbar row gate
that stood east of the SRAM column beside a macro group was moved to the column's pin edge at its
own height (1,147 gates), and legalization placed them there. Everything else was as in run 52.

.. image:: jaslo_cfr-53-grt10.png
   :width: 320

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52
     - Run 53
   * - tree stage: setup, hold at SS; cells
     - +0.1 ps, -25.0 ps; 44,763
     - +0.9 ps, -6.0 ps; 44,815
   * - second route: tracks over (M4, M6)
     - 734 (46, 505)
     - 2,496 (380, 1,732)
   * - second route: gcells over, at x 120 to 130 um
     - 459, 254
     - 1,492, 1,308
   * - setup at SS on the global routes
     - -115.2 ps
     - -370.4 ps (``clk_div2`` gate clone enables; ``clk_div4`` -298.9 ps)
   * - hold at SS on the global routes
     - -17.9 ps
     - -8.8 ps

The overflow moved to the pin edge and tripled (picture above, the red gcells packed against the
macros' west side). With the gates there, the west strip carries the lanes, the SRAM pins and the
pin access of all its other cells in the same gcells, and the east partitions' words still cross
over the macros. The change was not kept. Removing the crossings needs room for the crossbar on the
pin side, which the outline does not give the spine, or a crossbar that crosses the column less,
which is an RTL and plan change.
