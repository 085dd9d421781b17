jaslo_cfr run 08: first pass of the top to GDS
==============================================

.. image:: jaslo_cfr-08.png
   :width: 320

Run 07's clock tree database was routed, filled and streamed to GDS with the partition of run
``cfr_subcarrier-08`` merged in, however dirty, so that sign-off shows every class of violation on
the real top. Global routing ran with the slow corner alone on 8 threads, detailed routing and the
final stages with both corners.

Global routing
--------------

With the floorplan's layer adjustment of 0.25 on every layer, 55,109 tracks still overflowed in the
20,000 tiles listed after five extra iterations, and the router went on giving up the clock nets'
double-spacing rules one net at a time with five more iterations after each (13 nets). The top
stage now adjusts M5 to M7 by 0.05 only, takes the rules off and keeps the guides with the overflow
left after five extra iterations (``global_route.tcl``). The stock stage stopped at its closing
incremental route for power recovery (``GRT-0116``), which is why the stage is the project's own.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              380468        178657           46.96%             4 /  1 / 855
   M3              497305        271288           54.55%             1 /  5 / 2108
   M4              389897        179608           46.07%             4 /  1 / 3435
   M5              481116        261693           54.39%             1 /  5 / 3337
   M6             1150303        420336           36.54%            10 /  1 / 30213
   M7             2411814        632511           26.23%             1 /  4 / 5385
   Total          5310903       1944093           36.61%            21 / 17 / 45333

The overflow lies at x = 80 to 180 um, around the SRAM column at mid-height. The nets named most
often in the congested tiles are ``ctx_load_data`` (19,985 tiles), ``ctx_save_data`` (18,035),
``u_context/bank_read_data`` (11,746) and ``bank_write_data`` (9,821). Over the SRAMs only M6 runs
horizontally, and it is also the only horizontal layer over the partitions, so the east column's
context buses, the equalizer buses and the gearbox bus all compete for it. M7 is 26% used.

Setup at SS on global-route parasitics was -298.9 ps and hold -89.0 ps. The repair on global-route
parasitics was left out: with the guides congested it walked the 45,000 nets at about 30 a second.

Detailed routing
----------------

Twelve iterations were set first. The first iteration took about 28 minutes, so the run was stopped
and started again with ``DETAILED_ROUTE_END_ITERATION = 1``, which ends after two iterations: 117,371
violations after the first and 92,288 after the second (about 20 minutes each, with sign-off runs of
the partition beside them).

The first GDS failed sign-off's grid check (46 supply pins on no net) and could not measure IR drop,
because ``global_connect`` skips ``dont_touch`` cells (``ODB-0383``): the clock generator's cells and
the forwarding buffers. The final report's hook now joins their pins with ``dont_touch`` lifted for
the call (``Joined the supply pins of 23 kept cells``), and the final database and GDS were written
again from the same routing.

Results
-------

Flow figures are from ``report_stage.tcl`` on the extracted database, sign-off figures from
``signoff run signoff/jaslo_cfr.toml`` in parts (below).

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (run 07, estimate)
     - Routed (this run)
   * - setup WNS / TNS at SS (ps)
     - -207.8 / -2,524
     - -353.7 / -35,864 (526 endpoints, ``div_phase[0]`` to a cloned gate's enable)
   * - hold WNS at SS / FF (ps)
     - -65.6 / -60.9
     - -117.1 / -133.0 (637 and 986 endpoints)
   * - hold WNS in shift at SS (ps)
     - not timed
     - -364.1 (3,368 endpoints, partition status into ``u_mac_report/buffer``)
   * - mean register arrival at SS, ``clk_core`` / ``clk_div2`` / ``clk_div4`` (ps)
     - 488.8 / 489.0 / 488.3
     - 608.8 / 606.2 / 597.9
   * - partition clock pins at SS (ps)
     - 300.1 to 328.8
     - 392.0 to 438.2
   * - cells, area, share of the rows
     - 39,984, 6,340.2 um2, 58.4%
     - the same
   * - SLVT share, top / block
     - 16.6%
     - 16.6% / 12.0%

The routed tree is about 120 ps slower than the estimate with M5 clock wires on which it was
balanced. Most of its wires lie on M2 to M4 in the crowded spine.

Sign-off ran in parts with ``--only`` and an ``--out`` of its own each, side by side, because one run
would have outlasted the session: lock, design, bench, coverage and mutants; timing; layout; DRC and
LVS; and the logic checks. Each part is ``SIGNOFF PARTIAL`` or ``FAIL`` by itself, and together they
cover every check.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (8.0 symbols per cycle, latency 12; coverage 99.48% and 96.96%; mutants 28 of 30)
   * - gatesim, size, equiv, rtl
     - pass (24 gate-level runs on the routed netlist)
   * - structure, crossings
     - failed on ``apb_paddr[1:0]`` unread and 497 unlisted crossings; pass with the entries now in
       the configuration
   * - levels
     - failed while the partition's report said ``FAIL`` (its stale pending row)
   * - placement, corners, parasitics
     - pass
   * - electrical
     - fail: 6,827 pins over the slew limit at SS, worst the scan enable of the cloned gates (8.2 ns),
       and 58 over capacitance
   * - slack
     - fail in every corner and both modes, as in the table above
   * - macros
     - fail: the partition's routed LEF differs from the placed one that the top was laid out with
       (obstructions on the Vt layers)
   * - routing
     - fail: 38 of 42 rule items, 548 cut shorts on V2 among them
   * - lvs
     - fail: 379 shorts
   * - grid, ir
     - pass on the database written again with the kept cells' supplies joined: grid 7 of 7, static
       drop 1.22% on VDD and 1.02% on VSS against 2%, with the default sources on every top strap
       (so an estimate), 44.7 mW at TT on the workload
   * - drc
     - fail: 23 of 26 items (13,008 markers in rules that stock blocks keep clean, 148,874 in the
       25 stock rules, which are not judged), on 203 of the die's 1,014 windows of 10 um. The first
       run of the deck was stopped with the session; it ran alone in the next one (``--only drc``,
       6 threads, 2,443 s)

Diagnosis
---------

- The spine's routing, not its cell area, limits this floorplan: the rows are at 58.4% after the
  tree, but M6 over the SRAM column cannot carry the east column's 1,024 context wires beside the
  equalizer and gearbox buses. Either the SRAMs move off the path of those buses (for example into
  two columns at the spine's edges, with the arbiter between them) or the buses cross at other
  heights, and the top is placed again.
- The equalizer inputs need hold delay that the west strip has no room for, and the ``word`` to
  ``fec_data`` crossings miss setup, both as in run 07.
- The gate clones share their originals' enable and scan enable nets, which nothing buffered after
  the clones were made: ``scan_enable`` reaches 437 gates at an 8.2 ns slew, and the worst setup
  path ends at a clone's enable. The clock tree step needs ``repair_design`` after the cloning.
- The tree must be balanced on figures closer to the routed ones. The partition registers (pins at
  392 to 438 ps, plus about 145 ps inside) end up to 200 ps before the latest ``clk_div4``
  registers of the arbiter and the MAC report, which is the crossing skew of ``make clock-check``
  and most of the shift-mode hold misses at the MAC report buffer.

The DRC markers lie where routing was left unfinished, in the spine around the upper SRAM group
(x = 110 to 130 um, y = 190 to 270 um):

::

   FAIL  drc          3 of 26 items passed, 2443 s
           fail rule/M4.S.2: 2681 of 'Min. horizontal spacing between M4 : 40nm' at (124.44, 267.66) ...
           fail rule/M5.S.2: 2078 of 'Min. vertical spacing between M5 : 40nm' at (123.85, 259.38) ...
           fail rule/V6.S.1-2-3: 1468 of 'Min. spacing between V6 : 45nm' at (123.73, 261.62) ...
           fail rule/V4.S.1-2-3: 1107 of 'Min. spacing between V4 : 33nm' at (119.89, 262.62) ...
           note: the deck ran on 203 of the die's 1014 windows; --seed draws others
           note: 148874 markers lie in 25 rules that stock blocks break too, and are not judged

What was not run: an ECO stage, antenna repair, and further detailed routing iterations.
