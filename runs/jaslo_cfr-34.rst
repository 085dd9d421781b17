jaslo_cfr run 34: SRAM straps away from the pin edge, clone points, clock generator off the chains
===================================================================================================

.. image:: jaslo_cfr-34.png
   :width: 320

Run 34 on its first global route (``5_1_0_first_grt.odb``): partitions grey, SRAMs blue, the
route's overflowing gcells red.

Run 34 builds run 30's netlist (the RTL of 39f992b) from the floorplan with the SRAM grid of
799db6c. Its first M5 pair over each SRAM stands 3.24 um from the pin edge instead of 1.08 um,
since 10 of run 28's 13 routing violations, and its M6 DRC markers, were spacings and shorts to
that pair's via stacks in the SRAM pin escape (x 124.7 to 124.9 um). Detailed routing decides
whether that holds, and the run is meant to reach it.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage reached
     - What stopped it, and the change that followed
   * - 799db6c
     - tree
     - ``FLW-0906 Clock pins without a net: clock_gate_clone_395/CLK``. Clone 395 stood on the same
       point as clone 287 when the tree was built, and the tree builder dropped it. In a scratch
       session on this placement the clone kept its clock once it was moved by one site. Run 24's
       clone 544, the cause of run 28's structure, equivalence and gate-level failures, had shared
       its point with clone 433 in the same way. Since 39ccab1 every clone gets a point of its own.
   * - 39ccab1
     - hold repair of the tree stage at FF
     - The repair stalled on ``scan_out[34]`` at -109.8 ps and then stopped on
       ``RSZ-3009 insert_buffer failed on drvr_pin 'u_clock_gen/u_run_sync/sync_out$_DFF_P_/QN'``,
       the kept run synchronizer, whose second stage carries the synchronizer's output name and so
       was a scan flop.
   * - 12d71f9
     - hold repair of the tree stage at FF
     - A buffer on every chain hop out of a clock generator flop: the repair stalled at -58.3 ps on
       ``scan_out[34]`` and stopped on the same ``RSZ-3009``. Since 43a9bec the clock generator's
       nine flops stay plain flops off the chains, and the hop buffers went again.
   * - 43a9bec
     - detailed routing (see below)
     - none so far

Tree stage of the fourth attempt
--------------------------------

.. list-table::
   :header-rows: 1

   * - Figure, placement estimate after the tree
     - Run 32
     - Run 34
   * - context and drive cells moved into the spine, gate clones
     - 690, 690
     - 812, 715
   * - scan flops and chains (top), lockup latches
     - 6,484 in 1,993, 1,994, 1,994 and 503, 3
     - 6,476 in 1,991, 1,991, 1,991 and 503, 2
   * - clock delay buffers (goal 500 ps), hold buffers at FF and SS
     - 2,330, 2,794 and 246
     - 2,517, 3,080 and 411
   * - setup at SS
     - +1.4 ps
     - +0.3 ps
   * - hold at SS, FF
     - -31.0 ps (272), -56.9 ps (530)
     - -13.8 ps (3), -38.6 ps (90)
   * - cells, share of the rows
     - 43,442, 67.2%
     - 44,271, 68.3%

Run 32's hold session at FF spent about 4,000 of its iterations on ``scan_out[34]`` and left 530
endpoints, the worst an equalizer input (-56.9 ps). With no chain hop out of a clock generator
flop, run 34's left 90. The worst is the arbiter's ``guard_seen[2]`` (-38.6 ps on ``clk_div4``),
and on ``clk_core`` a scan hop within the gearbox (``u_gearbox.word[234]``, -9.8 ps).

First route
-----------

.. list-table::
   :header-rows: 1

   * - Figure on the first global route
     - Run 32
     - Run 34
   * - overflowing gcells after 10, 20, 30 and 40 iterations
     - 676, 328, 104, 12
     - 833, 346, 71, 15
   * - final overflow, wirelength
     - 169 tracks (161 on M6), 1,509,391 um
     - 138 tracks (129 on M6), 1,621,192 um
   * - overflow at the SRAM pin edge (x 122 to 128 um) and over the partitions, in the report
     - 6 and 3 of 12 tracks
     - 2 and 9 of 11 tracks
   * - setup at SS: WNS, TNS
     - -475.4 ps, -105,231.8 ps
     - -710.4 ps, -165,055.2 ps

With the first strap pair off the pin edge, the overflow at the SRAM pin edge falls from 6 tracks
to 2 (run 30: 49), and the route's total overflow from 169 to 138 tracks. The wirelength is 7%
higher and setup on the route 235 ps worse. The placements differ in more than the grid (812 cells
pulled into the spine against 690, 715 gate clones against 690), and which of them sets the setup
figure was not read. Whether the violations at the SRAM pin edge go is for the detailed route.

Checks on the repaired netlist
------------------------------

While the second global route ran, sign-off's logic and gate-level checks ran on the database that
the repair on the first route writes (``4_5_repaired.odb``), from a worktree at the run's commit
with that database standing in for the final one (``signoff run signoff/jaslo_cfr.toml --only
structure,crossings,constrained,equiv,rtl,gatesim -j 6``). Its netlist has the tree, the gate
clones and the scan chains. Only the hold sessions, the detailed route and the ECO come after it.

::

    FAIL  structure    7 of 8 items passed, 32 s
            fail pending/*: nothing fails under the pending row jaslo_cfr:structure: remove the row
    FAIL  equiv        6 of 7 items passed, 34 s
            fail pending/*: nothing fails under the pending row jaslo_cfr:equiv: remove the row
    FAIL  crossings    7 of 8 items passed, 36 s
    FAIL  rtl          6 of 7 items passed, 63 s
    FAIL  gatesim      24 of 25 items passed, 290 s
    OPEN  constrained  0 of 1 items passed, 4 s
            error run: extraction found no routed net

Every item passes but the pending rows of run 28, which now have nothing under them. ``equiv``
proves 6,512 of 6,512 registers' clocks and edges equal to the synthesized netlist, ``rtl`` decides
every register (run 28 left two undecided), and all 24 gate-level runs pass from the three random
starts and from all ones, among them ``reset_min`` and ``backpressure``, which failed in run 28.
``constrained`` needs routed wires and did not run. ``make scan-check`` on the same netlist
(written by ``write_verilog``) shifts all 36 chains (``SCAN PASS: 36 chains``), where run 28's
chain 33 failed. The clone points of 39ccab1 therefore cure the open clock pin on this netlist. The
rows stay in the pending list until a routed run is signed off with them.

Second route
------------

The second global route of the repaired database took 2 h 36 min with its pin access (40 extra
iterations, with up to three other global routes on the machine), and the stages after it about six
minutes.

.. list-table::
   :header-rows: 1

   * - Figure on the second global route
     - Run 34
   * - overflowing gcells after 10, 20, 30 and 40 iterations
     - 658, 325, 51, 19
   * - final overflow, wirelength
     - 189 tracks (180 on M6), 1,628,964 um; the 21 gcells of the report at x 100 to 129 um
   * - setup at SS after the balance, after the sizing (958 gates, 555 of them Vt swaps)
     - -585.2 ps, -264.7 ps
   * - hold buffers of the sessions at FF and SS
     - 356 and 116
   * - setup at SS: WNS, TNS, failing endpoints
     - -262.5 ps, -23,541.6 ps, 190
   * - worst ``clk_core``, ``clk_div2``, ``clk_div4``
     - +2.1 ps, -230.5 ps (``clock_gate_clone_357/ENA``), -262.5 ps (``u_arbiter/open_leaf[53]``)
   * - hold at SS, FF (failing endpoints)
     - +3.5 ps, -10.7 ps (89)
   * - setup at FF
     - -26.5 ps
   * - cells, share of the rows
     - 45,364, 70.0%

Run 28 read -127.2 ps at the same point. The route still overflows, so the detailed route starts
above the bar that milestone 3 sets for it (no overflow, setup within 20 ps). It was started all
the same, because it alone tells whether the strap move clears the violations at the SRAM pin edge
and whether the routed netlist keeps every clock pin.

Detailed route
--------------

Detailed routing (13 threads, from 06:52) converged far more slowly than run 28's and was stopped
during its seventh iteration, when it could no longer end before the machine's runs were stopped.

.. list-table:: Detailed-routing violations
   :header-rows: 1

   * - Iteration
     - Run 28
     - Run 34
   * - 0
     - 56,850
     - 93,808
   * - 1
     - 24,485
     - 54,252
   * - 2
     - not recorded
     - 50,871
   * - 3
     - 5,999
     - 26,219
   * - 5
     - 2,584
     - 17,635
   * - 6
     - not recorded
     - 16,697 at 80% of the iteration, stopped

.. image:: jaslo_cfr-34-drc5.png
   :width: 320

The report after the fifth iteration (``5_route_drc.rpt-5.rpt``), drawn on the second route's
database, places 11,530 of the 17,635 violations at x 140 to 150 um, the 7 um strip between the SRAM
column and the east column, and 8,641 of those at y 340 to 380 um, the spine's north end above the
north SRAM group. Another 4,241 stand at x 110 to 120 um, the west column's spine edge. By layer,
5,851 are on M3, 3,600 on M4, 2,933 on M2 and 2,300 on M5, which is where local wiring and pin
access run, and only 879 on M6 and 281 on M7. The placement shows why. The spine's north end holds
1,033 of the gearbox's 2,097 named cells (y 320 to 400 um), with 4,067 arbiter cells and the MAC
report, while the plan puts the gearbox at mid-height. The gearbox's FIFO registers and their gate
clones are spread from the south end to the north end, so each entry's clock-gate enable runs the
length of the spine: the ``clk_div2`` miss of the second route is the enable of
``clock_gate_clone_357`` at (136.7, 349.1) um, driven from logic at y 11 to 34 um through a BUFx24
that drives 170 fF (565.7 ps on the next repeater). The band of the SRAM pin edge (x 120 to 130 um)
holds 324 of the violations, so the strap move cannot be judged against run 28's 13 from this route.

Conclusion
----------

The clone points hold: every logic and gate-level check and the scan shift pass on the repaired
netlist. The placement is what this run does not carry to a clean route. With the spine logic pulled
into the spine but free along its length, the global placer left a third of the gearbox and much
of the arbiter at the north end, and the detailed router started at 93,808 violations. The next
placement keeps the gearbox in a band at mid-height, as the plan has it. Most of its logic is
flattened and nameless in the netlist (synthesis flattens it before ABC), so the band must take
cells by their connections to the gearbox's registers, not by name.

