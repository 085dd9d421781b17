jaslo_cfr run 28: sizing on the final global routes, routed to the end
=====================================================================

.. image:: jaslo_cfr-28.png
   :width: 320

The routed top (``6_final.odb``): partitions grey, SRAMs blue, the top's own cells red.

Run 26 left setup at -264.1 ps on its final global routes, and its worst write lane was an AO221x1
driving 72.5 fF at 815 ps of slew. The repair on the first route had buffered that hop, but the
buffer stood over a partition and was taken out again, and nothing sized the gates afterwards. In a
scratch session on run 26's final global routes (``5_1_grt.odb``), ``repair_timing -setup`` with
buffering, cloning and buffer removal turned off resized 288 gates in 34 seconds and took setup at
SS from -264.1 ps (247 endpoints) to -127.2 ps (83). ``clk_core`` and ``clk_div2`` then passed. The
flow does this since 7b69c8f, in a session of its own after the balance (``route_size.tcl``).

Run 28 starts from run 26's second global route (``5_1_0_grt.odb``) and runs the committed stages
of 7b69c8f from the balance on, then detailed routing capped at 40 iterations
(``DETAILED_ROUTE_END_ITERATION=40``, 11 threads), the ECO, the finish and GDS. A continuation of run
26's own detailed route was started first and stopped after 15 minutes, to give the machine to this
run. The RTL is that of run 24, with the MAC report's capture still combinational.

Global routes
-------------

.. list-table::
   :header-rows: 1

   * - Figure at SS on the global routes
     - Run 26
     - Run 28
   * - setup WNS, TNS, failing endpoints
     - -264.1 ps, -16,507.5 ps, 247
     - -127.2 ps, -5,289.1 ps, 89
   * - worst ``clk_core``, ``clk_div2``
     - -12.1 ps, -102.0 ps
     - +6.1 ps, -0.2 ps
   * - hold at SS, FF
     - +9.3 ps, -14.7 ps
     - +9.3 ps, -14.7 ps (56 endpoints, equalizer inputs)
   * - gates resized by the sizing session
     - none
     - 288 (143 up, 145 Vt swaps)
   * - hold buffers of the sessions at FF and SS
     - not recorded
     - 499 and 324
   * - cells, share of the rows
     - 44,325, 69.0%
     - 44,331, 69.0%

The ``clk_div4`` misses left after the sizing, read on the scratch session's database:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Count
     - Worst
   * - ``u_mac_report/u_mac_drops/count``, from the slot timer's guard count through the save cancel
     - 32
     - -127.2 ps
   * - ``u_arbiter/bank_load``, a saved word forwarded in the save cycle
     - 21
     - -119.9 ps
   * - SRAM ``wd_in``, a saved word written in the save cycle
     - 21
     - -77.9 ps
   * - enables of the MAC buffer's cloned clock gates, from the same guard count
     - 8
     - -40.5 ps

The worst forwarding path shows where the lanes lose their cycle. The partition's output pin drives
the spine wire itself:

::

     48.5  321.4  362.5 3551.6 ^ u_subcarrier_6/ctx_save_data[82] (cfr_subcarrier)
      0.7   34.6  170.3 3721.9 ^ u_context/u_arbiter/g_row[3].u_row/_1623_/Y (AO221x1_ASAP7_75t_SL)
     73.0  414.9   85.4 3807.4 ^ u_context/u_arbiter/g_row[2].u_row/_1623_/Y (AO221x2_ASAP7_75t_SL)
      1.2   47.4  297.6 4105.0 ^ u_context/u_arbiter/g_row[1].u_row/_1623_/Y (AO221x1_ASAP7_75t_SL)
                     -119.9   slack (VIOLATED)

Partition 6's pin stands at (112.4, 39.2) um and the row-3 gate that it drives at (127.7, 188.5) um.
The crossbar slices of the end rows sit toward the SRAM groups: the cells of row 3 have a median
height of 134 um, where their partitions span 4 to 97 um. The partition's output drives 46 fF at
382 ps, against 271 ps at 2.9 fF, so on every write lane the pin alone costs 100 to 150 ps, with the
slew it passes on. The repair on the first route had buffered these pins, and those buffers were
among the ones over the partitions that it took out. Since 9d5f2aa every partition output whose
loads stand more than 20 um away gets a buffer at its pin at placement.

Detailed route
--------------

.. list-table:: Detailed-routing violations
   :header-rows: 1

   * - Iteration
     - Run 26
     - Run 28
   * - 0
     - 54,774
     - 56,850
   * - 1
     - 22,973
     - 24,485
   * - 3
     - 5,378
     - 5,999
   * - 5
     - not run
     - 2,584
   * - 10
     - not run
     - 621
   * - 20
     - not run
     - 49
   * - 30
     - not run
     - 17
   * - 40
     - not run
     - 13

The route took 2 h 35 min. Its 13 violations are 7 M6 spacings and 3 M6 shorts at the supply via
stacks by the SRAM pin edge (x 124.7 to 124.9 um) and the west column's spine edge (x 109 um),
where run 20 left its 8, and 3 M3 spacings to the supply rails at (143.4, 363.4), (143.2, 366.9)
and (127.2, 181.4) um. Antenna repair found no violation.

Final data
----------

.. list-table::
   :header-rows: 1

   * - Figure, routed and extracted
     - Run 20
     - Run 28
   * - setup at SS: WNS, TNS, failing endpoints
     - -558.2 ps, -56,110.1 ps, 500
     - -208.9 ps, -21,050.8 ps, 327
   * - worst ``clk_core``, ``clk_div2``, ``clk_div4`` at SS
     - -161.7, -72.1, -558.2 ps
     - -4.3, -106.0, -208.9 ps
   * - hold at SS, FF
     - -35.0 ps (15), -41.1 ps (187)
     - -2.2 ps (12), -16.7 ps (120)
   * - cells, share of the rows
     - 41,064, 64.6%
     - 44,331, 69.0%

These are the flow's final summaries (``final_summary_slow.txt`` and ``_fast``). The ECO swapped 256
cells for setup and 299 for hold at SS. The misses it left are the forwarded and written saved
words (``bank_load`` -208.9 ps, ``wd_in`` -201.1 ps), the MAC drop counter (-181.4 ps), and the
``clk_div2`` enables of the gearbox's cloned clock gates (-106.0 ps), which read -0.2 ps on the
global routes. The detailed routes added about 80 ps to every lane against the global routes.
At FF, hold misses on the equalizer inputs (-16.7 ps, 120 endpoints).

Sign-off
--------

Sign-off ran on the final database from the run's worktree (``signoff run signoff/jaslo_cfr.toml
-j 8``) and ended in ``SIGNOFF FAIL``: 15 checks pass, 9 fail and 5 are open.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 20
     - Run 28
   * - structure, crossings, constrained, equiv, rtl
     - pass
     - fail, all on three registers without a clock (below); rtl also left two registers undecided
       (``apb_pslverr``, ``u_bank_conflicts/count[1]``)
   * - gatesim
     - pass
     - 22 of 24 runs; ``reset_min`` and ``backpressure`` fail from every start on FEC words
   * - lvs
     - clean
     - 3 shorts, those of the detailed route on M6
   * - drc
     - 2 markers, M6.S.1
     - 2 of M6.AUX.3 and 2 of M6.S.1 at x 124.7 to 124.9 um, on the deck's 203 of 1,014 windows
   * - routing
     - 2 of 7 items fail (9 violations)
     - 4 of 8 items fail (the 13 violations above)
   * - slack: setup at SS, TT
     - -591.1 ps (605), -300.2 ps
     - -208.9 ps (327), -14.5 ps (1, ``wd_in``)
   * - slack: hold at SS, FF; shift hold at FF
     - -35.0 ps, -41.1 ps; -46.3 ps
     - -2.2 ps (12), -16.7 ps (120, equalizer inputs); -17.9 ps (162, ``wd_in``)
   * - electrical at SS: pins over slew, over capacitance
     - 4,325, 146
     - 3,181 (worst ``u_partition_drive_0/_73_/A`` at 1.63 ns), 24 (worst 73.7 fF on a crossbar AO221)
   * - clocks: port skew on ``clk_core`` at SS
     - 76.9 ps
     - 72.6 ps (287 of 834 port registers)
   * - ir: static drop, VSS and VDD
     - 1.09%, 1.06%
     - 1.09%, 1.22%, against 2%
   * - power at TT
     - 213.4 mW
     - 217.1 mW
   * - macros
     - fail (M5 obstructions of the partition LEF)
     - 15 of 16, the one failure being that nothing fails under the pending row any more

The three registers are ``u_gearbox.g_entry[4].stored_data[114]`` to ``[116]``. Their clock gate
clone, ``clock_gate_clone_544``, has no net on its ``CLK`` pin in every database of the run, back to
run 24's tree (``4_1_cts.odb``), whose clock-tree stage made the clone. Run 30's tree has no such pin.
The cause was not found. The tree stage now stops on any open clock pin (2f0c96f). The gate-level
failures are FEC words, which is where those bits go, and were not traced further.

The project's own checks on the same data (``make clock-check eq-reference slvt-share utilization
flat-timing``): ``clk_div4`` skew 109.5 ps at SS and 106.5 ps at FF against 100 ps, crossing skew
88.6 ps and 74.2 ps against 60 ps, and the other clock figures pass. The equalizer reference fails
at SS on ``eq_error`` setup (-11.9 ps, 3 of 320) and ``eq_sample`` hold (-39.5 ps, 190 of 513) and
passes at FF. Flat timing, all eight partitions flat, reads setup at SS -40.8 ps on ``clk_core``,
-106.0 ps on ``clk_div2`` and -200.9 ps on ``clk_div4``, hold at FF -6.9 ps on ``clk_core`` and
-6.2 ps on ``clk_div4``, and shift hold -6.2 ps at SS and -10.2 ps at FF. The SLVT share and the
utilization pass (top free area 51.6% against 52% within 3 points).

Hand-off views and scan shift
-----------------------------

Later, ``make handoff`` and ``make scan-check`` ran on the final databases of runs
``cfr_subcarrier-08`` and ``jaslo_cfr-28``, from a worktree at ef3a36f, whose constraints and
hand-off scripts are those of the run's commit. Every view was written and read back:

::

    PASS  jaslo_cfr LEF .../jaslo_cfr.lef: 258 x 387 um, 1344 pins on their edges and layers
    PASS  jaslo_cfr GDS .../jaslo_cfr.gds: 258 x 387 um, 302 cells
    PASS  constraints .../jaslo_cfr.func.sdc: 7 clocks, worst setup slack -208.9 ps
    PASS  constraints .../jaslo_cfr.shift.sdc: 4 clocks, worst setup slack 4039.6 ps
    PASS  hand-off views in .../build/handoff

With the hand-off SDC, netlist and SS parasitics in OpenSTA, ``eq_error[195]`` misses setup by
11.92 ps against the equalizer's virtual clock and ``u_eq_port/sample_e0[270]`` misses hold by
39.47 ps, the figures of ``make eq-reference``. The scan shift fails one chain:

::

    chain 33: FAIL, 1990 flops, 64 of 64 bits wrong
    SCAN FAIL: 1 of 36 chains

The trace of chain 33 crosses three flops with no clock ("unconnected"), the registers of clone 544,
so the chain breaks there. The other 35 chains shift, and chain lengths are as in run 20.

Conclusion
----------

Sizing on the final global routes takes half of the lanes' miss for no cell, and the flow keeps it.
What remains on the lanes comes from the partitions' pins and from the long hops of the crossbar
chain, and the drop counter and the MAC buffer's enables come from one combinational cycle after
the guard count. Run 30 builds the RTL and flow that answer them (MAC capture from registers in
39f992b, partition output buffers in 9d5f2aa).
