jaslo_cfr run 02: partition views, new outline and the placement swing
======================================================================

.. image:: jaslo_cfr-02.png
   :width: 320

This run gave the top real views of the partition, moved the outline to the partition's new size
and looked for the cause of the placement swing that run 01 found (45.6% and 63.6% from one
netlist). The top was synthesized from the RTL committed at ``e15c3b0`` and placed with
``make place-jaslo_cfr`` at three cores.

Partition views
---------------

``make abstract-cfr_subcarrier`` writes the abstract LEF and a Liberty model at SS, TT and FF
from the partition's ``3_place.odb``, one OpenROAD session a corner and from the partition's SDC
without ``set_driving_cell``. Each library has its own name (``cfr_subcarrier_slow``,
``_typ``, ``_fast``), so the top loads the slow and fast ones together. It takes 44 s. The
views come from a placed database with ideal clocks and placement parasitics, so they are
estimates until the partition is routed and its views are written again from there.

.. list-table::
   :header-rows: 1

   * - View
     - Figure
   * - abstract
     - 109.512 x 93.96 um, 443 pins
   * - clock to ``sym_burst_start``, 1.44 fF
     - 115.3 ps at SS, 58.3 ps at FF
   * - setup of an input (``setup_rising``)
     - 54.5 ps at SS, 28.6 ps at FF

The top no longer reads the partition's Liberty in synthesis, because there it replaced the
black box of the RTL and the instances' ``TAPS`` parameter stopped the read. Its corner lists
name the views in full, so a missing view stops the flow.

Outline
-------

The partition is now 109.512 by 93.96 um (its run 04). With the rule of the floorplan note the
stack is 379.89 um, the die 258 by 387 um and the spine stays 34.9 um wide. The rows offer
11,325 um2.

The swing
---------

Both placements of run 01 had about 45% after the floorplan. They parted in the routability
loop of global placement:

::

   270 x 405  [INFO GPL-1012] Total routability artificial inflation: 869.89 (+17.38%)
              [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
   268 x 402  [INFO GPL-0079] New target density: 1.0578983
              [INFO GPL-1012] Total routability artificial inflation: 5363.23 (+107.16%)

A global route of the 268 by 402 um placement shows why the loop can't finish. Vertical layers
are over capacity, and most of the overflow lies over the partitions, where only M6 and M7 are
free and no cell can stand:

::

   M3   546501   606545   110.99%
   M5   431779   509496   118.00%

.. list-table::
   :header-rows: 1

   * - Region
     - Share of overflow
   * - over the west column
     - 43.6%
   * - over the east column
     - 29.4%
   * - spine
     - 26.2%
   * - margins and strips
     - 0.7%

Inflating cells can't clear overflow over a macro, so the loop raised the target density round
after round (17,304 overflowed tiles at first, 20,440 at the end) until it hit the limit. One run
stopped early on a divergence and reverted to a snapshot, the other ran to a density of 0.98
and doubled the wirelength, which then took 4,172 repair buffers. The placed area is set by
where that loop happens to stop, not by the outline.

The suspect of run 01, ``scan_enable``, is real but is not the swing. Before buffering it is the
worst path in every clock group (11.8 ns on 6,624 pins, -13.1 ns at ``clk_core``), and the flow
now bounds it by the shift budget (``set_max_delay 4700``, see the constraints note). The
placer's own worst slack stayed at -5 ns with the bound, so the bound does not by itself give
the functional paths their weight back.

Routability mode off
--------------------

With the loop switched off (``GPL_ROUTABILITY_DRIVEN = 0``), global placement diverged twice, once
with the timing passes' buffers kept and once with them virtual:

::

   320 |   0.2301 |  8.876310e+05 |   +6.06% |  5.23e-06
   340 |   0.7062 |  3.286459e+06 | +137.75% |  9.34e-06
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation

The routability loop's snapshots are what kept run 01 from this error. The divergence sets in at
an overflow of about 0.23, so some cells can't reach free rows. A likely cause is cells pulled
over the partitions (616 remain over them after the routability run, 392 of them the gearbox's,
over the east column), but that is not yet shown.

The placement of this run therefore keeps the routability loop. Its timing passes are virtual
(``GPL_KEEP_OVERFLOW = 0``), so the top is buffered once, on the final placement:

::

   [INFO GPL-1012] Total routability artificial inflation: 4886.87 (+97.60%)
   [INFO RSZ-0038] Inserted 6647 buffers in 2141 nets.
   legalized HPWL        1104544.0 u

Results
-------

Timing at SS with ideal clocks and placement parasitics, ``scan_enable`` held low as in ``func``,
the partitions timed by their views:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ns)
     - Failing
     - Worst path
   * - ``clk_core``
     - -279.8
     - -19.1
     - 120
     - ``u_reset_core/stage2`` to ``u_eq_port/eq_error[66]``
   * - ``clk_div2``
     - -1,527.9
     - -75.4
     - 196
     - ``u_gearbox/read_pointer[0]`` to ``u_gearbox/fec_data[83]``
   * - ``clk_div4``
     - -2,344.9
     - -2,658.0
     - 1,987
     - ``u_slot_timer/guard_events[0]`` to ``u_arbiter/g_load[7].load_register[2]``, 68 cells
   * - ``fec_clk``
     - +155.1
     - 0
     - 0
     -
   * - ``mac_clk``
     - +1,291.0
     - 0
     - 0
     -
   * - ``pclk``
     - +3,379.0
     - 0
     - 0
     -

Paths across the partitions' edges are timed now. The worst into a partition is ``slot_guard``
(-112.4 ps at ``u_subcarrier_0``, ``clk_core``), the worst out of one ends on the arbiter's load
registers (-53.7 ps, ``clk_div4``). Hold into the partitions reads over 450 ps of slack, since
the views carry no clock insertion yet.

The slot timer and gearbox changes (``21a91c5``, ``5783d91``) landed during the run. The same
flow on ``5783d91`` placed at 59.0% (6,682 of 11,325 um2, routability inflation +66.2%, 7,209
repair buffers) with these figures at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - WNS (ps)
     - TNS (ns)
     - Failing
     - Worst path
   * - ``clk_core``
     - -192.3
     - -7.9
     - 69
     - ``u_gearbox/input_data[69]`` to ``u_gearbox/hold_data[69]``
   * - ``clk_div2``
     - -211.4
     - -1.2
     - 10
     - ``u_gearbox/word[107]`` to ``g_entry[4].stored_data[107]``
   * - ``clk_div4``
     - -33.8
     - -0.1
     - 7
     - ``u_subcarrier_7/ctx_save_data[43]`` to ``u_arbiter/g_load[7].load_register[43]``
   * - ``fec_clk``
     - -2,110.3
     - -205.0
     - 280
     - ``u_gearbox/read_pointer[1]`` to ``fec_data[57]``
   * - ``mac_clk``
     - +1,638.4
     - 0
     - 0
     -
   * - ``pclk``
     - +3,205.9
     - 0
     - 0
     -

The arbiter's deep paths are gone, and ``fec_data`` now leaves through the ring's read mux, 2.1 ns
late against its 847 ps output budget. That database has 40,266 cells, 8,540 of them buffers.
The picture is of it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01, 270 x 405
     - Run 01, 268 x 402
     - Run 02, ``e15c3b0``
     - Run 02, ``5783d91``
   * - partition (um)
     - 114.48 x 97.74
     - 114.48 x 97.74
     - 109.512 x 93.96
     - 109.512 x 93.96
   * - partition timing
     - none
     - none
     - placed views
     - placed views
   * - routability inflation
     - +17.4%
     - +107.2%
     - +97.6%
     - +66.2%
   * - repair buffers after global placement
     - 2,437
     - 4,172
     - 6,647
     - 7,209
   * - cells placed (um2)
     - 6,160
     - 7,515
     - 6,649
     - 6,682
   * - utilization
     - 45.6%
     - 63.6%
     - 58.7%
     - 59.0%
   * - WNS ``clk_core`` (ps)
     - +194.8
     - -326.8
     - -279.8
     - -192.3
   * - WNS ``clk_div2`` (ps)
     - -253.1
     - -770.3
     - -1,527.9
     - -211.4
   * - WNS ``clk_div4`` (ps)
     - -498.6
     - -3,284.5
     - -2,344.9
     - -33.8

On ``e15c3b0`` the placed top has 39,070 cells, 7,978 of them buffers, 6,589 scan flops, and 29.3% LVT,
51.2% RVT and 19.5% SLVT. ``make check-floorplan-jaslo_cfr`` fails on utilization only on both
databases (58.7% and 59.0%, target 52% within 3 points). The milestone's goal (-47 ps on
``clk_core``, 5% of the period on the others) is missed on every ``clk_core`` family group and on
``fec_clk``. The top flow has no setup repair after placement yet.

Floorplan to placement took 19 minutes at three cores on ``e15c3b0``, 11.5 of them in
legalization, and 22 minutes at four cores on ``5783d91``.

``make early-jaslo_cfr`` passes every early check on this database once the partition's views
and the functional scan ports' budget are in ``signoff/jaslo_cfr.toml``:

::

   PASS  exceptions   3 of 3 items passed, 111 s
   PASS  constrained  19 of 19 items passed, 111 s
   PASS  sdc          21 of 21 items passed, 112 s
   figures: timed_endpoints=19959 exceptions=22 excepted_endpoints=1370 max_delays_ns=14.706
   SIGNOFF PARTIAL jaslo_cfr (not signed off): 5 passed

Open
----

- The placed area is still set by the routability loop, which can't clear overflow over the
  partitions. The vertical demand through the spine and over the columns has to come down
  (M7 over the partitions, fewer crossbar wires) before the outline can be frozen.
- Global placement without the loop diverges (GPL-0305). The cells over the partitions are the
  first thing to check.
- The partition views are from placement, with ideal clocks.
- ``fec_data`` misses its output budget by 2.1 ns through the gearbox's new read mux.
- Not checked: hold, the clock tree, routing, the drop and the top's own chains.
