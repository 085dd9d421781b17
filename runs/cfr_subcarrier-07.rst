cfr_subcarrier run 07: the stop guard rule on the frozen RTL
=============================================================

.. image:: cfr_subcarrier-07.png
   :width: 320

The partition was rebuilt from synthesis on the RTL of dd5e9ff, whose only partition change is in
``cfr_burst_control.sv``: a new G now cancels a save or resume that falls on the edge after it, so
that ``stop_guard`` passes. The flow, its settings and the floorplan are those of run 06. ``make
views-cfr_subcarrier final-cfr_subcarrier SUBCARRIER_CORES=6`` ran while the top's placement and
clock tree ran beside it. The tree step took 4 min 6 s, global route 10 min 16 s and detailed route
23 min. The sign-off run was ``signoff run signoff/cfr_subcarrier.toml -j 6 --record`` (20 min).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 07
   * - setup WNS at SS, sign-off (ps)
     - +8.5
     - -4.4 (9 endpoints, -18.9 ps in all)
   * - setup WNS at TT / FF, sign-off (ps)
     - 
     - +76.6 / +115.3
   * - hold WNS at SS / TT / FF, sign-off (ps)
     - +19.8 / +12.2 / +6.8
     - +18.4 / +11.6 / +7.4
   * - clock arrival at SS, flow, late min / mean / max (ps)
     - 171.3 / 184.9 / 195.0
     - 174.1 / 186.2 / 194.9
   * - cells, SLVT share
     - 50,010, 7.4%
     - 50,400, 7.7%
   * - cell area, utilization
     - 5,974 um2, 59.7%
     - 6,004 um2, 59.6%
   * - synthesized cells (sign-off)
     - 43,700
     - 44,037
   * - static drop, power at TT
     - 0.37%, 21.1 mW
     - 0.35%, 21.16 mW
   * - DRC, judged rules
     - 0
     - 0

The verdict is ``SIGNOFF FAIL`` with 24 checks passed and two failed:

::

   FAIL  slack   setup/func/SS: -0.004403 ns (at least 0), rst_core_n to
         u_timing_filter/rate[4]$_SDFF_PN0_/D; 9 of 4674 endpoints miss, by 0.0189 ns in all
   FAIL  gatesim nothing fails under the pending row cfr_subcarrier:gatesim:*/test=stop_guard,seed=12:
         remove the row

Diagnosis
---------

- All nine setup misses start at the ``rst_core_n`` port, whose input budget leaves the reset
  tree little room, and end at synchronous resets of the loop filters' rate registers. Run 06 met
  the same paths by 8.5 ps. The flow's own report after routing gave -4.4 ps too, so the route
  itself, not extraction, moved them. An ECO on the routed database (resizing the reset buffers)
  is the next step. It has not been written.
- Every gate-level run passes now, ``stop_guard`` included, so its pending row is deleted.
- Bench, coverage (100% of lines, 93.7% of branches at this level) and mutants (one survivor at
  ``cfr_pilot_correlator.sv:95``) pass, and so do LVS, DRC, equivalence, crossings, the grid and
  IR drop.

The views in ``build/flow/cfr_subcarrier/views`` were written again from this database, one corner a
session. They give an insertion of 145.2 ps at SS (132.5 to 157.9 ps). The top's clock tree of run
``jaslo_cfr-07`` was balanced on run 06's views (142.6 ps), since it ran before these existed.
