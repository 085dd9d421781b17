jaslo_cfr runs 38 to 40: second routes of run 35's repaired database
====================================================================

.. image:: jaslo_cfr-39.png
   :width: 240

.. image:: jaslo_cfr-40.png
   :width: 240

Overflowing gcells after 20 extra iterations of the second route (``congestion-20.rpt`` drawn by
``picture.tcl`` on the repaired database): run 39 with the M3 and M5 stripes beside the SRAM column
(first picture, 577 gcells) and run 40 with the M3 stripes alone (second, 76). Partitions grey,
SRAMs blue, overflow red.

Run 35 ended its second route with 238 tracks of overflow after 40 extra iterations, 207 of them on
M6, while run 28's second route had none. Runs 38 to 40 route run 35's repaired database
(``4_5_repaired.odb``, run 34's tree with the repair on an unrippled first route) again, each with
one change, to find out whether the router alone can clear it. All three started at 10:21 to 10:27
on the flow of d6fde23, in scratch work folders, with ``global_route.tcl`` and the stages after it
as committed and four threads for pin access.

Where the overflow is
---------------------

The overflowing gcells of run 35 lie at x 105 to 127 um and y 220 to 280 um: over the west
column's spine edge and in the arbiter strip at the SRAM pin edge, beside banks 0 and 1 and
partition 2's context and equalizer pins. Over a partition M6 is the only horizontal layer, and M6
carries every wire that leaves the spine for M7 over the columns. Counting the guides on M6 that
cross x = 110 um:

.. list-table:: M6 guides across x = 110 um, per 10 um of height
   :header-rows: 1

   * - Second route
     - Mean at y 200 to 290 um
     - Most in one band
     - Mean at y 0 to 100 um
   * - Run 28 (no overflow)
     - 131.9
     - 146
     - 66.4
   * - Run 35 (238 tracks)
     - 147.9
     - 158
     - 71.2

Ten micrometres of M6 hold 156 tracks at the 64 nm pitch, less the supply via stacks from M5 to M8,
which stand on every partition strap at each M8 strap and take about a tenth of them. The wires
that step out come from the spine's vertical demand. Across y = 265 um, the nets with pins on both
sides and one in the spine number 2,387 on run 34's tree against 2,197 on run 24's (the tree of run
28), with 1,740 vertical tracks in the spine there (``spine_cuts.tcl``). The arbiter's nets grew
by 113, most of them outputs of the crossbar slices' AND-OR gates and of the arbiter's OR gates,
and the partition outputs now pass the buffers that placement puts beside their pins (+36).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the second route
     - Overflowing gcells after 10, 20 and 30 iterations
     - Outcome
   * - 38
     - ``global_route -use_cugr`` (the CUGR router)
     - ignores the iteration count
     - 45 s; 24,757 nets with overflow, a total wire overflow of 53,055 and 1,733,037 um of wire
       (run 35: 1,635,472 um); stopped in the balance that followed
   * - 39
     - 100 extra iterations instead of 40
     - 985, 577, not reached
     - the same as run 35 to iteration 20, as the router is deterministic; an iteration took 1.4
       min at first and 5.3 min by the 25th, so 100 would take about eight hours; stopped at
       iteration 29
   * - 40
     - no M5 stripes in the strips beside the SRAM column (``SPINE_TRACK_SHARE='M3 0.2'``), 100
       iterations
     - 563, 76, 81
     - converges faster, then stalls; stopped at iteration 33
   * - 35, for reference
     - stripes on M3 and M5, 40 iterations
     - 985, 577, 228 (48 after 40)
     - 238 tracks

Without the M5 stripes the route reaches 76 gcells after 20 iterations, where run 35 had 577, but
81 after 30, against run 35's 48 after 40. The gcells that remain are single-track overflows spread
over both spine edges and the SRAM pin edge from y 160 to 290 um, and along the top of bank 2
(y 165 um, vertical). None of the three changes cleared the route within the session. Whether
more than 40 iterations would could not be judged, since each takes about 5 min by then. The
shortfall is the demand across the spine beside the north SRAM group, which has to fall: fewer
lanes along the spine there, or more of its crossings at heights where M6 is free.

Neither run 39 nor run 40 reached the end of its route, so neither has timing, a database or a
detailed route.
