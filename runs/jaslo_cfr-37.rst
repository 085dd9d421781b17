jaslo_cfr runs 37 and 41 to 44: the gearbox's FIFO control at mid-height
=========================================================================

.. image:: jaslo_cfr-41.png
   :width: 320

Run 41 after 30 extra iterations of its second route (``congestion-30.rpt`` drawn on run 37's
repaired database): partitions grey, SRAMs blue, the 69 overflowing gcells red. They sit at the
north SRAM group's pin edge and the west column's spine edge beside it.

Run 35's worst setup paths at SS were 64 enables of the gearbox's gate clones on ``clk_div2``
(-120.2 ps on its second route). The path starts at a valid flag of the packed word
(``u_gearbox.word[264]``, ``clk_core``), runs through the decode of ``store`` and of each entry's
gate enable at the spine's south end (y 12 to 34 um), and then up the spine through four repeaters
to a clone at the north end (y 369 um), about 350 um in one ``clk_core`` period. Global placement
had left the FIFO's control next to the drop counter, which the APB side reads at the south end,
while the clones stand beside their entries' registers along the whole spine.

Since 45c3a0c, ``spine_pull.tcl`` takes the fan-in of the five entry gates' and the port gate's
enables and of the count, pointer and valid registers, back to the registers that start it, and
moves those cells to the clock zone at mid-height before legalization, so that no clone is more
than half the spine from them. The gearbox is flattened before ABC, so its logic has no names and
is found by connection.

Run 37 builds that flow from run 34's floorplan (the RTL of 39f992b) in a worktree at 45c3a0c,
placement to the first route and its repair on four threads. Runs 41 to 44 are second routes of its
repaired database in scratch work folders, each with one setting changed from outside.

Placement, tree and first route
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 34 (and 35, its tree)
     - Run 37
   * - cells moved into the spine, gearbox control cells moved to mid-height
     - 812, none
     - 812, 96
   * - setup at SS after the tree (placement estimate)
     - +0.3 ps
     - +0.2 ps
   * - hold at SS, FF after the tree
     - -13.8 ps (3), -38.6 ps (90)
     - -3.6 ps (1), -13.7 ps (32)
   * - cells, share of the rows after the tree
     - 44,271, 68.3%
     - 44,264, 68.4%
   * - first route (no extra iterations): overflow, wirelength
     - 162,805 tracks, 1,205,025 um
     - 171,388 tracks, 1,214,192 um
   * - setup at SS on the first route, after repair_design (buffers), after repair_timing
     - -214.2 ps, -254.2 ps (432), -78.9 ps
     - -180.1 ps, -231.6 ps (457), -1.9 ps
   * - repair buffers over the partitions, taken out
     - 34
     - 33

After the pull the control stands at x 126 to 133 um, y 191 to 196 um on the legal placement. The
repair on the first route then ended at -1.9 ps, where run 35's ended at -78.9 ps.

Second routes
-------------

.. list-table::
   :header-rows: 1

   * - Run
     - Second route
     - Overflowing gcells after 10, 20 and 30 iterations
     - Outcome
   * - 37
     - as committed, 100 iterations given from outside
     - 993
     - stopped at iteration 19 to free the machine for the runs below
   * - 41
     - no M5 stripes beside the SRAM column, 100 iterations
     - 574, 134, 69
     - stopped at iteration 32, since 100 iterations would not end in the session
   * - 42
     - no M5 stripes, 20 iterations
     - 574, 134
     - 396 tracks of overflow (325 on M6), 1,584,643 um; setup at SS -542.6 ps after the balance
       and -258.0 ps after the sizing (695 cells), TNS -28,808.9 ps on 321 endpoints; hold +9.2 ps
       at SS
   * - 43
     - as committed (stripes on M3 and M5), 30 iterations
     - 993, 602, 221
     - 376 tracks of overflow (317 on M6), 1,682,809 um; setup at SS -1,771.8 ps after the balance
       and -1,670.5 ps after the sizing (1,031 cells), TNS -62,972.8 ps on 445 endpoints; hold
       +10.2 ps at SS, -8.0 ps at FF (21)
   * - 44
     - as committed, 40 iterations
     - as run 43 to iteration 30
     - stopped at iteration 19, since it could not end in the session

Run 42's second route undid the pull's gain. Its worst path is again a clone enable (-258.0 ps,
``clock_gate_clone_507/ENA``), now from the decode at mid-height: the repeater of the first
route's repair drives 22 clones and 177 fF, and the last stretch of wire to the clone takes 443 ps
at 1,332 ps of slew, because the second route took the net round the spine's congestion. Every
other class got worse as well (``bank_load`` -245.8 ps against -97.4 ps in run 35, ``open_leaf``
-224.8 ps against -67.4 ps), so the loss belongs to the route with 20 iterations and without the
M5 stripes, not to the pull. Run 42 missed both bars for detailed routing (overflow, and setup
within 20 ps), and its detailed route was stopped before its first iteration.

Slices held in their rows, a placement probe
--------------------------------------------

On run 34's legal placement, whose global placement run 37 repeats, the crossbar slices of rows 0
and 1 overlap: 630 of row 0's 1,635 slice cells stand at y 200 to 300 um, below its partitions, and
255 of row 1's at 300 to 340 um, above its own. Holding every slice cell within its row's height
after global placement, then legalizing (run 37's ``3_3_place_gp.odb`` in a scratch session, 1,726
cells moved, not taken further), raised the nets that cross the spine's cuts (``spine_cuts.tcl``)
instead of lowering them:

.. list-table::
   :header-rows: 1

   * - Cut (um)
     - 122
     - 193
     - 240
     - 265
     - 289
     - 336
   * - Legalized as placed
     - 1,802
     - 1,816
     - 2,229
     - 2,273
     - 2,082
     - 1,208
   * - Slices held in their rows
     - 2,364
     - 1,842
     - 2,291
     - 2,388
     - 2,427
     - 1,190

This agrees with run 12, where slices fixed beside their rows drew every lane through each row's
band. The lanes along the spine, 512 load and 512 write-back wires beside each SRAM group by the
track budget, are what fill it, and only fewer lanes (for example 64-bit lanes over two
``clk_div4`` cycles, an architecture change with its own review) would free the M6 crossings at
the spine's edges.

Run 43 shows where the loss comes from. Its worst path is the same enable net as run 42's: the
repair on the first route left ``clone29587`` (a BUFx24 at mid-height) driving the enables of 22
gate clones of entry 3 along the spine. On the unrippled first route that net was short enough; on
the second route it carries 258.8 fF and the wire to ``clock_gate_clone_469`` takes 1,451 ps at
4,370 ps of slew, and the sizing that follows may not buffer. The enables of the gate clones need a
buffer tree of their own, built with the clones in the tree stage, before any route: a net that
spans the spine with 22 loads depends on whatever detour the second route gives it. Run 43 had
more overflow than run 35 after 30 iterations (221 gcells against 228 at its 30th, 376 tracks at
the end), so it was not taken to detailed routing either.

