jaslo_cfr run 26: repair on the first global route, then a fresh route
======================================================================

.. image:: jaslo_cfr-26.png
   :width: 320

The top after four iterations of detailed routing (``5_2_route.odb``).

Run 26 starts from run 24's first global route (``5_1_0_grt.odb``, the flow of 84a5aeb). Run 22 had
repaired run 20's global routes and routed only the changed nets again, and its detailed routing
stood at 139,453 violations after the first iteration. Here the repaired and legalized database
is routed again from the start, stripes and all, so that the first route plans every net with the
buffers in place. The two repair sessions ran from scratch scripts on the flow of 4029aec, outside
the committed flow.

Steps
-----

1. The 80 HB4xp67 cells that run 24's tree had put on SRAM data nets were taken out and those nets
   routed again incrementally, as d4529a3 now keeps them from being inserted.
2. In a fresh session, ``repair_design`` on the global routes' parasitics inserted 1,951 buffers in
   980 nets (10 minutes), and ``repair_timing`` (four passes, 5 minutes) took setup at SS from
   -291.8 to -248.3 ps on that reading.
3. 1,287 of the 1,899 added cells stood over the partitions, where the top has no rows, since the
   routes of the long spine nets pass there. They were taken out again and the rest legalized.
4. The committed global-route stage then ran as usual: first route, balance, hold at FF and at SS.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - first route: time, overflowing gcells after 10, 20 and 30 iterations, final overflow
     - 98 min, 472, 63, 8, none
     - 92 min, 440, 83, 2, none
   * - wirelength
     - 1,519,875 um
     - 1,522,337 um
   * - setup at SS (endpoints, TNS)
     - -371.6 ps (675, -66,235.8 ps)
     - -264.1 ps (247, -16,507.5 ps)
   * - failing ``wd_in``, ``bank_load``, equalizer and other endpoints
     - 158, 152, 90, 275
     - 39, 70, 1, 137
   * - hold at SS, FF
     - +10.2, -14.4 ps
     - +9.3, -14.7 ps (56 endpoints, equalizer inputs)
   * - pins over the slew and capacitance limits at SS
     - 3,225, 97
     - 1,808, 17
   * - cells, share of the rows
     - 43,645, 67.9%
     - 44,325, 69.0%

The worst write lane is now a chain hop whose buffers were among those over the partitions:

::

     43.0  284.4  368.5 3581.7 ^ u_subcarrier_7/ctx_save_data[21] (cfr_subcarrier)
      0.7   28.3  123.8 3705.5 ^ u_context/u_arbiter/g_row[3].u_row/_1541_/Y (AO221x1_ASAP7_75t_SL)
     72.5  814.8  228.5 3934.0 ^ u_context/u_arbiter/g_row[2].u_row/_1541_/Y (AO221x1_ASAP7_75t_SL)
      0.9   55.3  299.9 4233.8 ^ u_context/u_arbiter/g_row[1].u_row/_1541_/Y (AO221x1_ASAP7_75t_SL)
                     -218.3   slack (VIOLATED)

The other misses are the ``clk_div2`` enables of the gearbox's cloned clock gates in the east strip
(-102.0 ps, 50 gates; run 24 read -102.9 ps there, since the clones now stand at their registers
across the east column from the gearbox) and the slot timer's guard count into the MAC report's
drop counter (-131.0 ps), a path of twelve stages from a ``clk_core`` register clocked at 543 ps
to a ``clk_div4`` one at 474 ps.

Detailed route
--------------

.. list-table:: Detailed-routing violations, first iterations
   :header-rows: 1

   * - Iteration
     - Run 20
     - Run 22 (repaired, incremental route)
     - Run 24
     - Run 26 (repaired, fresh route)
   * - 0
     - 40,024
     - 139,453
     - 51,183
     - 54,774 (20 min, 10 threads)
   * - 1
     - 13,408
     - 120,357
     - not run
     - 22,973
   * - 2
     - 12,753
     - not run
     - not run
     - 22,045
   * - 3
     - 2,405
     - not run
     - not run
     - 5,378

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0      1   3356    346   4559     80    989    104   1757     37    860     43    357
    eolKeepOut           0      0  11919      0   4413      0   3486      0   1552      0    748      0    223
    Metal Spacing      173      0    979      0   3765      0    528      0    408      0    739      0    171

The fresh route takes the repair's cells without the blow-up of run 22: shorts on M3 are 4,559
against 20,243 there, and the count falls as run 20's did, about twice as high. The route was
stopped after the fourth iteration (``DETAILED_ROUTE_END_ITERATION=3``), as planned, to leave the
machine to run 27. Continued afterwards from that database on 7 threads, whose first check counts
5,326 violations, the router's iterations read 5,326, 5,326, 3,908, 2,240, 1,723, 1,485, 1,288
and 1,020 in the first hour. The route was still running when this record was written, with the
ECO, finish and GDS to follow it; their figures are not recorded here.

Conclusion
----------

Repair on the global routes followed by a fresh route keeps the route clean and the first detailed
iteration near run 24's, and takes a third of the setup miss away. The flow now does this
(04bc150 and 3248a96, ``route_repair.tcl``), with the buffers over the partitions taken out as here,
since moving them to the nearest rows left overflow (run 27). What it leaves is the lanes that the router sends over the partitions, whose buffers have no
rows under them.

If those lanes cannot be buffered, the step left is in the architecture: the arbiter would write
back or forward a saved word one ``clk_div4`` cycle after the cycle that holds the save, with a
multicycle path through the ``ctx_save_data`` pins. That shortens the forwarding window from five
``clk_div4`` cycles to four, so it needs the review, the cycle model and the specification first.
