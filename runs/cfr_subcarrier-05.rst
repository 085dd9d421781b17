cfr_subcarrier run 05: clock tree, routing and GDS
==================================================

.. image:: cfr_subcarrier-05.png
   :width: 320

This run took the placed database of run 04 through the clock tree, global and
detailed routing, fillers, the final report and GDS, on 6 threads
(``make final-cfr_subcarrier SUBCARRIER_CORES=6``). The settings of the stages
from the tree on are in ``flow/cfr_subcarrier/backend.mk`` and ``finish.mk``,
which include ``config.mk``, so that the placed results stay valid. The
picture is of ``6_final.def``.

Clock tree
----------

Run 03 built the tree with the platform's clock wire estimate of 51 ohm/um and
gave 238 ps of insertion at SS, above the 150 to 200 ps that the top's clock
plan allows the partition. The tree is routed on M4 and M5, at about 20
ohm/um, so the builder now sees M5's figures (``set_wire_rc -clock -layer M5``
in the ``PRE_CTS_TCL`` hook, now ``pre_clock.tcl``). We then compared two buffer
choices on this placement, each built without repair and measured at SS with
the placement estimate:

.. list-table::
   :header-rows: 1

   * - Tree buffers
     - Mean arrival (ps)
     - Latest (ps)
     - Buffers
   * - ``BUFx12_ASAP7_75t_L``
     - 234
     - 243
     - 289
   * - ``BUFx12_ASAP7_75t_SL``
     - 203
     - 210
     - 284
   * - ``BUFx12_ASAP7_75t_SL``, clusters of 25 within 60 um
     - 201
     - 208
     - 160

Larger clusters saved 2 ps only, so we kept the default clustering and built
the tree from SLVT ``BUFx12`` (``CTS_BUF_LIST``). The arrivals include about
35 ps of the ``BUFx4`` that the SDC puts on the clock port. The four clock
gates get their own subtrees below a tree of their own:

::

   [INFO CTS-0011]  Clock net "clk_core" for macros has 4 sinks.
   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1964 sinks.
   [INFO CTS-0010]  Clock net "u_burst_control/save_clock" has 143 sinks.
   [INFO RSZ-0094] Found 199 endpoints with setup violations.
   [INFO RSZ-0046] Found 476 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1056 hold buffers.

Routing
-------

Global routing had no overflow and used 22% of the derated tracks (M2 43%, M3
31%, M4 9%, M5 2%). Its repair stopped at -7.3 ps on one endpoint, the test
enable of the save clock gate (``scan_enable`` to ``u_burst_control/u_save_gate``).
That path exists only in the flow, which leaves ``scan_enable`` free. Sign-off
holds it low in ``func`` and times it at 10 ns in ``shift``. In the functional
mode the worst path at SS was -4.1 ps (16 endpoints), which we took as close
enough to start detailed routing.

::

   [INFO GRT-0018] Total wirelength: 214017 um
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 149063 um.
   Total number of vias = 438624.

Detailed routing converged in five iterations (10,447, 941, 531, 4 and 0
violations), and the check after it found no antenna violation. Filler
placement first stopped with ``[ERROR DPL-0050] No fillers found for SLVTN``,
since the platform lists LVT and RVT fillers only and repair had placed SLVT
cells. ``finish.mk`` adds the SLVT fillers, and the fill target restarts from
the routed database.

Results
-------

Figures from ``make final-cfr_subcarrier`` (``report_routed.tcl``, one corner a
session, ``func`` mode with ``scan_enable`` low). Clock arrival is the rising
edge at each of the 2,335 registers, late, from the clock port.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clock tree
     - Global route
     - Final, extracted
   * - setup WNS at SS (ps)
     - -1.4
     - -4.1
     - 0.0
   * - setup TNS at SS (ps)
     - -11.5
     - -25.7
     - 0
   * - hold WNS at SS / FF (ps)
     - 20.9 / 9.7
     - 21.3 / 10.0
     - 18.8 / 7.3
   * - clock arrival at SS, min / mean / max (ps)
     - 190.0 / 203.2 / 210.5
     - 196.8 / 211.6 / 220.0
     - 170.7 / 184.2 / 193.9
   * - clock arrival at FF, min / mean / max (ps)
     - 114.1 / 124.5 / 131.5
     - 116.9 / 130.2 / 138.7
     - 106.2 / 115.5 / 123.9
   * - skew at SS / FF, late less early (ps)
     - 45.1 / 31.6
     - 48.6 / 36.5
     - 46.2 / 31.2
   * - cells
     - 49,788
     - 50,002
     - 50,002
   * - SLVT share
     - 4.3%
     - 7.0%
     - 7.0%
   * - cell area, share of the core
     - 5,942 um2, 59.0%
     - 5,972 um2, 59.3%
     - 5,972 um2, 59.3%

The final figures rest on the flow's own extraction (``6_final.spef``), read
at each corner. Setup at SS is met with no margin, and the worst path runs in
the pilot correlator's CORDIC (``cordic_step[3]`` to ``cordic_y[19]``). The
next paths have 4.7 ps and more.

The routed views (``make views-cfr_subcarrier``) are written into
``build/flow/cfr_subcarrier/views`` under the names of the placed views. With
the tree built, the models carry the partition's insertion: ``eq_error[0]``
leaves 279 ps after the clock pin at SS, 207 ps at TT and 167 ps at FF.

Time on 6 threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - clock tree and its repair
     - 3 min 15 s
   * - global route and its repair
     - 10 min 5 s
   * - detailed route
     - 21 min 30 s
   * - fillers, final report, GDS
     - 2 min 45 s
   * - routed views, three corners
     - 1 min 30 s

Sign-off
--------

``signoff run signoff/cfr_subcarrier.toml -j 6`` on this database took 17
minutes and ended in SIGNOFF FAIL, with 24 checks passed and three failed.
Timing passed in both modes at SS, TT and FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, ``func`` at SS
     - +0.039 ps (``cordic_step[3]`` to ``cordic_y[19]``)
   * - hold slack, ``func`` at SS / TT / FF
     - +18.8 / +11.3 / +7.3 ps, all on ``SI`` pins
   * - clock arrival, mean at SS / TT / FF
     - 171.4 / 130.0 / 107.9 ps
   * - clock skew / port register skew
     - 20.8 ps / 8.6 ps (limit 47.1 ps)
   * - clock pin slew at TT
     - 16.1 ps (limit 60 ps)
   * - static drop, VDD / VSS
     - 0.37% / 0.35% (limit 1%)
   * - power on the workload at TT
     - 21.1 mW
   * - DRC
     - 0 markers in judged rules, 9,656 in rules that stock blocks break too
   * - LVS, routing, equivalence with the synthesized netlist
     - clean

Sign-off's clock arrival is the mean of early and late at each register, so it
reads lower than the late arrivals of the flow's summary. The three failures:

::

   FAIL  electrical   12 of 13 items passed, 90 s
           fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
   FAIL  gatesim      0 of 22 items passed, 942 s
           fail synth/test=workload,seed=1: fails from seed2, seed3, ones: %Error: cfr_context_arbiter.sv:702: Assertion failed in jaslo_cfr_tb.dut.u_context.u_arbiter.unnamedblk25: 'assert' failed.
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for cfr_subcarrier: run once with --record, and commit it

- The chains are stitched after ORFS has buffered the ports, so each
  ``scan_out`` sits on the net of its last flop's ``QN`` together with that
  flop's functional loads. Run 06 gives each port a buffer of its own before
  the clock tree.
- Every gate-level run fails at time 0 from the three forced starts, on both
  netlists. The assertion is in the top's arbiter, enabled by its
  ``rst_div4_n`` register, which starts at 1 before the reset has acted. The
  partition's netlists are not involved, and the fix is in the top's RTL.
- The record of sign-off figures has no row for the partition yet. It is
  written with ``--record`` on the database that is handed over.

Not checked in this run: flat timing with the top, and the DRC deck outside
the 36 of 110 windows that it sampled.
