cfr_subcarrier run 06: scan output buffers and setup margin
============================================================

.. image:: cfr_subcarrier-06.png
   :width: 320

Sign-off of run 05 failed ``electrical:port_buffers`` on the four scan outputs
and met setup at SS by 0.039 ps. This run starts again from the same placed
database (run 04) with two changes, on 6 threads:

- ``pre_clock.tcl`` (the ``PRE_CTS_TCL`` hook, which also holds the clock wire
  estimate) gives each ``scan_out`` port a ``BUFx4_ASAP7_75t_L`` on a net of its
  own. The chains are stitched after ORFS has buffered the ports, so each port
  shared the net of its last flop's ``QN`` with that flop's functional loads.
  The tree step's legalization moves the buffers into the rows at the pins.
- ``SETUP_SLACK_MARGIN = 5`` in ``backend.mk``, for the repair after the tree
  and at global route.

``make cts-cfr_subcarrier grt-cfr_subcarrier final-cfr_subcarrier
views-cfr_subcarrier SUBCARRIER_CORES=6`` took 38 min 34 s: the tree 4 min 9 s,
global route 8 min 43 s, detailed route 20 min, the final report 2 min 3 s.
Global routing again had no overflow, and its repair met every endpoint this
time. Detailed routing converged in five iterations (10,278, 1,062, 669, 11
and 0 violations), with no antenna violation.

Results
-------

Flow figures are from ``report_routed.tcl`` (``func`` mode, late arrivals),
sign-off figures from ``signoff run signoff/cfr_subcarrier.toml -j 6 --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - setup WNS at SS after global route, flow (ps)
     - -4.1
     - +2.5
   * - setup WNS at SS, sign-off (ps)
     - +0.039
     - +8.5
   * - hold WNS at SS / TT / FF, sign-off (ps)
     - +18.8 / +11.3 / +7.3
     - +19.8 / +12.2 / +6.8
   * - clock arrival at SS, flow, late min / mean / max (ps)
     - 170.7 / 184.2 / 193.9
     - 171.3 / 184.9 / 195.0
   * - clock arrival at FF, flow, late min / mean / max (ps)
     - 106.2 / 115.5 / 123.9
     - 106.6 / 116.0 / 124.9
   * - clock arrival, sign-off mean at SS / TT / FF (ps)
     - 171.4 / 130.0 / 107.9
     - 172.1 / 130.6 / 108.3
   * - clock skew / port register skew, sign-off (ps)
     - 20.8 / 8.6
     - 21.2 / 8.9
   * - skew at SS / FF, flow, latest late less earliest early (ps)
     - 46.2 / 31.2
     - 46.7 / 31.9
   * - cells, SLVT share
     - 50,002, 7.0%
     - 50,010, 7.4%
   * - cell area, utilization (sign-off)
     - 5,972 um2, 59.7%
     - 5,974 um2, 59.7%
   * - static drop, power at TT
     - 0.37%, 21.1 mW
     - 0.37%, 21.1 mW
   * - DRC markers in judged rules (stock rules)
     - 0 (9,656)
     - 0 (9,607)

The worst setup path at SS is now ``rst_core_n`` into the enable of the save
clock gate, and every register-to-register path has more. The worst hold path
at FF is a shift path into an ``SI`` pin, at 6.8 ps against the 10 ps margin of
the repair. The routed views in ``build/flow/cfr_subcarrier/views`` give
``eq_error[0]`` 279 ps after the clock pin at SS and 167 ps at FF, and
``eq_sample[0]`` a hold time of 64 ps at SS and 56 ps at FF.

Sign-off
--------

::

   FAIL  electrical   13 of 14 items passed, 542 s
           fail pending/port_buffers: nothing fails under the pending row cfr_subcarrier:electrical:port_buffers: remove the row
   OPEN  gatesim      22 of 24 items passed, 1101 s
           fail synth/test=stop_guard,seed=12: fails from seed1, seed2, seed3, ones: BENCH FAIL (27 errors)
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row cfr_subcarrier:record: remove the row
           note: 14 figures were written to runs/signoff.csv, not compared

The port buffers and the record now pass, and their pending rows are gone.
The gate-level failures of run 05 came from the top's arbiter assertions at
time 0 and went away with the top's RTL fix. The remaining bench, coverage,
mutants and gate-level items all stem from the ``stop_guard`` run, which fails
on the RTL with the same 27 errors and is listed in the pending file.

A second sign-off run on the same database, after the pending rows were
changed and the record committed, took 18 minutes and ended in SIGNOFF OPEN:
23 checks passed (record among them), and only bench, coverage, mutants and
gatesim stay open on ``stop_guard``.

Not checked: flat timing with the top, the DRC deck outside the 36 of 110
windows that it sampled, and hold across the partition's boundary, which the
top judges with these views.
