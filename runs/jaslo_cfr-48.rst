jaslo_cfr runs 47 to 49: detailed routing of the mended RTL, and cell padding
=============================================================================

.. image:: jaslo_cfr-47-cells.png
   :width: 320

Run 47 after its hold sessions on the second global route (``5_1_grt.odb``), the top's cells drawn
dark red. The spine is crowded most at mid-height between the SRAM groups and at its south end.

Run 47 (record 45) had laid out the RTL of a503678 to its second global route with d35aa5e's enable
tree, on the routed partition views and eight threads. Its second route overflowed by one track in
each of 20 gcells at the end, all at the north SRAM group's pin edge (x 123.7 to 124.3 um) and the
west column's spine edge, which is little enough for the detailed router. Since the tree stage's
files are the only ones that differ from the flow of eccb958, and the later stages do not call the
tree's procedure, the run was carried on from ``5_1_0_grt.odb`` with the committed stages (``make
-o 5_1_0_grt.odb TOP_VIEWS=routed TOP_CORES=8 ROUTE_READY_STRICT=0``).

Run 47 past the second route
----------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - balance on the second route; sizing (1,326 cells, 718 up and 608 to another Vt)
     - setup at SS -771.8 ps, then -665.0 ps
   * - hold sessions at FF and SS
     - 588 and 98 hold buffers; hold at SS -12.2 ps (1 endpoint), at FF -29.7 ps (581)
   * - summary at SS (``grt_summary_slow.txt``)
     - WNS -665.0 ps, TNS -57,881.6 ps, 452 endpoints; 45,396 cells, 69.9% of the rows
   * - worst path
     - gearbox ``word[263]`` to ``clock_gate_clone_508/ENA`` through the enable tree: a BUFx24
       drives 106.0 fF and 8 clones, and the clone's pin sees 1,358 ps of slew
   * - detailed route, iteration 0 and 1 (8 threads, 38 and 40 min)
     - 111,014 and 73,090 violations

The detailed route was stopped early in its third iteration. Against the routed runs it falls far
behind:

.. list-table::
   :header-rows: 1

   * - Violations after iteration
     - Run 28
     - Run 34
     - Run 47
   * - 0
     - 56,850
     - 93,808
     - 111,014
   * - 1
     - 24,485
     - 54,252
     - 73,090

Iteration 0 by kind and layer, from the router's table:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   3367      0   2523      0    602      0    600      0
   EOL                  0   3126      0   3336      0   1431      0    831      0    238      0    119
   Metal Spacing      158   1867      0   6420      0   1290      0   1020      0    806      0    229
   Short                0   7452    922  16222    228   2810    246   3967     46   1298     70    418
   eolKeepOut           0  15768      0  11350      0   8922      0   5117      0   1136      0    450

Nine in ten are on M2 to M5, at the cells' pins and the local wiring, and few are on M6 and M7,
where the global route had overflowed, so the local wiring is what the router cannot finish.
``make density-jaslo_cfr`` (db2ca37) on the same database lists the densest 10 um squares:

::

   square (um)       cells %  largest units (um2)
   130 190              87.2  u_context/u_arbiter 33.1, logic 23.2, u_context/u_mac_report 21.6
   120 170              79.0  u_context/u_arbiter 50.2, logic 15.7, u_apb_regs/request_context 3.6
   120 20               75.8  u_context/u_schedule 59.1, logic 8.2, u_context/u_arbiter 4.7
   130 30               74.9  u_context/u_slot_timer 39.4, u_context/u_schedule 16.5, logic 11.5
   120 30               74.3  u_context/u_schedule 66.7, u_context/u_arbiter 3.3, logic 2.9
   130 360              73.2  u_gearbox/g_entry 22.2, logic 21.9, u_context/u_arbiter 17.5

The same squares read 71.2% at most on the legal placement and 84.5% after the tree stage. In the
three crowded bands (x 120 to 140 um at y 0 to 40, 170 to 200 and 330 to 390 um) the synthesized
cells take 1,173 um2, hold buffers 85, clock delay buffers 67, repair buffers 54 and gate clones
43, so most of the crowding is the logic itself, and the tree and repairs add about a fifth.

Run 48: padding in global and detailed placement
------------------------------------------------

Run 48 gives every cell one free site on each side, in global placement
(``CELL_PAD_IN_SITES_GLOBAL_PLACEMENT``) and in every session that legalizes (ORFS's stages, and
``setup.tcl`` for the flow's own sessions), with the density target raised from 0.60 to 0.66 for
the padded width (the placer's utilization rose from 50.2% to 59.8%). The cells that the floorplan
fixes (equalizer port registers, clock generator) stand abutted by design, and the first attempt
stopped at the placement check on 864 of them (DPL-0011), so they keep no padding. Synthesis and
floorplan are run 47's, on eight threads.

.. image:: jaslo_cfr-48.png
   :width: 320

Run 48 after 20 extra iterations of its second global route: the 499 overflowing gcells red,
along the SRAM column's pin edge and at the spine's north end.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 48
   * - densest square on the legal placement, after the tree stage
     - 71.2%, 84.5%
     - 64.8%, 79.7%
   * - setup at SS on the legal placement
     - +1.5 ps
     - +5.2 ps
   * - first route: overflow; setup at SS after its repair
     - 154,009 tracks; -4.6 ps
     - 154,163 tracks; -92.1 ps
   * - second route: gcells over after 10 and 20 iterations
     - 772, 410
     - 1,002, 499

The padding lowers the peaks, but the wider spread gives the global route more to carry at the
SRAM pin edge, where runs 30 to 47 already overflowed, and the repair on the first route ends 88
ps worse. Run 48 was stopped after 21 iterations of its second route. A placement check in CI with
the placed partition views also failed on this change: the incremental legalization after the
placed setup repair left two cells against a neighbour's padding (``u_context/u_slot_timer/_1061_``
and a wire buffer of the arbiter).

Run 49: padding in legalization alone
-------------------------------------

Run 49 keeps global placement as in run 47 (no padding, density 0.60, run 47's ``3_4`` database)
and pads only the legalizations, whose pass after the placed setup repair becomes a full one (with
that, CI passed on the branch in 30 min 39 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 49
   * - densest square on the legal placement; squares over 70% and 75% after the tree
     - 71.2%; 10 and 2
     - 75.1%; 15 and 11
   * - setup at SS after the first route's repair
     - -4.6 ps
     - -261.3 ps
   * - second route: gcells over after 10 iterations
     - 772
     - 2,502

Legalizing with gaps where the spine is already full moves cells further from their nets, so the
squares beside the crowded ones fill up, the repair loses 257 ps and the second route overflows
three times as much. Run 49 was stopped there. Neither padding was kept in the flow.

What run 28's placement had
---------------------------

Run 28, the last top to route cleanly, was run 26's second route on run 24's tree. Run 24's flow
(84a5aeb, the RTL of dd5e9ff) was run again from synthesis to the tree stage on the routed
partition views and four threads, to compare the densities that the detailed router met:

.. list-table::
   :header-rows: 1

   * - After the tree stage
     - Flow of run 24
     - Run 47
   * - densest square
     - 76.7% (120, 10: schedule and APB registers)
     - 84.5% (130, 190: arbiter and MAC report)
   * - squares over 70%, 75%, 80%
     - 8, 1, 0
     - 10, 2, 1

Run 47 is denser, most of all at mid-height, where the arbiter, the registered MAC report (39f992b)
and the gearbox's FIFO control (45c3a0c) now meet the clock zone, but the difference is a few
squares, not enough by itself to explain twice the violations of run 28.

Where run 47's violations stand
-------------------------------

.. image:: jaslo_cfr-47-drc1.png
   :width: 320

Run 47's second route with the markers of a detailed route cut after iteration 1 (red), run again
from ``5_1_grt.odb`` on ten threads with ``DETAILED_ROUTE_END_ITERATION=1``. It gave the same
counts (111,014 and 73,090), so the route does not depend on the thread count here.

The report holds 42,489 markers. 22,754 of them (54%) stand at x 140 to 150 um, the 7 um strip
between the SRAM column and the east column, along the whole height, and 11,975 (28%) at x 110 to
120 um, the west column's spine edge. Both strips hold the partitions' spine-edge pins. The densest
square of the list above (130, 190) holds only 724. Run 34 had shown the same strip (11,530 of its
17,635 violations after iteration 5). The east strip holds 2,074 um2 of cells (1,157 of named
logic, 729 of unnamed logic and buffers, 126 of hold buffers, 62 of partition drives). So the
router fails at the partitions' pin edges, where the top's cells stand beside the partition pins,
rather than at the densest squares. Which of the cells and wires there block the pins was not
traced.
