jaslo_cfr runs 50 and 51: run 24's placement on today's routes, and the RTL of 8ff54fb routed
============================================================================================

.. image:: jaslo_cfr-51-grt10.png
   :width: 320

Run 51 after 10 extra iterations of its second global route: the 544 overflowing gcells red, over
the SRAM column and along its pin edge, as in runs 47 and 50.

Run 50: run 24's placement through the committed route stages
-------------------------------------------------------------

Run 28 was the last top whose second global route ended without overflow, and it was routed from
run 24's placement and tree. Run 24's flow (84a5aeb, RTL of dd5e9ff) had been rebuilt to its tree
stage for record 48. Run 50 takes that ``4_cts.odb`` through the route stages of e23afd1 (first
route without extra iterations, repair, second route), on six threads, first with 10 extra
iterations and then with 40 on one thread.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 47 (RTL of a503678, today's placement)
     - Run 50 (run 24's placement)
   * - first route, overflow
     - 154,009 tracks
     - 125,627 tracks
   * - repair buffers kept, taken out over the partitions
     - 408, 44
     - 471, 21
   * - second route, gcells over after 10, 20, 30 and 40 iterations
     - 772, 410, 76, 21
     - 652, 215, 26, 8
   * - second route, tracks over after 10 and 40 iterations
     - not recorded, 235
     - 818 (667 on M6), 94

The overflow stands in the same places in both (compare ``jaslo_cfr-50-grt10.png`` with the picture
above): over the SRAM column and at its pin edge beside the north group. Run 24's placement gives
about a sixth less after 10 iterations and 94 tracks against 235 after 40, but not none. The
placement flow since run 24 (partition output buffers, the spine pull) and the RTL since dd5e9ff
explain only that much. Run 28's route had a first pass with 40 iterations, which moves long nets
out over the partitions, where the repair's buffers are taken out again (1,266 of them in run 34
with such a first pass). Fewer buffers then stay in the spine, at the cost of slack.

Run 51: the RTL of 8ff54fb through the committed flow
-----------------------------------------------------

Run 51 lays out the RTL of 8ff54fb (the mends of a503678 and the arbiter's record of each planned
load) with the flow of e23afd1 and the change below, on the routed partition views and 13 threads
from the tree on. The clone enables have no buffer tree (c9c4861). The second route was given 10
extra iterations and the detailed route 20 (``TOP_ROUTE_ITERATIONS=10
DETAILED_ROUTE_END_ITERATION=20 ROUTE_READY_STRICT=0``), to reach GDS within a session.

The repair on the first route stopped at once in the first attempt::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: route_repair.tcl, 30 GRT-0232

The repair routes its changed nets again, and a fresh session's router does not keep the setting
that allowed overflow in the session that wrote the guides. The three repair sessions on global
routes now set it (31d49b8), and the run went on from the first route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 47
     - Run 51
   * - tree stage: setup at SS; cells, share of the rows
     - +1.5 ps
     - +0.1 ps; 44,763, 68.6%
   * - repair on the first route: setup at SS before, after
     - -4.6 ps after
     - -151.3 ps, -51.5 ps
   * - second route: overflow
     - 235 tracks after 40 iterations
     - 734 tracks (544 gcells) after 10
   * - sizing on the second route
     - 1,326 cells, -665.0 ps
     - 220 cells, -68.4 ps
   * - hold buffers at FF and SS
     - 588, 98
     - 474, 20
   * - summary at SS on the global routes
     - WNS -665.0 ps; hold -12.2 ps
     - WNS -115.2 ps (147 endpoints, ``eq_error[57]`` and the arbiter's ``live_leaf``); hold
       -17.9 ps (344, equalizer inputs); 45,580 cells, 69.6% of the rows
   * - detailed route, violations after iterations 0 and 1
     - 111,014 and 73,090 (8 threads, 38 and 40 min)
     - 67,370 and 33,473 (13 threads, 22 min each)

Without the enable tree the sizing has little to do, and the detailed route starts from about
60% of run 47's count and halves it in one iteration, as run 28 did (56,850 and 24,485).

Run 51's detailed route, violations after each iteration (13 threads):

.. list-table::
   :header-rows: 1

   * - Iterations
     - Violations
   * - 0 to 4
     - 67,370; 33,473; 33,530; 14,383; 9,403
   * - 5 to 9
     - 6,992; 5,367; 4,478; 3,655; 3,022
   * - 10 to 13
     - 2,022; 1,431; 1,205; 1,078

Iterations 3 to 11 took 6 to 9 minutes each, while a clean clone's CI ran beside them at low
priority. Iterations 12 and 13 took 21 and 25 minutes at about three busy threads, as the router
works on fewer, larger regions. At that pace the 20 iterations end after the session, so run 51
has no GDS, ECO or sign-off yet. What was not run on it: the routed ECO, the finish and GDS,
sign-off, and the project's own checks (clock, flat timing, scan shift, utilization, SLVT share).
The bench, coverage and mutant checks of its RTL were run (verification plan), and the four-state
run and the load phase check pass on it.
