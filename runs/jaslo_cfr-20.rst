jaslo_cfr run 20: the strips beside the SRAM column kept for pin access
=======================================================================

.. image:: jaslo_cfr-20.png
   :width: 320

The routed top (``6_final.odb``): partitions grey, SRAMs blue, keep-outs tan, the top's own cells
red. The second picture shows the 638 violations left after iteration 5 of its detailed route
(counted from 0), at the north SRAM group's pin edge and in the clock zone. Run 18 had 6,584 at
that point.

.. image:: jaslo_cfr-20-markers.png
   :width: 320

Runs 16 and 18 routed globally without overflow, but their detailed routing stalled at 683 to 900
violations, nearly all on M2 to M5 in the arbiter strip and the access strip beside the north SRAM
group. Run 19's guides show the cause (floorplan note, "Strips beside the SRAM column"): between 220
and 300 um of height the router had filled 94% of M3 and 93% of M5 in the arbiter strip, the two
vertical layers that the strip's cells reach, while M7 over the west column's spine edge was at 59%.
The detailed router then had no tracks left for the pins of the cells in the strip, and those cells
carried the violations.

Run 20 starts from run 19's clock-tree database (``4_cts.odb``, RTL and flow of 473a85b) with the
global-route stage of this session. The stage blocks a share of M3 and M5 in the two strips with
stripes while it routes, and removes them before it writes the guides.

Global route
------------

Three shares were tried on the same database, each as a first global route with 40 extra
iterations at most:

.. list-table::
   :header-rows: 1

   * - Stripe widths, M3 and M5
     - Tracks taken in the strips, M3 and M5
     - Overflow in the congestion reports after 10, 20, 30 and 40 iterations
     - Final total overflow
     - Wirelength (um)
   * - none (run 19)
     - 0%, 0%
     - 111 at 10, none after 15
     - 0
     - 1,350,156
   * - 0.2 and 0.15
     - 36%, 26%
     - 613, 49, 4, 1
     - 99
     - 1,506,151
   * - 0.3 and 0.3
     - 38%, 47%
     - 1,118, 390, 107, 11
     - 223
     - 1,559,457
   * - 0.45 and 0.4
     - 57%, 50%
     - 1,129 at 20, then stopped
     -
     - not reached

The router's extra iterations did not end on their own with the stripes, and the first route took
75 minutes against 10 for run 19. We took 0.2 and 0.15. With it, the guides in the arbiter strip
between 220 and 300 um use about 60% of the M3 tracks and 69% of the M5 tracks (usage less the
blocked share), against 94% and 93% in run 19. The final total of 99 is almost all on M6 (94), and
the last congestion report names one gcell, at the pin edge of bank 1's SRAMs.

The region adjustment of the global router, the usual way to take capacity off an area, could not be
used: over the SRAM column it turned M3 and M5 into 32 and 30 million tracks of derated resources,
against 0.67 and 0.54 million in all.

The stage ran twice more on that first route. The first run stopped at the end of the clock balance,
because the incremental route ended with ``GRT-0116`` on the overflow that the first route had
left, and the repair that followed the balance stopped with ``EST-0104``. The second, which made the
database that was routed, ran the balance alone (25 trunk repeaters, 312 delay buffers added and 61
removed in 96 s). A third try on a copy ran ``repair_design`` first and then the balance: it buffered 989 nets (1,049 slew and 13 capacitance misses, 1,940 buffers, 328 cells
resized) and balanced with 21 repeaters, 372 delay buffers added and 46 removed.

.. list-table:: Stage summaries on the global routes, one corner a session
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20, routed (no repair)
     - With the repair, on a copy
   * - cells, of them clock tree cells
     - 41,122, 1,655
     - 41,064, 1,597
     - 43,075, 1,668
   * - setup at SS, WNS / TNS (ps), failing endpoints
     - -190.2 / -9,679, 231
     - -483.4 / -46,215, 528
     - -299.7 / -17,951, 294
   * - setup at FF, WNS (ps)
     - +136.1
     - -50.6
     - +53.6
   * - hold at SS, WNS (ps), failing endpoints
     - -28.8, 11
     - -39.5, 11
     - -40.8, 13
   * - hold at FF, WNS (ps), failing endpoints
     - -32.6, 153
     - -43.6, 100
     - -43.8, 133
   * - register arrivals at SS, mean, ``clk_core`` / ``clk_div2`` / ``clk_div4`` (ps)
     - 453.8 / 495.8 / 503.4
     - 448.6 / 491.3 / 502.0
     - 447.9 / 492.5 / 498.3

The repaired copy was then given to the detailed router (8 threads), and had 103,014 violations at
90% of its first iteration, where run 20 had 28,071. About half of the cells that the repair and
the balance added there (1,151 of 2,331) stand in the two strips beside the SRAMs, the area that the
stripes keep for pin access. That route was stopped, and the repair on the global routes is off by
default (``GRT_REPAIR_DESIGN=1`` runs it).

The stripes cost setup. The lanes that leave the strips climb to M7 over the columns and come back,
so the write lanes from the partitions' ``ctx_save_data`` to the SRAMs' ``wd_in`` and the bank load
registers got longer: the worst path, to ``wd_in[11]`` of bank 1, went from -190.2 to -299.7 ps with
the repair, and to -483.4 ps without it. Those ``clk_core`` to ``clk_div4`` crossings were already
the worst paths of run 19, with or without the stripes.

Detailed route
--------------

The detailed route took 71 minutes on 12 threads, with an iteration limit of 20
(``DETAILED_ROUTE_END_ITERATION``, set on the command line for this run), at 25.2 GB at most. From
the route log (``DRT-0199``, violations after each iteration):

.. list-table::
   :header-rows: 1

   * - Iteration (from 0, as the log counts)
     - 0
     - 1
     - 2
     - 3
     - 4
     - 9
     - 14
     - 16
     - 19
   * - Run 18
     - 45,739
     - 25,254
     - 26,382
     - 11,335
     - 8,187
     - 4,122
     - 1,179
     - 684
     - ended after 18 at 900
   * - Run 20
     - 40,024
     - 13,408
     - 12,753
     - 2,405
     - 1,047
     - 218
     - 23
     - 10
     - 9

Nine violations are left, all spacing rules: eight on M6 between signal wires and the supply via
stacks at the west column's spine edge (x 108.8 to 109.1 um) and at the pin edge of banks 0 and 1
(x 124.7 to 124.9 um), and one on M3 against bank 1's low SRAM. They held through the last five
iterations, so they need a change at the grid's via stacks or the SRAM pin edge, not more
iterations.

ECO and timing after routing
----------------------------

The ECO stage read the routed database on its own extraction, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the detailed route
     - After the ECO
   * - setup at SS, WNS / TNS (ps), failing endpoints
     - -601.2 / -83,270, 780
     - -558.2 / -56,110, 500
   * - hold at SS, WNS (ps), failing endpoints
     - -35.0, 16
     - -35.0, 15
   * - hold at FF, WNS (ps), failing endpoints
     - -41.1, 331
     - -41.1, 187
   * - setup at FF, WNS (ps), failing endpoints
     - -134.1, 9
     - -134.0, 9
   * - pins over the slew limit at SS, over capacitance
     - 4,333, 146
     -

The hold swaps put 758 cells in RVT, and the setup swaps 155 cells in LVT and 396 in SLVT (SLVT
21.2% of the top's cells). Every setup miss left is a ``clk_core`` to ``clk_div4`` crossing into an
SRAM's ``wd_in`` or a bank load register, worst ``wd_in[11]`` of bank 1's low SRAM at -558.2 ps.
This database was routed without the slew and capacitance repair on the global routes (see above),
so its setup figures are not those of the committed flow.

Sign-off
--------

The first sign-off run on the final database ended in ``SIGNOFF FAIL`` in 31 minutes. The final
netlist did not read in Yosys::

    ERROR: Cannot add cell `\partition_clock_north' because a signal with the same name was
    already created

The clock-tree stage named the two branch buffers of the partitions' clock after their nets, which
Verilog does not allow, so the netlist checks, power, IR drop and gate-level simulation stopped,
and the two nets had no parasitics. ``clock.tcl`` now names the buffers apart. For the figures
below the two instances were renamed on a copy of the final database (``dbInst::rename``), its
netlist and SPEF written again, and the stopped checks run again on it
(``--only equiv,rtl,structure,crossings,power,ir,gatesim,parasitics,slack,electrical,clocks``).
Nothing else in the database changed.

.. list-table::
   :header-rows: 1

   * - Check
     - Run 09
     - Run 20
   * - equiv, rtl, structure, crossings
     - pass
     - pass
   * - lvs
     - 611 shorts
     - clean
   * - drc
     - 12,980 markers in 22 rules
     - 2 markers, M6.S.1, on 203 of 1,014 windows
   * - routing
     - 37 of 41 items fail
     - 2 of 7 items fail (9 spacing violations)
   * - ir (static, supplies at the M9 pins)
     - 2.25% VSS, 2.22% VDD
     - 1.09% VSS, 1.06% VDD, against 2%
   * - power (TT, ``workload``)
     - 214.5 mW
     - 213.4 mW, 199.0 of it the SRAMs' stated figure
   * - gatesim, final netlist
     - 12 of 24 runs fail
     - every run passes from every start
   * - setup at SS / TT / FF (ps)
     - -284.9 / not recorded / not recorded
     - -591.1 / -300.2 / -158.4
   * - hold at SS / FF, shift at FF (ps)
     - -170.9 / -176.0, -245.8
     - -35.0 / -41.1, -46.3
   * - slew over 320 ps at SS, capacitance
     - 3,864, 57
     - 4,325, 146
   * - clock slew at TT over 60 ps
     - 439.0 ps, 294 pins
     - 171.3 ps, 257 pins
   * - port skew, ``clk_core`` at SS
     - not recorded
     - 76.9 ps against 47.1 ps (equalizer port registers)
   * - macros
     - not recorded
     - the partition LEF's M5 obstructions differ from the top's copy
   * - levels
     - not recorded
     - the partition's report predates the RTL fixes after the freeze

Gate-level simulation of the routed netlist now passes from every start, which confirms the
power-up reset fix of 2cbdab9 on a built top. The partition's sign-off was run again on the
current RTL for the levels check.

The project's own checks on the same data (the renamed copy, with the partition of run
``cfr_subcarrier-08``):

.. list-table::
   :header-rows: 1

   * - Check
     - Run 09
     - Run 20
   * - ``make clock-check``, insertion at SS
     - 669.4 / 678.0 / 779.5 ps, fails
     - 557.2 / 556.6 / 596.3 ps, passes
   * - skew at SS, ``clk_core`` / ``clk_div2`` / ``clk_div4``, crossing
     - 174.8 / 131.9 / 208.9, -234.7 ps
     - 152.7 / 46.5 / 140.6, -98.5 ps
   * - ``make eq-reference`` at SS
     - eq_error setup -1.0 ps, eq_sample hold -91.4 ps (513 of 513)
     - eq_error setup -13.5 ps (8 of 320), eq_sample hold -7.8 ps (13 of 513)
   * - ``make slvt-share``, top and block
     - 15.2%, 11.9%
     - 21.2%, 12.5%, passes
   * - ``make utilization``, top's free area
     - 49.3%
     - 48.3%, against 52% within 3 points
   * - ``make scan-check``
     - 36 of 36 chains
     - 36 of 36 chains
   * - ``make flat-timing``
     - setup -371.4 ps at SS, hold -176.0 ps at FF
     - func setup -372.3 ps at SS (``clk_core``, 1,304 endpoints) and -580.0 ps (``clk_div4``), hold
       -41.1 ps at FF

Flat timing's worst ``clk_core`` path runs from ``u_arbiter/load_select[4]`` (``clk_div4``) through
partition 1's ``ctx_load_data`` to its ``leaf[7]`` register, timed in one ``clk_core`` cycle. The
SDC's multicycle names those paths at the partition's pins (``-to``), which are endpoints in
sign-off's reading with the partition's timing model but not in the flat netlist, so flat timing
misses the exception there. Sign-off applies it.

The ``clk_core`` skew now comes from the latency plan: the equalizer's port registers are aimed at
400 ps, while the partitions' registers clock at up to 557 ps. The ``clk_div4`` skew and the
crossing skew come from the SRAMs' clock pins, which clock at about 456 ps at SS against about
543 ps on average for the domain's registers. Clocked with the registers, they would give the
write lanes about 85 ps more setup (not tried).


Setup swaps in the ECO stage
----------------------------

The ECO stage after the detailed route now takes setup misses at SS as well, in a session of its
own between the hold swaps and the fill (``ECO_STEP=setup`` in ``flow/jaslo_cfr/eco.tcl``). Each
cell on the worst path to a miss is swapped on trial to its faster twin (RVT to LVT, LVT to SLVT)
and the gain is read at the endpoint. The cells that gain most go in until the endpoint passes or
no cell is left, worst endpoint first. Like the hold swaps, these leave every wire in place.

Hold is guarded at both corners, one corner a session:

- the first session at FF lists the hold slack of every cell that could be sped up, and a cell goes
  in only where that slack, less 0.6 of its SS gain, keeps the 10 ps margin
- hold at SS is read after each swap
- the fill session at FF reads hold through every swapped cell and takes back any under the margin
- cells that the hold swaps put in RVT are left alone

The 0.6 is the largest ratio of FF hold lost to SS setup gained that we measured over 67 swaps
(0.34 in the median). SLVT is capped at 25% of the top's own cells. This is the binding limit of
``slvt-share``, because the block's share is a mean of the partition's and the top's, and no later
stage changes a cell's Vt.

Before run 20 was routed, we tried the four sessions on a copy of run 09's routed database, on 2
threads. The figures are the
sessions' own (WNS and TNS in ps, then failing endpoints):

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the ECO
     - After the hold swaps
     - After the setup swaps
   * - setup at SS
     - -177.1, -6,193.9, 97
     - -177.0, -6,191.2, 97
     - -40.6, -86.5, 3
   * - hold at SS
     - -170.9, -20,785.9, 476
     - -171.4, -13,790.7, 318
     - -171.4, -13,790.7, 318
   * - hold at FF
     - -176.0, -48,808.0, 1,279
     - not read
     - -176.0, -38,944.8, 1,045
   * - pins over the slew limit, SS and FF
     - 3,864 and 526
     - 3,863
     - 3,863 and 525
   * - cells swapped
     -
     - 1,560 to RVT
     - 64 (36 to LVT, 28 to SLVT)
   * - SLVT in the top's 42,121 cells
     - 6,385 (15.2%)
     - 5,796 (13.8%)
     - 5,824 (13.8%)

The setup session made 106 trials, kept 2 cells out for hold at FF and took none back at SS. The
fill session took none back at FF. ``slvt-share`` on the filled database with the partition's final
one passes with 11.6% in the partition, 13.8% at the top and 11.8% for the block. The sessions took
1 min 32 s (paths), 1 min 54 s (hold swaps), 1 min 27 s (setup swaps) and 53 s (fill), at 1.6 GB.

The three misses left have no cell to swap. On the paths to the slot guards of partition drives 0
and 1 (-40.6 and -29.9 ps), every cell but the launching ``u_schedule/stop_request`` is SLVT, and
that register is kept out by its own hold at FF (-106.3 ps). The path to ``wd_in[15]`` of the first
context bank (-16.0 ps) leaves partition 1 through three SLVT cells, the last of which drives the
long net to the SRAM. Both need sizing or a buffer, and so a new route.

OpenSTA's worst slack and TNS do not follow the swaps within a session. After the swaps, setup WNS
read -234.4 ps in the session, while ``report_checks`` there and a fresh reading of the SPEF both gave
-46.6 ps. The setup session therefore reads the SPEF again before its figures after. Slack at a pin
read right, and the trials use only that.

The step stops on bad inputs:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - ``ECO_STEP=setup`` on a global-route database
     - ``FLW-0949`` after 6 s
   * - a routed database without the SPEF
     - ``FLW-0955`` after 6 s
   * - a list of hold swaps older than the hold paths
     - ``FLW-0948`` after 48 s

Not checked on that copy:

- a case where the fill session takes setup swaps back, after which no session reads setup at SS
  again (the final report does)
- DRC, LVS, shift mode and TT of the swapped database, which run 20's sign-off then covered
