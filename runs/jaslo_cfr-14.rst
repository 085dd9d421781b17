jaslo_cfr run 14: partition clock drive in two branches, taken to detailed routing
=================================================================================

.. image:: jaslo_cfr-14.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

Run 13's placement (RTL of ba5f40a, the new grid, row slices left to global placement) was taken
through the clock tree again on commit 11d2efd: the partition clock pins are driven through one
branch buffer per half of the stack, the family's goal is capped at 500 ps with the equalizer port
registers at 400 ps, and hold repair leaves only the clock generator's internal nets untouched.
Then global routing and detailed routing to the end, with antenna repair, on 8 threads. The run was
started before the two RTL fixes of 4987172 and 2cbdab9, so its netlist does not have them.

Clock tree and global route
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 13
     - Run 14
   * - global route overflow after the tree (tracks)
     - 16,727
     - 6,062
     - 6,198 (5,580 on M6)
   * - setup at SS on the global routes (ps)
     - not recorded
     - -130.6
     - -155.3 (610 endpoints, ``u_subcarrier_5/ctx_load_data[111]``)
   * - hold at SS on the global routes (ps)
     - not recorded
     - -437.3
     - -15.2 (28 endpoints)
   * - mean arrival at SS, ``clk_core`` / ``clk_div2`` / ``clk_div4``, tree estimate (ps)
     - 493.3 / 495.6 / 495.5
     - not recorded
     - 459.5 / 485.8 / 507.8
   * - the same on the global routes (ps)
     - 535.8 / 588.1 / 682.8 (after routing)
     - 470.1 / 579.4 / 540.6
     - 468.6 / 516.7 / 523.1
   * - partition clock pins at SS, estimate and global routes (ps)
     - 295 to 328, 387 to 424 (routed)
     - 347 to 376, 405 to 428
     - 353 to 357, 408 to 453
   * - delay buffers in the tree, hold buffers
     - 1,664, 3,313
     - not recorded
     - 1,258, 650

With clock nets held to M5 to M7, the divided trees arrive 15 to 31 ps later on the global routes
than on the tree's estimate, against up to 187 ps after routing in run 09. The branch buffers did
not bring the partition pins earlier on the estimate (353 to 357 ps against 347 to 376), and on
the global routes they still arrive 55 to 95 ps later than estimated, so the partitions' registers
clock near 560 to 600 ps against the 400 ps planned. The divided trees reach their registers at
395 to 551 ps before any delay is added, so the family's goal stays at the 500 ps cap and the
equalizer port registers at 400 ps sit 60 ps before the mean, which costs input setup at SS
(``sample_e0``, -56.4 ps on the tree's estimate). Both need the tree itself to be faster.

Detailed routing
----------------

From the router's log (``Number of violations`` after each iteration)::

   iteration 0   52,830
   iteration 1   30,485
   iteration 2   31,681
   iteration 3   15,530
   iteration 4   11,610
   iteration 5    9,885
   iteration 6    8,686
   iteration 7    8,156

Run 09 stopped after two iterations at 93,622. The last three iterations took off 10 to 15% each,
so the route was not converging toward zero, in line with the 6,198 tracks of overflow that it was
started with. It was stopped after the eighth iteration (2 h 15 min on 8 threads, 24 GB peak, beside
the landing checks and run 15), so this run has no routed database, GDS or sign-off run. Before
detailed routing is tried again, global routing must reach zero overflow (track budget in the
floorplan notes).
