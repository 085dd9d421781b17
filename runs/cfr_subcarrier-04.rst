cfr_subcarrier run 04: the reworked interpolator
================================================

.. image:: cfr_subcarrier-04.png
   :width: 320

The Farrow interpolator's RTL changed after run 03: its coefficients are now
formed at all window positions from shared sample differences and selected by
the timing phase last. Synthesis gave 43,700 cells and 5,223 um2, against
45,645 and 5,430 in run 02.

A first pass kept run 02's outline and reached only 53% at global placement,
below the 58% target and its 3-point tolerance:

::

   Design area 5782 um^2 53% utilization.

We sized the core again for 5,840 um2, the area after global placement plus
what repair adds, at 58%. The outline is now 109.51 by 93.96 um, with a core of
108.43 by 92.88 um and the same aspect rule as before.

Results
-------

::

   Design area 5779 um^2 57% utilization.        (global placement)
   [INFO RSZ-0094] Found 181 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1385 instances: 275 up, 0 up match, 0 down, 1110 VT
   Took 93 seconds: source /work/main/flow/cfr_subcarrier/resize.tcl
   Design area 5803 um^2 58% utilization.        (detailed placement)
   setup at SS     WNS -7.6 ps  TNS -113.7 ps  failing endpoints 46

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 04
   * - cells after synthesis
     - 45,645
     - 43,700
   * - cells after placement
     - 54,045
     - 48,119
   * - cell area (um2)
     - 6,316
     - 5,763
   * - utilization, taps included
     - 58.0%
     - 57.6%
   * - SLVT share
     - 10.1%
     - 2.2%
   * - WNS at SS (ps)
     - -7.3
     - -7.6
   * - TNS at SS (ps)
     - -127
     - -114
   * - failing endpoints
     - 42
     - 46
   * - global placement overflow
     - 0.86, 20 tiles
     - 2.09, 18 tiles (0.06%)

Repair met setup before legalization, which then cost 7.6 ps. The worst paths
are in the Horner steps and the timing detector:

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Start
     - End
   * - -7.6
     - 24
     - ``u_farrow/mu_e2[3]``
     - ``u_farrow/g_filter[0].h2_e3[10]`` (E3)
   * - -5.1
     - 25
     - ``u_farrow/mu_e3[4]``
     - ``u_farrow/g_filter[3].h1_e4[10]`` (E4)
   * - -4.9
     - 24
     - ``u_timing_detector/product[2][2]``
     - ``u_timing_detector/timing_error[14]`` (D2)

The chains hold 583, 584, 584 and 584 scan flops and were traced from each
``scan_in`` to its ``scan_out``. Both placed-design checks passed, and the
floorplan check passed utilization, routing and supply layers and pin sides.
Its chain trace stopped where repair had put buffers between a flop's output
and the next ``SI``, so its scan item failed.

``make early-cfr_subcarrier`` took 7 min 22 s from a clean build folder and
``make place-cfr_subcarrier`` another 4 min 44 s, on 8 threads with other jobs
on the machine. The early run failed sdc only, on the missing port entries of
the sign-off configuration, as in run 02.

Not checked: the clock tree on this database, hold, routing, and shift-mode
timing beyond the early run.
