jaslo_cfr run 18: clock trees balanced again on the global routes
=================================================================

.. image:: jaslo_cfr-18.png
   :width: 320

The global-route database with the detailed router's 2,564 markers after its eleventh iteration
(red), drawn by ``flow/jaslo_cfr/picture.tcl`` from the router's report.

Cause
-----

Run 16 routed globally without overflow, but on its global routes hold missed by 100.6 ps at SS
and 104.6 ps at FF (1,988 endpoints), and the ``clk_div2`` and ``clk_div4`` register arrivals
spread over 149 and 188 ps, against 47 and 98 ps on the placement estimate that the tree was
balanced on (run record ``jaslo_cfr-16``). About ten trunk nets, each driving 130 to 210 um of
spine from one buffer, were routed out over the partitions and back at 1.5 to 2.5 times their
length, and the delay buffers that had balanced the groups on the estimate made the late branches
later still. Shorter trunks at tree time did not keep the arrivals (run 17).

Fix
---

The global-route stage now balances the trees a second time on the global routes' own parasitics,
at SS, before the guides are written (``flow/jaslo_cfr/clock_balance.tcl``, called from
``global_route.tcl``).

- Every clock net that feeds only buffers and gates, spans more than 100 um and has more than
  50 ps of wire gets a BUFx12 SLVT repeater halfway along the straight line to its far sinks, one
  for each side of its driver, and the change is routed incrementally.
- Each register group's floor is its arrival less its chain of delay buffers. The goal is the
  floor that nine groups in ten reach, capped at 500 ps as in ``clock.tcl``, and the equalizer's
  port registers and the partition pins keep their own goals.
- In two rounds, late groups lose stages of their chain and early groups gain stages. Each round
  is legalized, routed incrementally and measured again, and any overflow stops the stage.

The functional constraints also gained one exception (commit 8b7daf1). The arbiter's
``bank_load`` and ``load_select`` change only on ``clk_div4`` edges, and a partition takes
``ctx_load_data`` only with ``ctx_load``, which is high in phase 1 alone, so those paths are timed
over two ``clk_core`` cycles for setup and on the launch edge for hold. The assertions behind the
rule run in ``make load-phase-check``.

The run
-------

Run 18 took run 16's clock-tree database (``4_cts.odb``, run 15's synthesized netlist on the RTL
of af89089, flow of 562de74) through the global-route stage of dc333eb on 2 threads. Its first
global route repeated run 16's exactly (1,343,032 um, no overflow after 15 extra iterations). The
balance step placed 22 trunk repeaters, added 255 delay buffers and removed 58 in 132 s, and every
incremental route ended without overflow (1,341,920 um). Figures from the stage summaries, one
corner a session, functional constraints of 616f8c0, global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 18
   * - setup at SS, WNS / TNS (ps), failing endpoints
     - -235.3 / -23,039, 418
     - -201.1 / -12,980, 444
   * - hold at SS, WNS (ps), failing endpoints
     - -100.6, 545
     - -18.8, 7
   * - hold at FF, WNS (ps), failing endpoints
     - -104.6, 1,988
     - -24.5, 101
   * - register arrivals at SS, ``clk_core`` / ``clk_div2`` / ``clk_div4``, mean (ps)
     - 455.8 / 554.9 / 552.6
     - 447.8 / 495.7 / 505.6
   * - the same, least to greatest (ps)
     - 99.6-614.3 / 470.3-619.3 / 485.9-674.2
     - 99.6-547.1 / 476.7-525.5 / 468.4-567.8
   * - partition clock pins at SS (ps)
     - 416 to 490
     - 355 to 366
   * - clock tree cells
     - 1,360
     - 1,579

The ``clk_core`` range includes the divider's flops (about 100 ps) and the equalizer's port
registers, which the tree aims at 400 ps. The other 710 ``clk_core`` registers lie between 482 and
519 ps. The worst setup endpoints by clock are the ``clk_core`` to ``clk_div4`` crossings into the
arbiter and the MAC report (``u_context/u_arbiter/reported[4]``, -201.1 ps), the partition drive
registers (``clk_core``, -85.6 ps) and a gearbox clock gate enable (``clk_div2``, -40.5 ps). Read
on a copy of the same stage, about 220 failing endpoints are ``eq_sample`` inputs (to -52 ps),
against 14 in run 16, because the equalizer's registers now clock nearer their 400 ps goal while
their budget counts from the registers' mean arrival.

Detailed routing was started from these guides although setup at SS is outside the 20 ps that the
plan asks, to get the top's first clean routed database.

Detailed routing
----------------

Detailed routing ran from the balanced guides with the flow's settings on 12 threads (run 16 used
8, so the two do not repeat each other exactly), beside two 3-thread jobs. From the router's log
(``Number of violations`` after each iteration)::

   iteration     0       1       2       3      4      5      6      7      8
   run 16   44,703  22,693  24,233  10,434  6,948  5,796  4,731  4,175  3,588
   run 18   45,739  25,254  26,382  11,335  8,187  6,584  5,793  5,200  4,750

   iteration     9      10     11     12     13     14     15     16     17     18
   run 16    3,111  2,361  1,693  1,365  1,027    773    683      -      -      -
   run 18    4,122  2,564  2,116  1,837  1,470  1,179    992    684  1,645    900

The first two iterations took 14 and 20 minutes and the later ones 5 to 10. At the eighteenth
iteration the count rose again, from 684 to 1,645, and fell to 900 at the nineteenth. The route was
ended there to free the machine before the session closed, so run 18 has no routed database, GDS or
sign-off run either. The report after
iteration 5 places the violations where run 16's were, in the spine between 140 and 280 um of
height, and most of them (4,480 of 6,584) within 10 um of the spine's west edge, where the west
column's pins meet the arbiter's rows. The rest lie on the east side of the SRAM column
(x = 140 to 150 um).

.. list-table::
   :header-rows: 1

   * - Kind (iteration 5)
     - Markers
   * - end-of-line keep-out
     - 2,846
   * - short
     - 1,776
   * - metal spacing
     - 738
   * - end-of-line spacing
     - 655
   * - cut spacing and cut shorts
     - 569

By layer they are M3 2,371, M2 1,791, M4 954, M5 763, vias 569, and M6 and M7 134.

After the eleventh iteration 2,290 of the 2,564 markers involve nets of the arbiter
(``u_context/u_arbiter``). Of all the markers, 1,720 lie at x = 110 to 125 um, between the west
column's pins and the SRAM column, and 840 at x = 140 to 150 um on the other side of the SRAMs,
nearly all between 160 and 280 um of height, where the arbiter's rows stand beside the clock zone
and the north SRAM group.

Cell density does not explain the markers. Measured in bins of 5 by 20 um on the global-route
database, the cells fill 45 to 62% of the strip between the west column and the SRAMs at 160 to 280
um of height (40 to 51% of a bin's area with the arbiter's cells alone), while bins at the spine's
ends fill 77 to 94% and carry no marker. The markers follow wiring demand instead: that 11 um strip
carries the west column's context pins on its west side, the SRAMs' pins on its east side and the
arbiter's rows between them. Spreading the arbiter's cells is therefore not the next step. The track
budget of the spine (``doc/floorplan.rst``) and the bank buses' layers are.

Hold ECO stage
--------------

The make rule for ``5_route.odb`` now runs a scripted ECO between the detailed route and the fill
(``flow/jaslo_cfr/eco.tcl``, one corner a session). It reads the routed database's extracted SPEF
(written, then read back over the placement estimate, which gives sign-off's figures where timing on
the extraction in the same session did not), lists the hold misses under the flow's 10 ps margin
at FF and SS, and swaps LVT and SLVT cells on their paths to RVT where setup at SS keeps 20 ps and
slew stays under 320 ps. The kit's three Vt libraries differ only in their Vt layers, so no wire
moves. Delay stages were tried first on a copy of the partition's routed database, but this
router started on a routed database reroutes the whole design (pin access on every instance and a
full first iteration), which would cost a full detailed route of the top.

.. list-table::
   :header-rows: 1

   * - Hold ECO, one session a corner
     - Before
     - After
   * - run 09's routed database, hold at SS (WNS ps, TNS ns, endpoints)
     - -170.9, -20.8, 476
     - -171.4, -13.8, 318
   * - the same at FF
     - -176.0, -48.8, 1,279
     - -176.0, -38.9, 1,045
   * - run 18's global routes, hold at FF
     - -24.5, -0.52, 101
     - -24.5, -0.13, 16
   * - run 18's global routes, setup at SS (ps)
     - -201.1
     - -201.1

It swapped 1,560 cells on run 09's database and 702 on run 18's global routes. The misses that it
leaves are mostly scan shift paths whose only cell is the launching flop, which need a delay stage
and so a new route. It has not run on a routed database of the current flow, since neither run 16
nor run 18 finished detailed routing.

