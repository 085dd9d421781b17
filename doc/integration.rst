Jaslo-CFR integration notes
===========================

``jaslo_cfr`` is delivered as a hard block of 258 by 387 um with its own clock tree, dividers and
power grid. It holds eight copies of the hardened partition ``cfr_subcarrier``, eight
``fakeram7_128x64`` context macros and two ``fakeregfile_128x64`` schedule macros. Ports and
registers are described in the interface note, and the behaviour behind them in the
specification.

Every figure below names the run that made it. The views and figures of the top come from run
``jaslo_cfr-28``, the last top whose detailed route ended, which is not signed off (13 routing
violations and setup -208.9 ps at SS, see "Not signed off"). Run 28 is the RTL of dd5e9ff. The top's RTL
has changed since, up to cfe3613 (among other changes the core reset synchronizer and the mends at
STOP, ARM, ``STATUS``, the schedule commit window and mailbox rule 10), and none of those changes
touches a port. The top at the RTL of cfe3613 (run ``jaslo_cfr-55``) reaches GDS with its detailed
route unfinished, and no views are taken from it.
Every timing figure at the top rests on the SRAMs' typical-only views, so they are estimates.

Outline and pins
----------------

The block is a rectangle of 258 by 387 um with its origin at the south-west corner. The rows keep
0.108 um from the east and west edges and 0.27 um from the north and south edges. The partitions
stand in two columns of four, with the SRAMs and most of the top's logic in a 34.9 um spine between
them.

Signal pins stand on the die edge and are spread over the span given in the table. The counts are
those that the layout read-back of ``make handoff`` found in the abstract of run ``jaslo_cfr-28``.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Ports
     - Span
   * - west
     - M6
     - 834
     - ``eq_sample[64p +: 64]`` then ``eq_error[40p +: 40]`` for p = 0 to 7, ``clk_core`` and
       ``eq_slot_start`` at mid-height
     - the height of the partition stack
   * - east
     - M6
     - 283
     - ``fec_data``, ``fec_symbol_valid``, ``fec_burst_start``, ``fec_valid``, ``fec_ready``,
       ``fec_clk`` in the middle
     - the middle half of the edge
   * - north
     - M7
     - 67
     - ``mac_report``, ``mac_valid``, ``mac_ready``, ``mac_clk`` in the middle
     - the width of the spine, centred
   * - south
     - M7
     - 158
     - scan pairs of the west column's chains, ``rst_core_n``, ``presetn``, ``pclk``, ``apb_*``,
       ``scan_mode``, ``scan_enable``, chains 32 to 35, scan pairs of the east column's chains
     - 2.5 times the spine width, centred

The block routes signals on M2 to M7 and its grid on M8 and M9. Its abstract obstructs M1 to M9
over the whole die, so the chip routes nothing across the block.

Power
-----

``VDD`` and ``VSS`` are the M9 straps of the block's grid, 24 straps of 1.6 um for each net at a
pitch of 10.8 um over the full height of the die. The chip grid must connect to every strap. The
partitions' supply pins are their M5 straps, which the top joins to its M8 straps.

The static drop is shared as 3% per rail, of which the block's grid takes 2% and each partition 1%,
with every SRAM counted at 2 mW.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - partition
     - 1%
     - 0.35%
     - ``cfr_subcarrier-08`` sign-off
   * - top, supplies at the M9 pins
     - 2%
     - 1.09% on VSS, 1.22% on VDD, an estimate (SRAMs at 2 mW)
     - ``jaslo_cfr-28`` sign-off

Clocks
------

``clk_core`` and ``pclk`` enter from the chip. ``clk_div2`` and ``clk_div4`` are made by the
divider at the clock root, and they leave the block as ``fec_clk`` and ``mac_clk``, to which the
FEC and MAC interfaces are timed. Phase 0 of the divider raises both divided clocks on the same
``clk_core`` edge, so every ``mac_clk`` rise starts with a ``fec_clk`` rise. At the ports
``mac_clk`` follows by 77.8 ps at SS and 78.3 ps at FF (run ``jaslo_cfr-28``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Domain
   * - ``clk_core``
     - in, west edge at mid-height
     - 941.176 ps (``func``), 10 ns (``shift``)
     - partitions, equalizer port registers, slot timer, gearbox input
   * - ``pclk``
     - in, south edge
     - 10 ns
     - APB registers, schedule write side
   * - ``fec_clk``
     - out, middle of the east edge
     - 1882.353 ps
     - forwarded ``clk_div2``
   * - ``mac_clk``
     - out, middle of the north edge
     - 3764.706 ps
     - forwarded ``clk_div4``

The table gives the insertion from each clock's port to its registers, with extracted parasitics.
The mean is taken over the top's own registers, and the greatest counts every register with the
partitions flat.

.. list-table::
   :header-rows: 1

   * - Domain
     - SS mean
     - SS greatest
     - FF mean
     - FF greatest
     - Limit
   * - ``clk_core``
     - 464.5 ps
     - 550.5 ps
     - 303.4 ps
     - 350.7 ps
     - 595 ps
   * - ``clk_div2``
     - 527.7 ps
     - 545.3 ps
     - 333.2 ps
     - 354.0 ps
     - 714 ps
   * - ``clk_div4``
     - 523.8 ps
     - 602.9 ps
     - 332.4 ps
     - 404.0 ps
     - 714 ps
   * - ``pclk``
     - 339.0 ps
     - 371.7 ps
     - 230.9 ps
     - 254.4 ps
     -

Means and the ``pclk`` figures are from the final report of run ``jaslo_cfr-28``, and the greatest
arrivals of the ``clk_core`` family from ``make clock-check`` on runs ``cfr_subcarrier-08`` and
``jaslo_cfr-28``. ``clk_core`` reaches the partitions' clock pins at 354.3 to 381.8 ps at SS (220.1
to 235.4 ps at FF), early by the partition's own insertion, which the SS model of run
``cfr_subcarrier-08`` gives as 132.6 to 170.9 ps.

The forwarded clocks leave their ports after the clock edge at ``clk_core`` by the delays below,
from the final report of run ``jaslo_cfr-28``. A negative figure in the last column means that the
port leads the mean.

.. list-table::
   :header-rows: 1

   * - Port
     - SS
     - FF
     - After the mean of its domain's registers, SS and FF
   * - ``fec_clk``
     - 502.2 ps
     - 306.4 ps
     - -25.5 ps, -26.8 ps
   * - ``mac_clk``
     - 580.0 ps
     - 384.7 ps
     - 56.2 ps, 52.3 ps

Port budgets
------------

A budget is the delay outside the block, in ps, for input and output alike. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Counted from
     - ``func``
     - ``shift``
   * - equalizer, west
     - ``eq_sample``, ``eq_slot_start``, ``eq_error``
     - ``clk_core`` at the equalizer's flops, 400 ps down its tree at SS
     - 612
     - 5000
   * - FEC, east
     - ``fec_*``
     - ``fec_clk`` at its port
     - 847
     - 5000
   * - MAC, north
     - ``mac_*``
     - ``mac_clk`` at its port
     - 1500
     - 5000
   * - APB, south
     - ``apb_*``
     - mean ``pclk`` arrival at the registers
     - 5000
     - 5000
   * - scan, south
     - ``scan_enable``, ``scan_in``, ``scan_out``
     - mean ``clk_core`` arrival (chain 35 ``pclk``)
     - 100
     - 5000

In ``shift`` the equalizer ports count from the mean ``clk_core`` arrival, as in the project's
constraints. The resets are bounded to one period of the clock behind them (941.176 ps for
``rst_core_n``, 10 ns for ``presetn``, 10 ns for both in ``shift``) and have no hold check.

The block's ``clk_core`` registers clock at 464.5 ps on average at SS, not at the 400 ps that the
equalizer budgets assume, while the equalizer port registers themselves clock near 392 ps. Against
the 400 ps reference, ``eq_error`` misses setup by 11.9 ps and ``eq_sample`` misses hold by 39.5 ps
at SS (``make eq-reference``, runs ``cfr_subcarrier-08`` and ``jaslo_cfr-28``). The equalizer side
must allow for this until the tree is rebuilt.

Resets
------

``rst_core_n`` resets the ``clk_core`` family and ``presetn`` the ``pclk`` domain. Both are active
low, asserted asynchronously and released through two-flop synchronizers inside the block. They
may be asserted at any time, alone or together, and released in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Alone, it does
   * - ``rst_core_n``
     - 64 ``clk_core`` cycles (60.24 ns)
     - ``fec_valid``, ``fec_symbol_valid``, ``fec_burst_start`` and ``mac_valid`` fall at once,
       ``eq_error`` is zero from the second ``clk_core`` edge. The core logic and registers return to
       reset, the context store is cleared after release (128 ``clk_div4`` cycles, with
       ``STATUS.CLEAR_BUSY`` high) and the schedule keeps its contents. The dividers stop low after a
       full high phase, so the forwarded clocks never carry a short pulse.
   * - ``presetn``
     - 4 ``pclk`` cycles (40 ns)
     - clears the APB registers of the ``pclk`` domain and abandons a core access in flight, which
       the core side closes. A mailbox write in flight may or may not take effect.

After a core reset, software programs the core registers again before it arms the timer.

Scan
----

``scan_mode`` is static. High, it bypasses the dividers, so every ``clk_core``-family register
shifts on ``clk_core``, and it holds the reset synchronizers' outputs inactive. ``scan_enable``
selects shift. The constraints cover shift at 100 MHz on ``clk_core`` and ``pclk``, and there is no
capture mode in this release's constraints.

.. list-table::
   :header-rows: 1

   * - Chains
     - Through
     - Clock
     - Flops
   * - 0 to 31
     - partition p holds chains 4p to 4p+3
     - ``clk_core``
     - 583 to 584 each
   * - 32 to 34
     - the top's ``clk_core``, ``clk_div2`` and ``clk_div4`` registers, with lockup latches between
       trees
     - ``clk_core``
     - 1,990 to 1,991 each
   * - 35
     - the ``pclk`` registers
     - ``pclk``
     - 503

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, all on the south edge. Lengths are those
that ``make scan-check`` traced in the final netlists of runs ``cfr_subcarrier-08`` and
``jaslo_cfr-28``. It shifts 35 of the 36 chains. Chain 33 fails there (64 of 64 bits wrong),
because it passes through the three gearbox registers that have no clock in run 28 (see "Not signed
off"). On run ``jaslo_cfr-20`` all 36 chains shifted.

SRAMs
-----

The macros are the kit's ``fakeram7_128x64`` (16.72 by 21.6 um) and ``fakeregfile_128x64`` (8.36
by 33.6 um). The kit gives them a LEF, a single Liberty view at typical and an empty GDS cell, so
the block's GDS has no SRAM layout and the chip must substitute the real macros. The constraints
derate the typical view by 10% each way at every corner. The following rest on that view and are
estimates:

- every timing figure of the top, at every corner, and the top's timing models
- the top's static drop, which counts each SRAM at 2 mW
- the flat and equalizer-reference checks of the block

Partition views at the top
--------------------------

The top is laid out on the partition's routed abstract and its SS and FF timing models, written
from the partition's final database one corner a session. The west column is placed R0 and the
east column mirrored (MY), so one abstract serves all eight. The model carries the partition's
clock insertion as clock tree path arcs, and the top delivers ``clk_core`` to each partition's
clock pin early by that insertion, so that the partition's registers clock together with the top's.
Hold across the boundary is checked at the top with the model. ``make flat-timing`` times the top
once more with all eight partitions flat, from the final netlists and SPEF of both levels.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from the final databases
in the build folder and reads each one back. The figures in these notes were read from the views of
runs ``cfr_subcarrier-08`` and ``jaslo_cfr-28``. GDS and LEF are
read in KLayout, which also checks every pin against its edge and layer in "Outline and pins", and the
netlist, timing models, SPEF and SDC are read in OpenSTA. The target fails on a missing or
unreadable file. It runs no flow stage.

.. list-table::
   :header-rows: 1

   * - View
     - Files for each level
     - Notes
   * - layout
     - ``LEVEL.gds``
     - the top's GDS holds the partitions' routed layout, and the SRAM cells are empty in the kit
   * - abstract
     - ``LEVEL.lef``
     - pins, supply pins and obstructions of the routed database
   * - timing model
     - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one OpenROAD session per corner, from the routed parasitics
   * - netlist
     - ``LEVEL.v``
     - the final netlist, partitions and SRAMs as instances
   * - parasitics
     - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the kit has one set of extraction rules, so the three files hold the same extraction
   * - constraints
     - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - plain SDC, for use with the netlist and SPEF

The project's constraints call a helper of the sign-off tool that counts port budgets from the mean
clock arrival at the registers. The hand-off SDC stands alone. Each budget that counts from the
mean arrival names, through ``-reference_pin``, the register nearest that mean in the final layout,
and a comment gives its arrival next to the mean at SS and FF. The equalizer budgets count from a
virtual clock ``clk_core_equalizer`` with 400 ps of source latency, where the specification places
the equalizer's flops. Every other budget and exception is carried over with its comment, and every
real clock is propagated. Read with the final netlists and SPEF at SS, the hand-off SDC gives the
partition +16.5 ps of setup slack (sign-off read +16.8 ps on its own extraction) and the top
-208.9 ps, as its final report does. The equalizer paths of the top come out at -11.9 ps
(``eq_error`` setup) and -39.5 ps (``eq_sample`` hold), as ``make eq-reference`` gives them on runs
``cfr_subcarrier-08`` and ``jaslo_cfr-28``.

The top's timing models carry the arcs of the equalizer, APB and reset ports and of most scan
ports. They carry none for the FEC and MAC ports, for ``fec_clk`` and ``mac_clk``, or for
``scan_in[33]``, ``scan_in[34]`` and ``scan_out[32]`` to ``scan_out[34]``, whose chain ends sit on
``clk_div2`` and ``clk_div4`` registers. The model writer (OpenSTA ``write_timing_model``) models no
path of a clock that is defined inside the block, and it gave each forwarded clock port an arc
related to itself, so the models are written without the forwarded clocks. These ports must be
timed from the netlist, SPEF and SDC.

Not signed off
--------------

The partition is signed off (``SIGNOFF PASS``, run ``cfr_subcarrier-08``). The top is not. Its
latest sign-off is on run ``jaslo_cfr-28`` and ended in ``SIGNOFF FAIL``: 15 checks pass, 9 fail
and 5 are open. The top's timing figures rest on the SRAMs' typical-only views and are estimates.
Every miss below has a row in the project's pending list.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - routing
     - 13 detailed-routing violations after 40 iterations (56,850 after the first), which are 7 M6
       spacings and 3 M6 shorts at the supply via stacks by the SRAM pin edge (x 124.7 to 124.9 um)
       and the west column's spine edge (x 109 um), and 3 M3 spacings to the supply rails. No
       overflow on the global routes. Sign-off fails 4 of 8 routing items.
     - ``jaslo_cfr-28`` and its sign-off
   * - DRC, LVS
     - 2 markers of M6.AUX.3 and 2 of M6.S.1 at x 124.7 to 124.9 um, on the deck's 203 of 1,014
       windows. LVS finds 3 shorts, those of the detailed route on M6.
     - ``jaslo_cfr-28`` sign-off
   * - setup and hold
     - setup -208.9 ps at SS (327 endpoints) and -14.5 ps at TT (1, ``wd_in``), FF passes. Hold
       -2.2 ps at SS (12) and -16.7 ps at FF (120, equalizer inputs). In ``shift``, hold -17.9 ps at
       FF (162, ``wd_in``) and output hold on ``eq_error`` -21.6 ps at FF (71).
     - ``jaslo_cfr-28`` sign-off
   * - flat timing
     - setup at SS -40.8 ps on ``clk_core`` (229 endpoints), -106.0 ps on ``clk_div2`` and -200.9 ps
       on ``clk_div4``. Hold at FF -6.9 ps on ``clk_core`` (55) and -6.2 ps on ``clk_div4`` (23).
       Shift hold -6.2 ps at SS and -10.2 ps at FF.
     - ``make flat-timing``, ``cfr_subcarrier-08`` and ``jaslo_cfr-28``
   * - clock insertion and skew
     - insertion passes at SS and FF (550.5 ps on ``clk_core``, 545.3 ps on ``clk_div2`` and
       602.9 ps on ``clk_div4`` at SS). ``clk_div4`` skew is 109.5 ps at SS and 106.5 ps at FF
       against 100 ps, and crossing skew 88.6 ps at SS and 74.2 ps at FF against 60 ps.
       ``clk_core`` skew reads 158.6 ps at SS, from the equalizer port registers aimed at 400 ps,
       and 91.3 ps at FF. ``clk_div2`` skew passes.
     - ``make clock-check``, same runs
   * - clock slew, port skew
     - port skew on ``clk_core`` 72.6 ps at SS (287 of 834 equalizer port registers) and 54.4 ps at
       TT against 47.1 ps. Clock slew passes.
     - ``jaslo_cfr-28`` sign-off
   * - slew and capacitance
     - 3,181 pins over the 320 ps slew limit at SS (worst ``u_partition_drive_0/_73_/A`` at
       1.63 ns), 24 over capacitance (worst 73.7 fF against 46.08 fF on a crossbar AO221 of row 0)
     - ``jaslo_cfr-28`` sign-off
   * - equalizer reference
     - at SS against the 400 ps reference, ``eq_error`` setup -11.9 ps (3 of 320 ports) and
       ``eq_sample`` input hold -39.5 ps (190 of 513). FF passes.
     - ``make eq-reference``, ``cfr_subcarrier-08`` and ``jaslo_cfr-28``
   * - static drop
     - 1.09% on VSS, 1.22% on VDD against 2%, which passes, an estimate (SRAMs at 2 mW)
     - ``jaslo_cfr-28`` sign-off
   * - structural checks
     - ``structure``, ``crossings``, ``constrained``, ``equiv`` and ``rtl`` fail, all on three
       registers without a clock. ``rtl`` also left two registers undecided (``apb_pslverr``,
       ``u_bank_conflicts/count[1]``).
     - ``jaslo_cfr-28`` sign-off
   * - gate-level simulation
     - 22 of 24 runs pass. ``reset_min`` and ``backpressure`` fail from every start on FEC words.
     - ``jaslo_cfr-28`` sign-off
   * - scan
     - chain 33 of the top does not shift (64 of 64 bits wrong), through the three registers
       without a clock. The other 35 chains shift.
     - ``make scan-check``, ``cfr_subcarrier-08`` and ``jaslo_cfr-28``
   * - utilization
     - 51.6% of the top's free area against 52% within 3 points, which passes, and 69.0% of its rows
     - ``make utilization``, ``jaslo_cfr-28``
   * - size
     - 44,037 cells synthesized in the partition against about 24,000 planned, 50,420 routed.
       31,747 of the top's own cells synthesized against about 15,000 planned and the 30,000
       ceiling, 44,331 routed.
     - ``cfr_subcarrier-08``, synthesis of ``jaslo_cfr-07``, ``jaslo_cfr-28`` routed

The three registers without a clock are ``u_gearbox.g_entry[4].stored_data[114]`` to ``[116]``.
Their clock gate clone, ``clock_gate_clone_544``, has no net on its ``CLK`` pin. It was made by the
clock tree of run ``jaslo_cfr-24``, which run 28 reused. The tree builder drops one of two sinks
that stand on the same point, and clone 544 had been placed on the same centroid as clone 433. Since
commit 39ccab1 every clone is given a point of its own, and no routed run has been signed off with
that fix yet. The tree stage also stops on any open clock pin (commit 2f0c96f). The two failing
gate-level runs fail on FEC words, where those bits go, and were not traced further. Scan chain
33 runs through the same registers.

The hand-off views of the top are those of run ``jaslo_cfr-28``, with the misses above. The top's
timing models carry no FEC or MAC arcs, as above, and no view has been read by an integrator's own
tools.
