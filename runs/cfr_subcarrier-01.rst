cfr_subcarrier run 01: first synthesis and placement
====================================================

.. image:: cfr_subcarrier-01.png
   :width: 320

This was the first pass of the partition's RTL through synthesis, floorplan and
placement (``make place-cfr_subcarrier``), with ``TAPS`` = 4, the only value
that the RTL implements. The outline was a first guess of 108.05 by 92.88 um,
and no setup repair ran after placement. The run set the Vt policy, the
partition's outline and the repair step of run 02.

Synthesis
---------

The first synthesis mapped to LVT, RVT and SLVT and gave 45,489 cells, 36%
of them SLVT against the limit of 25%. We then mapped to LVT and RVT only and
left SLVT to repair.

::

   45495 5.44E+03 cfr_subcarrier
   24306 2.88E+03 cfr_farrow$cfr_subcarrier.u_farrow
    5642  696.326 cfr_derotator$cfr_subcarrier.u_derotator
    4437  536.879 cfr_timing_detector$cfr_subcarrier.u_timing_detector

The partition holds about 45,500 cells, nearly twice the 24,000 of the plan,
and the Farrow interpolator alone is 24,300. It has 2,399 flops, which all
became scan flops, and 4 clock gates.

Placement
---------

::

   [INFO RSZ-0094] Found 2872 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   Design area 5615 um^2 57% utilization.        (floorplan)
   Design area 6360 um^2 65% utilization.        (global placement)
   setup at SS     WNS -236.8 ps  TNS -71156.6 ps  failing endpoints 616

Timing-driven global placement kept about 700 um2 of buffers and resizing, so
utilization rose from 57% at the floorplan to 65%, beyond the 58% target and
its 3-point tolerance. The next outline is sized from the area after global
placement.

The worst paths are logic, not wire: 27 cells at 25 to 45 ps each, with loads
of 1 to 3 fF, about half of them RVT.

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Cells
     - Start
     - End
   * - -236.8
     - 27
     - ``u_timing_nco/timing_phase[23]``
     - ``u_farrow/g_filter[6].d2_e2[12]`` (window select and sub-filters, E2)
   * - -234.3
     - 27
     - ``u_farrow/mu_e4[4]``
     - ``u_farrow/g_filter[0].y_e5[6]`` (last Horner step and saturation, E5)

A trial ``repair_timing -setup`` on this database, with SLVT allowed, took
230 s and reached -78.3 ps (TNS -20.4 ns) with 5,044 Vt swaps, leaving 8.7% of
the cells SLVT.

Checks
------

The placed-design check (``flow/lib/check_placed.tcl``) passed on this
database. It was then run on copies spoiled one way at a time, and failed on
each:

.. list-table::
   :header-rows: 1

   * - Spoiled copy
     - Check output
   * - SDC with a false path to a missing port
     - ``FAIL constraint: [WARNING STA-0366] port 'no_such_port' not found.``
   * - SDC with output delays on ``eq_error`` only
     - ``FAIL timing: Warning: There are 166 unconstrained endpoints.``
   * - one ``VDD`` pin disconnected
     - ``FAIL supply: u_burst_control/_1258_/VDD is not on a POWER net``
   * - one cell moved onto another
     - ``FAIL placement: DPL-0033``

The flow runs ``global_connect`` only with the power grid, so the placement
hooks connect the port and repair buffers that placement adds.

``signoff run --early`` on this database passed lock, placement (taps),
exceptions and constrained, and failed sdc only because the partition's
sign-off configuration gives no port budgets, drivers or loads yet.

Changes for run 02
------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 01
     - Run 02
   * - mapping
     - LVT and RVT
     - LVT, RVT barred
   * - outline (um)
     - 108.05 x 92.88
     - 114.48 x 97.74
   * - place density
     - 0.64
     - 0.68
   * - setup repair after placement
     - none
     - ``repair_timing -setup``, SLVT allowed

Not checked in this run: hold, the clock tree, routing and the shift mode's
timing.
