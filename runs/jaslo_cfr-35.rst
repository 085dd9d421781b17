jaslo_cfr runs 35 and 36: repair on a first global route with fewer extra iterations
====================================================================================

Runs 35 and 36 start from run 34's tree (``4_cts.odb``, the flow of 43a9bec) and change only the
first global route, which serves the repair on its parasitics and is then thrown away. Run 35 gives
that route no extra iterations against overflow, and run 36 gives it ten, where run 34 gave it 40.
The repair (``route_repair.tcl``) and everything after it are the committed stages. The runs were
built in scratch work folders with the stage scripts of 43a9bec, the route's iteration count
passed in from outside.

The question is where the repair's buffers land. Run 34's first route ended with 138 tracks of
overflow and 7% more wire than run 32's, after 40 iterations that moved the spine's long nets out
over the partitions. The repair on it buffered those detours, and 1,266 of its buffers stood over
the partitions, where the top has no rows, and were taken out again.

First route and repair
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 35 (0 iterations)
     - Run 36 (10)
     - Run 34 (40)
   * - time of the first route's session (pin access and route), and of the repair's
     - 21 min, 2 min
     - 35 min, 9 min
     - 2 h 23 min, 19 min
   * - overflow, wirelength
     - 162,805 tracks (80,401 on M3, 50,735 on M5), 1,205,025 um
     - 1,081 tracks (720 on M6), 1,453,292 um
     - 138 tracks (129 on M6), 1,621,192 um
   * - setup at SS on the route, before repair
     - -214.2 ps
     - -407.3 ps
     - -710.4 ps
   * - buffers of repair_design, then WNS
     - 432 in 263 nets, -254.2 ps
     - 1,261 in 719 nets, -205.8 ps
     - 2,012 in 1,067 nets, -382.6 ps
   * - repair_timing: removed, inserted, then WNS and TNS
     - 60, 90, -78.9 ps, -1,268.2 ps
     - 93, 38, -53.9 ps, -219.8 ps
     - 330, 137, -248.0 ps, -17,540.9 ps
   * - repair buffers over the partitions, taken out
     - 34
     - 744
     - 1,266

The WNS of the repair is read before the buffers over the partitions are taken out, so it is
optimistic by what those buffers carried. With no extra iterations the route keeps the long nets
in the spine, far over its capacity, and the repair's buffers stand in the spine's rows. Whether
that survives the second route, which does the 40 iterations on the repaired netlist, is the
second half of the test.
