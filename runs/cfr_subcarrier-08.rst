cfr_subcarrier run 08: setup repaired to 20 ps
==============================================

.. image:: cfr_subcarrier-08.png
   :width: 320

Run 07 missed setup at SS by 4.4 ps on nine paths from ``rst_core_n``, which it had met at global
route with the 5 ps margin of the repair. This run restarts from run 07's placement (RTL of
dd5e9ff) with ``SETUP_SLACK_MARGIN = 20`` in ``backend.mk`` and nothing else changed: ``make
final-cfr_subcarrier views-cfr_subcarrier SUBCARRIER_CORES=6``. Its first detailed route was ended by
mistake at 40% together with another job's, and was run again from the same guides. Detailed routing
converged to no violation. The views were written again, one corner a session.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - setup WNS at SS, sign-off (ps)
     - -4.4 (9 endpoints)
     - +16.8 (``slot_guard`` to ``u_timing_nco/timing_phase[18]``)
   * - setup WNS at TT (ps)
     - +76.6
     - +98.1
   * - hold WNS at SS / TT / FF, sign-off (ps)
     - +18.4 / +11.6 / +7.4
     - +18.3 / +11.5 / +8.5
   * - cells, SLVT share
     - 50,400, 7.7%
     - 50,420, 11.6%
   * - cell area, utilization (flow)
     - 6,004 um2, 59.6%
     - 6,005 um2, 59.6%
   * - static drop VDD / VSS, power at TT
     - 0.35%, 21.16 mW
     - 0.35% / 0.34%, 21.26 mW
   * - coverage lines, branches; mutants
     - 100%, 93.7%; 29 of 30
     - 100%, 93.7%; 29 of 30, 20 of 20 control
   * - DRC, judged rules
     - 0
     - 0

The first sign-off run (``signoff run signoff/cfr_subcarrier.toml -j 5 --record``, 20 min) passed 25
checks and failed one:

::

   FAIL  slack  pending/setup/func/SS: nothing fails under the pending row
         cfr_subcarrier:slack:setup/func/SS: remove the row

The row was removed and sign-off run once more on the same database (``-j 4 --record``, 36 min
beside the top's sign-off parts). It ended in ``SIGNOFF PASS cfr_subcarrier: 26 passed``, with frozen,
macros, antenna, rebuilt, levels, goals, faults and record not applicable.

The margin cost 20 more resized and SLVT cells (SLVT 7.7% to 11.6% of cells, well within 25%).
``make scan-check-cfr_subcarrier`` shifts the routed netlist's four chains (SCAN PASS, 583 and three
of 584 flops). The top's run ``jaslo_cfr-08`` merges this run's GDS and reads
its views.

Rebuilt from the partition's unchanged RTL and scripts in another build folder on 2026-12-28
(``make final-cfr_subcarrier views-cfr_subcarrier``, 8 threads, 61 min to the routed views), the run
gave the same figures: 50,420 cells, 6,004.8 um2 (59.6% of the core), setup +16.8 ps at SS and hold
+18.3 ps at SS and +8.5 ps at FF in the final summaries. Sign-off on that rebuild (``-j 6``, 40
min beside the top's detailed route) ended in ``SIGNOFF PASS cfr_subcarrier: 27 passed``, with setup
+16.8 ps and hold +8.5 ps, as before.

Rebuilt once more on 2026-12-29, on a machine whose build folder had been emptied, from the
checkout of 267d8ac (``make final-cfr_subcarrier views-cfr_subcarrier``, 8 threads, 42 min from
synthesis to the routed views), the run gave the same figures again, and the routed picture above
came out byte for byte the same. Sign-off on it (``-j 3``, 78 min beside the top's flow, not
recorded to ``runs/signoff.csv``, whose figures it equals) ended in::

   figures: ... setup_slack_ns=0.016757 hold_slack_ns=0.008516 timed_endpoints=9760 ...
   SIGNOFF PASS cfr_subcarrier: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The top's run ``jaslo_cfr-52`` reads these views and merges this GDS.
