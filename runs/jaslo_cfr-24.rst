jaslo_cfr run 24: clock leaves sized for slew
=============================================

Run 24 is run 23 with the clock tree changed for slew at its leaves (84a5aeb): gate clones of at
most 8 registers within 20 um (16 within 30 um before), sink clusters of at most 16 within 30 um (24
within 50 um), and a BUFx12 at the centre of a group that the balance delays at its registers'
pins, with the delay chain ahead of it. Same placed database, same global-route stage, no repair on
the global routes.

The cause
---------

Sign-off's clock slew item (60 ps at TT) failed on run 20 at 171.3 ps on 257 of 6,504 register clock
pins. Read again from run 20's database and SPEF, all 257 sit on 23 leaf nets with 60 to 150 um of
wire, mostly on M2 to M4:

.. list-table::
   :header-rows: 1

   * - Driver of the failing net
     - Pins over 60 ps (of its pins)
     - Nets
     - Worst
   * - last stage of a delay chain (BUFx4, LVT) driving a whole group
     - 144 (809)
     - 11
     - 171.3 ps
   * - clock gate clone (ICGx3, SLVT), 10 to 13 registers over about 50 um
     - 72 (3,373)
     - 8
     - 111.7 ps
   * - the arbiter's load gate
     - 7 (277)
     - 1
     - 63.5 ps
   * - leaf buffer of the tree builder behind a long ``clk_div4`` trunk
     - 34 (2,043)
     - 3
     - 153.0 ps

The router keeps the clock layers (M5 to M7) only for nets that drive buffers and gates, so the
nets that clock registers are routed on the signal layers, mostly M2 and M3, at about twice the
resistance of M5. Under about 60 um of wire a leaf stays under 60 ps.

Results
-------

.. list-table:: Global routes, stage summaries and clock pins at TT
   :header-rows: 1

   * - Run
     - Tree cells (clock tree cells)
     - First route: overflow, time
     - Setup at SS
     - Hold SS, FF
     - Register clock pins over 60 ps at TT
   * - 23
     - 41,273 (1,342)
     - 108 tracks, 101 min
     - -488.0 ps (685), TNS -93,200
     - +10.8, +4.3 ps
     - 257 of 6,504, worst 177.6 ps
   * - 24
     - 42,722 (2,381)
     - none, 98 min
     - -371.6 ps (675), TNS -66,236
     - +10.2, -14.4 ps
     - 2 of 6,504, worst 60.4 ps

The clock pins were read with the sign-off corner's libraries (TT) on global-route parasitics, so the
figures are estimates. Routed nets read a median of 1.16 times their estimate in run 20. Gate and
buffer clock pins over 60 ps went from 102 to 204; sign-off counts register pins only.

Run 24 has 685 gate clones (378), 2,142 delay buffers in the tree (1,184) and about 1,500 more cells
after the global routes. Its first global route ended without overflow (472, 63 and 8 gcells after
10, 20 and 30 iterations). ``pclk``'s registers clock at 292.0 ps on the global routes (253.6 ps in
run 23), since its smaller clusters make the tree deeper. Setup at SS improved by 116 ps on the
global routes, on the same write lanes and forwarding paths into ``bank_load``. Run 24 still has the
hold cells on 80 of the 512 SRAM data pins that run 23 shows (the tree's hold repair ran before
d4529a3), and its worst ``wd_in`` path reads -328.2 ps (run 23: -442.5 ps).

Hold at FF on the global routes is -14.4 ps on 102 equalizer inputs, which the FF session left
because of its setup margin (it inserted 6 buffers, the SS session 205).

Detailed route
--------------

Both runs were routed side by side on 7 threads each, to compare how detailed routing begins:

.. list-table:: Detailed-routing violations
   :header-rows: 1

   * - Point in iteration 0
     - Run 20 (12 threads)
     - Run 23
     - Run 24
   * - 30%
     - 11,608
     - 15,273
     - 17,158
   * - 60%
     - 18,670
     - 23,336
     - 27,217
   * - 80%
     - 28,071
     - 33,584
     - 38,255
   * - end of iteration 0
     - 40,024 (13 min)
     - 46,485 (25 min)
     - 51,183 (26 min)

Both routes were stopped there, to end the session's runs. Against run 20, the first iteration has
16% more violations in run 23 and 28% more in run 24, spread over M2 to M5 (run 24: 3,735 shorts on
M3 against 1,527 in run 20 and 2,475 in run 23), far from run 22's 139,453. Run 20 came down to 9
from its 40,024. Whether these two do the same was not shown. Run 24's extra cells show mainly as
M2 and M3 pin access.

Not run
-------

Detailed routing after iteration 0, the ECO, GDS and sign-off. The change is taken into the flow for its
clock slew on the global routes and its clean first route. Its cost in cells and in ``pclk``'s
depth is to be weighed on a routed run.
