jaslo_cfr run 04: new RTL, stitched chains and a second repair after legalization
==================================================================================

.. image:: jaslo_cfr-04.png
   :width: 320

The top was synthesized and placed again from scratch on the RTL of ``6e3f43b``, in which the
gearbox drives ``fec_data``, ``fec_symbol_valid`` and ``fec_burst_start`` from a port register and
each partition's ``slot_guard``, ``slot_active`` and ``slot_keep`` come from its own
``cfr_partition_drive``. We ran ``make place-jaslo_cfr TOP_CORES=5``. Two changes went into the
placement step:

- ``flow/jaslo_cfr/detail_place.tcl`` (``POST_DETAIL_PLACE_TCL``) stitches the top's chains 32 to
  35 on the legal placement, then runs the setup repair of ``resize.tcl`` once more, then an
  incremental ``detailed_placement``.
- ``resize.tcl`` now ends by moving every cell that stands over a partition or SRAM sideways to
  the nearest row piece at its height, before legalization.

Scan chains
-----------

The core family is walked in one sequence (``clk_core`` in the spine, the equalizer port
registers of the west strip, ``clk_div2``, ``clk_div4``) and cut into chains 32 to 34 of equal
length. Chain 35 holds the ``pclk`` flops. A ``DLLx1`` latch on the launching flop's clock stands
where a chain changes clock tree.

::

   [INFO FLW-0953] Stitched chains 32,33,34,35 of 1968,1969,1969,503 flops with 2 lockup latches.

``scripts/check_floorplan.tcl`` now follows lockup latches and buffer trees on a flop's output,
and fails a chain whose clock source changes without a latch on the first flop's clock. On this
database every check passes (53.6% of the rows, chains of 1968, 1969, 1969 and 503 flops). On a
copy with chain 33's latch removed it fails.

Legalization
------------

The repair after global placement leaves the worst slack at -23.3 ps, but legalization took it
to -867.6 ps in the first placement of this run. Repair buffers stood on the straight line of long
nets, over the partitions, and the legalizer took them to the nearest free site. In the full spine
that was up to 190 um away, at the die's north and south ends:

::

   u_gearbox/load_slew21438     230.63     2.43
   u_gearbox/rebuffer25545      250.02     0.54
   u_gearbox/load_slew21434     249.80   386.10

Moving the 3,619 cells that stood over macros to their nearest rows before legalization took the
legalized worst slack from -867.6 to -735.6 ps. The second repair and the incremental
legalization then gave -467.8 ps.

::

   worst slack max -23.3        (after the first repair, before legalization)
   [INFO FLW-0936] Moved 3619 cells off the macros to their nearest rows.
   worst slack max -735.6       (legalized, chains stitched)
   [INFO RSZ-0094] Found 76 endpoints with setup violations.
   worst slack max -410.4       (after the second repair)
   worst slack max -467.8       (after the incremental legalization)

Results
-------

Setup and hold at SS with ideal clocks and placement parasitics, ``scan_enable`` held low as in
``func``, read by ``flow/jaslo_cfr/report_stage.tcl`` with the committed SDC. The partitions are
timed by their placed views. Figures are estimates.

.. list-table::
   :header-rows: 1

   * - Group
     - Run 03, setup WNS (ps)
     - Run 04, setup WNS (ps)
     - Run 04, hold WNS (ps)
   * - ``clk_core``
     - -203.6
     - +1.2
     - +8.3
   * - ``clk_div2``
     - +65.4
     - -467.8 (31 endpoints, TNS -11.0 ns)
     - +35.4
   * - ``clk_div4``
     - +116.6
     - +32.4
     - +33.8
   * - ``fec_clk``
     - -832.0
     - +326.9
     - +172.2
   * - ``mac_clk``
     - +1,909.2
     - +1,539.1
     - +108.3
   * - ``pclk``
     - +303.1
     - +300.3
     - +8.5

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
   * - standard cells, without taps
     - 36,348
   * - cell area
     - 5,801 um2, 53.6% of the 11,325 um2 of rows with taps
   * - LVT / RVT / SLVT
     - 32.6 / 48.4 / 19.0%
   * - run time at 5 threads
     - synthesis 1.0 min, floorplan 0.3 min, global placement 3.4 min, resize 2.4 min,
       legalization with both hooks 7.4 min

The first placement of this run still timed ``scan_out[35]`` on ``clk_core`` and read -364.1 ps
there, a single-cycle path from the asynchronous ``pclk``. The functional SDC now times chain 35's
ports on ``pclk``.

What remains
------------

The 31 failing endpoints are ``u_gearbox/fec_data`` registers, on paths of one ``clk_core``
period from ``u_gearbox/word`` through the shared select of the port register's input mux:

::

   u_gearbox/word[262]$_DFF_P_/QN   982.9
   u_gearbox/_5724_/Y              1352.9
   rebuffer25523/Y                 1379.7   (fanout 4, 28.9 fF)
   u_gearbox/wire21350/Y           2098.9   (fanout 6)
   u_gearbox/fec_data[223]$_DFF_P_/D   2239.7, required 1756.5, slack -467.8

The select net reaches port registers spread over about 200 um of the spine, so repair can only
buffer it. A register for the select beside each group of port registers, or the select taken
from a ``clk_core`` register one cycle earlier, would remove the path. That is an RTL change.

Not checked: the early sign-off on this database, and congestion.
