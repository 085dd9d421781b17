jaslo_cfr run 09: SRAM column off the east column, stack ends kept out
=====================================================================

.. image:: jaslo_cfr-09.png
   :width: 320

The top was placed again on the frozen RTL (dd5e9ff) with the routed abstract and timing models of
run ``cfr_subcarrier-08`` from the floorplan on, on 8 threads, and taken through the clock tree and
global routing. The stages were run by ORFS directly with the settings of the make rules
(``TOP_VIEWS=routed``), in a work folder of their own so that run 08's databases stayed for its
DRC deck.

Floorplan
---------

Two faults of runs 07 and 08 called for it:

- The SRAM column stood one 1.35 um channel from the east column. The M4 pins of partitions 3 and
  5, whose context pins face the two SRAM groups over their whole 53 um, could only leave through
  that channel, and run 08's global route overflowed around it.
- Placement spread 1,362 gearbox cells into the 3.5 um strips above and below the partition
  columns, up to 100 um from the spine. The ``fec_data`` port registers stood at the north edge,
  about 190 um from their pins, and the ``word`` crossings were the placed WNS of run 07
  (-142.8 ps).

The SRAM column now stands 7.02 um off the east column (``sram_access``), which leaves a 10.0 um
arbiter strip west of it, and the schedule macros follow its east edge. The strips above and below
the partition columns are keep-outs, and the gap between the SRAM groups at mid-height grows from
21.6 to 54 um, for the gearbox beside the clock root.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - setup WNS at SS, functional (ps)
     - -142.8 (``u_gearbox/word[113]`` to ``fec_data[113]``)
     - -3.6 (``u_slot_timer/guard_events[2]`` to ``u_mac_drops/count[26]``)
   * - cells, of them flops and buffers
     - not recorded
     - 36,091, 6,502 and 7,407
   * - floorplan check utilization
     - 53.0% (margins counted as rows)
     - 59.1% of 10,531 um2 (margins kept out), listed as pending
   * - global route estimate on the placed top
     - not run
     - 38,251 tracks with the old adjustments, 11,886 with the new ones

From ``reports/.../placed_summary.txt`` (the placed report now times the functional mode with
``scan_enable`` held low, as sign-off does; with it free, the flow's own setting, the report had
read -2,408.7 ps on scan enable paths):

::

   setup at SS     WNS -3.6 ps  TNS -3.6 ps  failing endpoints 1
         -3.6 ps   19 cells  u_context/u_slot_timer/guard_events[2]$_SDFFE_PN0P_/QN -> u_context/u_mac_report/u_mac_drops/count[26]$_SDFF_PP0_/D
          7.5 ps   20 cells  u_context/u_slot_timer/guard_events[2]$_SDFFE_PN0P_/QN -> u_context/u_mac_report/u_mac_drops/count[19]$_SDFF_PP0_/D

The floorplan check passes every item but utilization, which it reports as pending:

::

   PEND  utilization                59.1% (6220 of 10531 um2), target 52% within 3 points (listed in signoff/pending)
   PASS  channels                   6 channels, widest 1.37 um (limit 12), no cells in them
   PASS  sram_keepouts              no logic cell within 1.0 um of a pin edge or 0.5 um of another edge
   check_floorplan jaslo_cfr: PASSED with 1 pending

The check failed on this placement before the pending row existed (exit 1).

Clock tree and repair
---------------------

The tree is built as in run 07. The setup session now runs ``repair_design`` first, for the clone
gates' enable and scan enable nets, and hold is repaired at FF and then at SS, one corner a session.
The SS session needs its own setup margin: with 350 ps, as at FF, it took 31 of 543 endpoints; with
20 ps it took them all (544 buffers, hold at SS from -72.5 to +10.2 ps).

From ``reports/.../cts_summary_slow.txt`` and ``_fast.txt`` (placement parasitics, so estimates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 09
   * - setup WNS at SS (ps)
     - -207.8
     - +0.4
   * - hold WNS at SS / FF (ps)
     - -65.6 / -60.9
     - -10.8 / -28.2
   * - register arrival at SS, ``clk_core`` mean and greatest (ps)
     - 488.8, 552.1
     - 493.3, 546.1
   * - ``clk_div4`` mean and greatest (ps)
     - 488.3, 535.6
     - 495.5, 553.7
   * - cells, area, share of the rows
     - 39,984, 6,340.2 um2, 58.4%
     - 42,121, 6,629.7 um2, 65.9%

Global route
------------

The layer adjustments were 0.25 on M2 to M4 and 0.05 above. The GRT log of the placed top read
M6's resources 20% below its tracks with them, and 38,251 tracks overflowed. With 0.25 on M2, 0.1
on M3 and M4 and none from M5 up, where no cell pin needs a track, the placed top overflowed by
11,886, and the top with its tree by 16,727:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              378966        154710           40.82%             3 /  0 / 154
   M3              586752        306381           52.22%             0 /  7 / 603
   M4              432303        165743           38.34%             4 /  1 / 964
   M5              536413        278278           51.88%             1 /  6 / 741
   M6             1439973        440727           30.61%             9 /  1 / 13591
   M7             2718214        591756           21.77%             1 /  3 / 674
   Total          6092621       1937595           31.80%            18 / 18 / 16727

The overflow lies on M6 at the spine's edges (x = 95 to 120 and 145 to 165 um, y = 140 to 280 um),
named on ``ctx_load_data`` and ``ctx_save_data`` most. The spine's vertical tracks (M3 in its logic
strips, M5 and M7) are about 1,500 at the height of an SRAM group, against about 1,000 wires of the
crossbar that pass every height (each bank's read and write buses reach all four rows) and the
rest of the spine's traffic. The router moves the excess onto M7 over the partitions, and reaches
it through M6, the only horizontal layer there.

Global-route parasitics, from ``grt_summary_slow.txt`` and ``_fast.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - setup WNS (ps)
     - -99.4 (``u_subcarrier_7/ctx_load_data[50]``, 174 endpoints)
     - passes
   * - hold WNS (ps)
     - -114.7 (``u_schedule/guard_seen[2]``, 243 endpoints)
     - -142.7 (991 endpoints)
   * - register arrival mean, ``clk_core`` / ``clk_div2`` / ``clk_div4`` (ps)
     - 505.6 / 540.4 / 607.3
     -

The divided trees come out up to 100 ps later than ``clk_core`` on global-route wires, against a
balance within 7 ps on the placement estimate: their nets are routed around the congested spine.

Detailed routing and GDS
------------------------

Detailed routing ran two iterations on 8 threads, as the first pass does (62 minutes): 114,301
violations after the first and 93,622 after the second, against 117,371 and 92,288 in run 08. The
lower global-route overflow did not carry over to detailed routing. The violations sit in the spine
between the two SRAM groups and beside them, as the picture shows.

Extracted parasitics, from ``final_summary_slow.txt`` and ``_fast.txt``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - setup WNS / TNS at SS (ps)
     - -353.7 / -35,864 (526 endpoints)
     - -284.9 / -43,835 (589 endpoints, ``u_subcarrier_7/ctx_load_data[117]``)
   * - hold WNS at SS / FF (ps)
     - -117.1 / -133.0
     - -170.9 / -176.0 (``u_schedule/guard_seen[2]``, ``u_arbiter/resume_seen[2]``)
   * - register arrival mean at SS, ``clk_core`` / ``clk_div2`` / ``clk_div4`` (ps)
     - 608.8 / 606.2 / 597.9
     - 535.8 / 588.1 / 682.8
   * - greatest arrival at SS, ``clk_core`` / ``clk_div4`` (ps)
     - 704.3 / 759.0
     - 669.4 / 779.5

The ``clk_core`` tree came out 70 ps earlier than in run 08, but the divided trees were routed
around the congested spine and arrive up to 147 ps after ``clk_core`` on average. That gap, not the
data paths, sets most of the hold misses into ``clk_div4`` registers and the setup misses out of
them.

Sign-off
--------

``signoff run signoff/jaslo_cfr.toml`` ran in full on this run's final data, in one run on 8
threads (about 42 minutes), DRC deck included. Verdict of the first run:

::

   SIGNOFF FAIL jaslo_cfr (not signed off): 20 passed; failed: gatesim, macros, ir, record;
   open: routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants, rtl, equiv, size, structure, crossings
     - pass
   * - placement, grid, power, parasitics, corners, sdc, constrained, exceptions, levels, goals
     - pass
   * - macros
     - the routed abstract now matches; the check failed only on the stale pending row, now
       removed
   * - gatesim
     - fail: the final netlist fails 12 of 24 runs, from two of the four starts (random seeds 1 and
       3; seed 2 and all ones pass), with FEC words paired one ``clk_core`` cycle off and error words
       out of step; the synthesized netlist passes every run
   * - ir
     - fail: 2.25% on VSS and 2.22% on VDD against 2%, with the supplies at the 24 M9 pin shapes
       of each net
   * - slack
     - open: setup -284.9 ps at SS, hold -170.9 ps at SS and -176.0 ps at FF, -245.8 ps in shift
   * - electrical, clocks
     - open: 3,864 pins over the slew limit at SS (6,827 in run 08), 57 over capacitance; clock
       slew 439 ps at TT on 294 pins
   * - routing, drc, lvs
     - open: 37 of 41 routing items, 12,980 DRC markers in 22 rules on 203 windows, 611 shorts
   * - record
     - no row for the top in ``runs/signoff.csv`` yet; a second run with ``--record`` wrote it

The second full run, with ``--record`` and the stale macros row removed and the new misses listed,
ends ``SIGNOFF OPEN``: every check that fails stands in ``signoff/pending``.

::

   SIGNOFF OPEN jaslo_cfr (not signed off): 21 passed; open: gatesim, routing, ir, drc, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The gate-level failure is new in this run; run 08's final netlist passed every run. Equivalence
with the synthesized netlist passes. The symptoms pointed at the divider's phase after reset, which
decides the gearbox's pairing, but a probe in a scratch copy of the flattened netlist showed the
divider following the same sequence after reset from a failing start (seed 1) and a passing one
(seed 2). The cause has not been found. It stands in ``signoff/pending``.

The project's own checks on the final data (``make scan-check flat-timing clock-check
eq-reference slvt-share utilization``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 08
     - Run 09
   * - scan-check
     - 36 of 36 chains
     - 36 of 36 chains
   * - flat-timing, func at SS setup / hold, FF hold (ps)
     - -353.7 / -148.7 / -133.0
     - -371.4 / -170.9 / -176.0
   * - clock-check at SS, insertion ``clk_core`` / ``clk_div4`` (ps)
     - 704.3 / 759.0
     - 669.4 / 779.5
   * - clock-check at SS, crossing skew (ps)
     - -205.9
     - -234.7
   * - eq-reference at SS, ``eq_error`` setup / ``eq_sample`` hold (ps)
     - -115.2 / -285.1
     - -1.0 / -91.4
   * - slvt-share, partition / top / block
     - 11.6% / 16.6% / 12.0%
     - 11.6% / 15.2% / 11.9%
   * - utilization of the top's rows
     - 58.4% (stack ends counted)
     - 65.9% (stack ends kept out)

Diagnosis and next steps
------------------------

- The placement now meets timing, and the tree's estimate does too. What breaks the top is
  routing: the crossbar's read and write buses of all four banks pass every height of the spine,
  about 1,000 wires, beside about 1,500 vertical tracks at an SRAM group that also carry the
  spine's other traffic. The router spills onto M7 over the partitions and cannot reach it through
  M6 near the spine's edges. Relieving this needs the crossbar's wires spread over the partitions'
  M6 and M7 by design (for example bank buses placed as routed trunks over the partition columns),
  or fewer vertical wires.
- The divided trees must be balanced on routed clock wires: they lose 100 ps or more against
  ``clk_core`` once routed through the congested spine, which sets most hold misses.
- The gate-level failure of the final netlist must be found before the next pass.

What was not run: an ECO stage, antenna repair, and further detailed routing iterations.
