jaslo_cfr run 55: run 54 again from a clean build, with its sign-off
===================================================================

Run 55 repeats run 54 (the RTL of cfe3613, with all seven mends) from a build folder that the
replaced machine had left empty, with the same commands and thread counts, at the checkout of
45c1e49 (the flow of 6a5c6f9 and the RTL of cfe3613). The partition was rebuilt with ``make
TOP_VIEWS=routed SUBCARRIER_CORES=8 final-cfr_subcarrier views-cfr_subcarrier`` (46 minutes,
beside the top's Yosys run), and the top ran:

::

   make TOP_VIEWS=routed TOP_CORES=12 place-jaslo_cfr
   make TOP_VIEWS=routed TOP_CORES=13 TOP_ROUTE_ITERATIONS=10 cts-jaslo_cfr grt-jaslo_cfr
   make TOP_VIEWS=routed TOP_CORES=14 DETAILED_ROUTE_END_ITERATION=15 ROUTE_READY_STRICT=0 \
       route-jaslo_cfr final-jaslo_cfr

The partition gave run ``cfr_subcarrier-08`` once more (50,420 cells, setup +16.8 ps, hold
+18.3 ps at SS and +8.5 ps at FF in its final summaries). Placement took 11 minutes and the tree
stage with both global routes 27. Every figure of run 54's record up to the end of detailed routing
came out the same: the tree stage at 0.0 ps and -12.4 ps with 44,340 cells, 717 tracks over after
the second global route, -118.5 ps and -34.7 ps on the global routes with 44,946 cells, and the
same violation count after each of the 16 detailed-route iterations, ending at 982. The detailed
route took 3 h 23 min on 14 threads, and with the routed ECO and the finish the stages after the
global routes took 3 h 38 min.

The routed ECO swapped 808 cells to RVT for hold (SS hold -43.6 ps to -34.3 ps) and 660 for
setup (264 to LVT, 396 to SLVT; SS setup -232.1 ps to -174.6 ps, failing endpoints 705 to 442),
kept 656 of 660 setup swaps at FF, and left 3,017 pins over the slew limit and 46 over capacitance
at SS. The final summaries read setup -174.6 ps at SS (``clk_div2`` at a gate clone enable and
``clk_div4`` at ``u_context/u_arbiter/stop_held[5]``, ``clk_core`` -147.5 ps at ``eq_error``) with
443 failing endpoints, hold -34.3 ps at SS and -32.6 ps at FF, 44,946 cells, 69.0% of the rows.

The picture of the final database came out byte for byte the same as run 54's:

.. image:: jaslo_cfr-54.png
   :width: 320

Sign-off
--------

The partition's sign-off (``signoff run signoff/cfr_subcarrier.toml -j 2 --record``, 108 minutes
beside the top's flow) ended in::

   figures: ... setup_slack_ns=0.016757 hold_slack_ns=0.008516 timed_endpoints=9760 ...
   SIGNOFF PASS cfr_subcarrier: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

Its recorded rows equal those of run 54's partition sign-off in ``runs/signoff.csv``.

The top's sign-off (``signoff run signoff/jaslo_cfr.toml -j 12 --record``, 39 minutes) recorded
the same rows as run 54's and ended in::

   figures: ... cell_area_um2=6951.2 wire_length_um=1.3188e+06 power_mw=216.51 period_ns=0.94118
   setup_slack_ns=-0.17463 hold_slack_ns=-0.04976 timed_endpoints=34346 ...
   SIGNOFF FAIL jaslo_cfr (not signed off): 17 passed; failed: gatesim, equiv, rtl, structure,
   constrained; open: crossings, routing, drc, lvs, slack, clocks, electrical; not applicable:
   frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 55
   * - gatesim, equiv, rtl, structure, constrained
     - every item passes; each fails only on its pending row, kept from run 28's clock gate clone
       without a clock, which nothing fails under now (rows removed)
   * - crossings
     - one item fails: the synchroniser entry names ``u_context.u_schedule.current_entry[6]``,
       which no longer crosses since the STATUS entry reaches ``pclk`` through ``entry_gray``
       (81ae766). With the name removed from the configuration, ``--only lock,design,crossings``
       on the same database passes every item but the stale pending row
   * - routing
     - 30 of 34 items fail on 963 violations, shorts on M2, M3 and M6 (55, 61, 64), M3 spacing
       (107) and end-of-line keep-outs on M2 to M6, all at x 110 to 140 um
   * - drc
     - 8 of 11 items fail: M4.S.2 (24), M5.S.2 (34), M6.AUX.3 (8), M6.S.1 (18), M6.S.2 (16),
       V4.S.1-2-3 (6), V5.S.1-2-3 (17), V6.S.1-2-3 (1), at the routing violations
   * - lvs
     - 93 shorts, those of the unfinished route
   * - slack
     - 10 of 42 items fail: setup -174.6 ps at SS (443 endpoints, ``guard_events`` to
       ``stop_held``) and -7.1 ps at TT (14); hold -34.3 ps at SS, -21.5 ps at TT, -32.6 ps at FF
       (550, ``eq_sample``); shift hold -20.9 ps at TT and -49.8 ps at FF (469,
       ``ctx_save_data`` to ``wd_in``); shift output hold on ``eq_error`` -21.4, -24.4 and
       -31.9 ps
   * - clocks
     - port skew on ``clk_core`` 55.2 ps at SS against 47.1 ps (134 of 834 port registers); clock
       slew 93.5 ps at TT against 60 ps at 14 pins
   * - electrical
     - slew: 3,017, 1,444 and 1,110 pins over at SS, TT and FF; capacitance: 46 to 49 pins
   * - bench, coverage, mutants
     - 16 of 16; lines 99.50%, branches 97.01%; 28 of 30 caught, 19 of 20 control
   * - ir, power, grid, macros, levels, goals and the rest
     - pass; IR drop 1.09% on VSS and 1.04% on VDD, power 216.5 mW at TT

Own checks
----------

``make -k TOP_VIEWS=routed scan-check flat-timing clock-check eq-reference slvt-share
utilization`` on the final data of both levels:

- ``scan-check``: SCAN PASS, 4 chains of the partition and 36 of the top.
- ``clock-check``: insertion passes; skew at SS 150.3 ps on ``clk_core``, 58.9 ps on
  ``clk_div2``, 127.8 ps on ``clk_div4`` and 120.9 ps at crossing pairs; at FF 93.4, 62.6,
  111.3 and 86.7 ps. Fails (three misses at SS, two at FF).
- ``flat-timing``: func setup at SS -147.4 ps on ``clk_core``, -174.6 ps on ``clk_div2`` and
  ``clk_div4``; func hold -7.4 ps at SS and -13.5 ps at FF on ``clk_core``, -30.2 ps at FF on
  ``clk_div4``; shift hold -10.6 ps at SS and -44.2 ps at FF. Fails.
- ``eq-reference``: at SS, ``eq_error`` setup -6.1 ps (2 of 320) and ``eq_sample`` hold -41.3 ps
  (504 of 513). Fails; FF passes.
- ``slvt-share``: partition 11.6%, top 21.8%, block 12.6%. Passes.
- ``utilization``: partition 60.0%, top 51.6% of its free area (69.0% of its rows), channels at
  most 1.37 um. Passes.

``four-state`` and ``load-phase-check`` were not run on this build; both passed on the RTL of
cfe3613 on 2026-12-30.
