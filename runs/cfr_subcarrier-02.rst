cfr_subcarrier run 02: placement within the timing goal
=======================================================

.. image:: cfr_subcarrier-02.png
   :width: 320

This run carried the changes that run 01 called for: logic mapped to LVT, an
outline sized from the area after global placement, and setup repair on the
placed cells with SLVT allowed. The placed partition meets the milestone's
timing goal at SS, with scan flops, clock gates, 5% OCV and 28.3 ps of setup
uncertainty: a WNS no worse than -47 ps, 5% of the period.

Synthesis gave 45,645 cells and 5,430 um2. The outline is 114.48 by 97.74 um,
with a core of 113.40 by 96.66 um.

Results
-------

::

   Design area 6276 um^2 57% utilization.        (global placement)
   [INFO RSZ-0094] Found 433 endpoints with setup violations.
   [INFO RSZ-0051] Resized 6769 instances: 1111 up, 0 up match, 0 down, 5658 VT
   [INFO RSZ-0045] Inserted 391 buffers, 1 to split loads.
   Took 272 seconds: source /work/main/flow/cfr_subcarrier/resize.tcl
   setup at SS     WNS -7.3 ps  TNS -127.0 ps  failing endpoints 42

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - cells after placement
     - 54,633
     - 54,045
   * - cell area (um2)
     - 6,320
     - 6,316
   * - utilization, taps included
     - 64.8%
     - 58.0%
   * - SLVT share
     - 0%
     - 10.1%
   * - WNS at SS (ps)
     - -236.8
     - -7.3
   * - TNS at SS (ps)
     - -71,157
     - -127
   * - failing endpoints
     - 616
     - 42
   * - global placement overflow
     - not recorded
     - 0.86 total, 20 tiles (0.06%)

Repair ended at -4.5 ps, and legalization cost another 2.8 ps. The worst
remaining paths are those that run 01 found, now at a few ps:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Start
     - End
   * - -7.3
     - 28
     - ``u_farrow/mu_e4[4]``
     - ``u_farrow/g_filter[0].y_e5[3]`` (last Horner step, E5)
   * - -6.7
     - 21
     - ``u_pilot_correlator/cordic_step[1]``
     - ``u_pilot_correlator/cordic_y[19]`` (CORDIC step)
   * - -5.6
     - 23
     - ``u_pilot_correlator/cordic_step[0]``
     - ``u_pilot_correlator/cordic_x[18]``

The four chains hold 599, 600, 600 and 600 scan flops. The placed-design check
passed after global placement and after detailed placement.

``signoff run --early`` on the globally placed database passed lock,
placement, exceptions and constrained in both modes, and failed sdc only
because the partition's sign-off configuration gives no port budgets, drivers
or loads yet. With entries for the budgets of the constraints note (500 ps in
``func``, 6 ns in ``shift``, ``BUFx4_ASAP7_75t_R`` and 5 fF) in a copy of that
configuration, every early check passed.

Run times
---------

From a clean build folder on 8 threads, ``make early-cfr_subcarrier``
(synthesis, floorplan, global placement with the chains, the check and the
early run) took 6 min 54 s, and ``make place-cfr_subcarrier`` then took 6 min
53 s, of which setup repair was 4 min 32 s. Every stage's database had the same
checksum as in the first pass of this run, so the flow is repeatable at this
thread count.

The chains were traced from each ``scan_in`` to its ``scan_out`` through the
buffers that repair put on the flops' outputs.

Not checked
-----------

Hold, the clock tree, global and detailed routing, and shift-mode timing
beyond the early run. The slack figures use placement parasitics and ideal
clocks.
