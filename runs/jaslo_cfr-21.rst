jaslo_cfr run 21: SRAM clocks lifted with their registers, repair in the routing session stopped
===============================================================================================

Run 21 was the committed flow of 517f870 from synthesis, with ``GRT_REPAIR_DESIGN=1``. It changed
one thing against run 20: every SRAM clock pin is a balance group of its own. It was stopped in the
repair that follows the first global route, because that repair was far too slow in the routing
session. It decided two flow changes and gives the clock tree figures of the lifted SRAMs. Three
trials on the side, on run 19's and run 20's databases, are recorded here too.

SRAM clock pins
---------------

Run 20's sign-off put the write lanes (``ctx_save_data`` of a partition, through the crossbar rows,
into an SRAM's ``wd_in``) at -591.1 ps of setup at SS. On those paths the SRAM clocks at 455.8 ps
(bank 1), while the ``clk_div4`` registers' mean is 543 ps and the launching partition registers sit
near 557 ps. The SRAM pins were hung on the nearest leaf net after the tree, but the balance only
counted registers. Where a leaf also clocked registers, those were delayed at their own pins and the
SRAM stayed at the leaf's arrival. The same pins set ``clk_div4``'s skew (140.6 ps) and the crossing
skew (-98.5 ps) in ``make clock-check``.

Each SRAM clock pin is now a group of its own, entered at the pin, and aimed at the family's goal
like any register group (``clock_procs.tcl``). At the tree stage, on the placement estimate at SS:

.. list-table::
   :header-rows: 1

   * - ``clk_div4`` groups after the lift
     - Run 19 (same flow otherwise)
     - Run 21
   * - groups
     - 170
     - 180 (10 SRAM clock pins added)
   * - least, mean, greatest
     - 488.0, 506.3, 576.8 ps
     - 480.7, 505.2, 564.1 ps
   * - SRAM clock pins
     - not balanced
     - 480.7 (``u_entry_low/rclk``) to 555.9 ps
   * - clock delay buffers inserted
     - 1,151
     - 1,180

After the four repair sessions the tree summary reads setup -67.3 ps at SS on
``u_eq_port/sample_e0[488]`` (run 19: -67.1 ps), hold -54.1 ps at SS on
``u_arbiter/resume_seen[0]`` (run 19: -31.2 ps) and -40.1 ps at FF, with 41,319 cells (40,788). The
write lanes show only on routed parasitics, so their gain was not measured in this run.

The fakeregfile write clocks (``wclk`` on ``pclk``) did not appear among the ``pclk`` groups (77
before and after), and are not balanced. Their paths are bounded crossings from ``pclk``.

First global route
------------------

The first route, with the stripes beside the SRAM column, took 102 minutes (75 in run 20) and ended
with a total of 118 overflowing tracks, 113 of them on M6. The congestion reports after 10, 20, 30
and 40 extra iterations named 498, 83, 40 and 3 gcells (448, 48, 4 and 1 in run 20).

::

    M6             2695073        802609           29.78%             2 /  0 / 113
    Total          7254762       2382963           32.85%             3 /  3 / 118
    [INFO GRT-0018] Total wirelength: 1526360 um
    [INFO GRT-0303] Global routing runtime = 01:42:23

Repair in the routing session
-----------------------------

``repair_design`` then started in the same session, on the router's own routes. It took 16 minutes
for its first 3,000 of 44,211 nets (183 buffers), where the same repair on run 20's routes, in a
fresh session that read them back from the database, took about 10 minutes for all of them. At
that rate it would have run for about four hours, and the stage had not yet written a database, so
the run was stopped and its first route lost.

The stage now runs in sessions (9d63ec8): the first route is written as ``5_1_0_grt.odb``, and the
repair and the clock balance start from it in a session of their own (``route_balance.tcl``). A
change to either no longer repeats the first route.

Trials beside the run
---------------------

**Hold on the global routes.** On run 20's global-route database (after its balance), hold was
repaired once more in two sessions, at FF and then at SS, with the setup margins of the tree's
repair (``route_hold.tcl``, c617004):

.. list-table::
   :header-rows: 1

   * - Global-route parasitics
     - Hold at FF
     - Hold at SS
     - Setup at SS
     - Buffers
   * - before
     - -43.6 ps
     - -3.3 ps
     - -483.8 ps
     -
   * - after the FF session
     - -21.5 ps (``eq_error[223]``)
     -
     -
     - 206
   * - after the SS session
     - -4.3 ps (``u_clock_gen/run_history[1]/SI``, a kept net)
     - +3.9 ps
     - -483.8 ps
     - 135

Each session took under two minutes. Run 20's routed ECO, which can only swap Vt, had left hold at
-41.1 ps at FF. The two sessions are now part of the global-route stage.

**Router options.** A first route of run 19's tree with ``-resistance_aware
-critical_nets_percentage 10`` reported the same congestion after 10 to 40 iterations as run 20's
(448, 48, 4, 1) but ended with a total of 3 overflowing tracks instead of 99, in 105 minutes. Its
worst setup at SS before any repair or balance was -487.2 ps, on the same kind of write lane
(``u_subcarrier_3/ctx_save_data[69]`` into bank 3), with 672 ps of slew at the partition pin. The
options were not taken: they bring no setup and lengthen the stage. ``-use_cugr`` finished in 22
seconds with 39,542 tracks of overflow and the strips' M5 at up to 370%, so it does not honour the
stripes, and was not taken either.

**Clock pin slew.** Sign-off's clock slew item (60 ps at TT) failed on run 20 with 171.3 ps and 257
of 6,504 register clock pins. All of them sit on 23 leaf nets with 60 to 150 um of wire, mostly on
M2 to M4: the last stage of a delay chain driving a whole group of 14 to 23 registers (144 pins),
clock gate clones of 10 to 13 registers over about 50 um (72 pins), and three leaf buffers behind
long ``clk_div4`` trunks. Leaf nets, which clock registers, are routed on the signal layers, since
the clock layer rule covers only nets that drive buffers and gates. On run 21's placed database a
tree stage with clones of at most 8 registers within 20 um, sink clusters of 16 within 30 um and a
BUFx12 at the registers' centre after each delay chain gave 0 register clock pins over 60 ps at TT
on the placement estimate (worst 40.6 ps, 43.4 ps with the leaf nets estimated on M2 to M4), against
112 over for run 21's own tree. That change is being routed in run 23.

Not run
-------

The repair, the balance, detailed routing and sign-off. No routed figure comes from this run.
