jaslo_cfr run 03: setup repair after placement
=============================================

.. image:: jaslo_cfr-03.png
   :width: 320

The top was placed again on the RTL at ``9644699``, which includes the arbiter's registered
late-load flags (``be31cdc``) and the gearbox's ring head (``3980ba0``). We placed it with
``make place-jaslo_cfr TOP_CORES=6`` and read the worst paths. Then we added a setup repair to the
resize step (``flow/jaslo_cfr/resize.tcl``, sourced as ``POST_RESIZE_TCL``) and ran again from
``3_3_place_gp.odb``. Synthesis, floorplan and global placement were not repeated.

Before repair
-------------

The HEAD placement no longer matches run 02. On ``clk_div2`` and ``clk_div4`` every path meets
timing, which is the effect of the two RTL commits. What remains fails on ``clk_core`` and
``fec_clk``:

::

   -205.0  u_gearbox/input_data[81] -> u_gearbox/hold_data[81]
   -185.6  u_context/u_slot_timer/slot_guard[0] -> u_subcarrier_0/slot_guard
   -163.0  u_context/u_arbiter/load_select[24] -> u_subcarrier_6/ctx_load_data[74]
   -122.5  u_reset_core/stage2 -> u_eq_port/eq_error[319]
   -1484.8 u_gearbox/read_pointer[1] -> fec_data[52]

The reset fanout into the ``eq_error`` registers of the west strip comes fourth now, no longer
first. The ``fec_data`` path runs from ``read_pointer[1]`` through a chain of 37 ``load_slew``
and ``wire`` buffers, one after another. Each buffer drives 5 to 11 of the read mux's cells, and
the path reaches the output at 2,463.6 ps.

Repair
------

The hook runs ``repair_timing -setup -repair_tns 100`` after ORFS's ``repair_design``, on the
global placement and before legalization. SLVT cells are allowed. If the SLVT share goes above
24.5% of the standard cells, the SLVT cells with the most slack are swapped back to LVT. This
run stayed below that limit, so no cells were swapped back.

::

   [INFO RSZ-0094] Found 388 endpoints with setup violations.
   [INFO RSZ-0045] Inserted 159 buffers, 1 to split loads.
   [INFO RSZ-0051] Resized 2330 instances: 1087 up, 0 up match, 0 down, 1243 VT
   [INFO RSZ-0049] Cloned 12 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -190.5

After legalization the worst slack is -203.6 ps, 13 ps worse than the resizer had it.

Results
-------

Setup at SS with ideal clocks and placement parasitics. ``scan_enable`` is held low as in
``func``, and the partitions are timed by their placed views.

.. list-table::
   :header-rows: 1

   * - Group
     - WNS before (ps)
     - WNS after (ps)
     - TNS before (ns)
     - TNS after (ns)
     - Failing before
     - Failing after
   * - ``clk_core``
     - -205.0
     - -203.6
     - -6.5
     - -1.4
     - 109
     - 24
   * - ``clk_div2``
     - +65.6
     - +65.4
     - 0
     - 0
     - 0
     - 0
   * - ``clk_div4``
     - +112.7
     - +116.6
     - 0
     - 0
     - 0
     - 0
   * - ``fec_clk``
     - -1,484.8
     - -832.0
     - -195.2
     - -37.9
     - 280
     - 238
   * - ``mac_clk``
     - +1,909.9
     - +1,909.2
     - 0
     - 0
     - 0
     - 0
   * - ``pclk``
     - +175.8
     - +303.1
     - 0
     - 0
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - standard cells, without taps
     - 35,213
     - 35,349
   * - buffers
     - 6,205
     - 6,341
   * - cell area with taps (um2)
     - 5,878
     - 5,926
   * - utilization of the 11,325 um2 of rows
     - 51.9%
     - 52.3%
   * - LVT / RVT / SLVT
     - 31.5 / 51.2 / 17.4%
     - 30.3 / 49.5 / 20.2%

Utilization is now inside the floorplan check's band (52% within 3 points). We did not run
``make check-floorplan-jaslo_cfr`` on either database.

Repair after legalization
-------------------------

We also sourced the same hook once more on the legalized ``3_5_place_dp.odb`` and then ran
``detailed_placement -max_displacement {130 130}`` again. This was a separate session outside
the flow, and its database is not the top's ``3_place.odb``.

::

   [INFO RSZ-0051] Resized 578 instances: 316 up, 2 up match, 0 down, 260 VT
   worst slack max -334.0      (after repair)
   worst slack max -567.7      (after legalization)

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ns)
     - Failing
   * - ``clk_core``
     - -145.5
     - -0.5
     - 7
   * - ``fec_clk``
     - -567.7
     - -16.5
     - 91

The other groups keep their slack. The session gave 35,408 cells, 52.5% of the rows and 20.6%
SLVT. On ``clk_core``, ``slot_guard`` into the partitions is left at -145.5 to -78.5 ps, the gearbox's
``input_data[81]`` to ``hold_data[81]`` at -27.9 ps and ``load_select[24]`` into
``u_subcarrier_6`` at -0.4 ps. The second legalization moved the
``fec_data`` buffers again and took back 234 ps of the repair.

What remains
------------

- ``u_gearbox/input_data[81]`` to ``hold_data[81]`` (-203.6 ps) is a one-bit path. It crosses
  three ``BUFx16f`` wire buffers that legalization moved to the die's east edge, to (249.8, 2.4)
  and (249.8, 385.0) um, so the net covers the full height of the die twice. This needs
  placement. The second repair after legalization brings it to -27.9 ps, so the flow should run the
  repair in ``POST_DETAIL_PLACE_TCL`` as well, followed by an incremental
  ``detailed_placement``.
- ``slot_guard[0]`` into ``u_subcarrier_0`` to ``_3`` (-165.3 to -97.0 ps). A single register
  drives all eight partitions from the spine, so repair can only buffer the net. One register
  per partition row would fix it, which is an RTL change.
- ``u_arbiter/load_select[16]`` into ``u_subcarrier_4/ctx_load_data`` (-72.9 ps) needs
  buffering after legalization. The arbiter's mux sits in the spine.
- ``fec_data`` stays 832 ps late. ``read_pointer`` drives the ring's read mux for every output
  bit, and even a balanced tree over that many selects will not fit the output budget. This
  needs an RTL change. Either ``fec_data`` leaves from a register, or the read pointer is kept
  as one-hot copies, one for each group of output bits.

Not checked: hold, the clock tree, routing, congestion after repair, and the early sign-off on
the repaired database.
