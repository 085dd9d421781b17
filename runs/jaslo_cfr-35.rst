jaslo_cfr runs 35 and 36: repair on a first global route with fewer extra iterations
====================================================================================

.. image:: jaslo_cfr-35.png
   :width: 320

Run 35 on its second global route (``5_1_grt.odb``): partitions grey, SRAMs blue, the route's
overflowing gcells red.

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

Second route
------------

Both runs then ran the committed stages from the second route on (``global_route.tcl`` with 40
iterations, the balance, the sizing and the hold sessions), with three or four global routes and
run 34's detailed route on the machine.

.. list-table::
   :header-rows: 1

   * - Figure on the second global route
     - Run 35 (0)
     - Run 36 (10)
     - Run 34 (40)
   * - overflowing gcells after 10, 20, 30 and 40 iterations
     - 985, 577, 228, 48
     - 793, 398, 61, 12
     - 658, 325, 51, 19
   * - final overflow, wirelength
     - 238 tracks, 1,635,472 um
     - 157 tracks, 1,623,458 um
     - 189 tracks, 1,628,964 um
   * - setup at SS after the balance, after the sizing (gates resized)
     - -379.1 ps, -115.1 ps (1,231)
     - -397.2 ps, -270.5 ps (914)
     - -585.2 ps, -264.7 ps (958)
   * - hold buffers at FF and SS
     - 503 and 103
     - 622 and 102
     - 356 and 116
   * - setup at SS: WNS, TNS, failing endpoints
     - -120.2 ps, -6,448.9 ps, 168
     - -282.8 ps, -31,559.5 ps, 315
     - -262.5 ps, -23,541.6 ps, 190
   * - worst ``clk_div2``, ``clk_div4``
     - -120.2 ps (gate clone enable), -97.4 ps (``bank_load``)
     - -272.5 ps (gate clone enable), -282.8 ps (``open_leaf``)
     - -230.5 ps (gate clone enable), -262.5 ps (``open_leaf``)
   * - hold at SS, FF (failing endpoints)
     - +8.8 ps, -3.7 ps (17)
     - +9.3 ps, -3.4 ps (28)
     - +3.5 ps, -10.7 ps (89)

Run 35 ends the second route 142 ps better than run 34 on the worst path and with a quarter of its
total negative slack, from the same tree. Its overflow is higher (238 tracks against 189), and
neither run reaches the milestone's bar for detailed routing (no overflow, setup within 20 ps).
Ten iterations (run 36) gave nothing over forty: its repair took out 744 buffers. The gain comes
from the repair's buffers staying in the spine's rows, where the second route keeps them on nets
that it then routes around the spine in shorter pieces. Its first route and repair take 23 minutes
against 2 h 42 min, which takes about two hours off every run of the top.

The flow takes the first route without extra iterations since 1a9e4d4. All figures here rest on
the global routes, and neither run was routed in detail.

