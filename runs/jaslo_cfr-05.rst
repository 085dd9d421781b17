jaslo_cfr run 05: clock tree on the placement of run 04
=======================================================

.. image:: jaslo_cfr-05.png
   :width: 320

The tree was built on run 04's ``3_place.odb`` with ``make cts-jaslo_cfr TOP_CORES=5``, the
partitions timed by their routed views (``build/flow/cfr_subcarrier/views``, insertion 127.9 to
155.7 ps at SS). The steps are in ``flow/jaslo_cfr/clock_prepare.tcl`` (``PRE_CTS_TCL``),
``clock.tcl`` (``POST_CTS_TCL``) and ``clock_procs.tcl``. The stage took 60 min at 5 threads,
most of it in hold repair.

Tree structure
--------------

- The SRAMs' clock pins, the inputs of the ``fec_clk`` and ``mac_clk`` forwarding buffers and the
  partitions' ``clk_core`` pins are taken off their nets before the tree, and the SRAM and
  forwarding pins are hung afterwards on the nearest leaf net of their domain's register tree.
- The bypass muxes and clock gates are swapped to SLVT. The synthesized RVT cells took 70 to
  90 ps each with slews of 100 to 170 ps.
- The tree builder runs with ``-no_insertion_delay`` and a ``BUFx12_ASAP7_75t_SL`` buffer list.
  With the stock settings it delayed the registers' trees to the placed view's 434 ps of
  partition insertion and chained 442 delay buffers into the gearbox rows, which then failed to
  legalize (``DPL-0036``). Its own ``detailed_placement`` is given the placement step's reach of
  130 um for the same reason.
- The nine clock generator flops are moved to the ``clk_core`` port's net, ahead of the tree,
  and their data outputs (``div_phase``) get delay chains of the tree's depth, so that hold repair
  need not buffer them. Repair stopped there with ``RSZ-3009`` before.
- One ``BUFx24`` at the spine's centre drives a ``BUFx12`` beside each partition's clock pin.
- Branches are then balanced at SS: late clock gates are moved up their tree, and early
  branches get chains of ``BUFx2`` delay stages at their root or ahead of their gate.

::

   [INFO FLW-0967] Inserted 83 clock delay buffers and moved 29 clock gates, family goal 511.4 ps.
   [INFO FLW-0969] u_subcarrier_2/clk_core arrives at 301.2 ps against 369.6 ps, 3 stages added.

Results
-------

Clock arrivals after repair, with placement parasitics and clock wires estimated as M5
(``reports/.../cts_summary_slow.txt`` and ``_fast.txt``). Figures are estimates.

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Mean at SS (ps)
     - Range at SS (ps)
     - Mean at FF (ps)
     - Limit
   * - ``clk_core``
     - 1,550
     - 516.4
     - 95.5 to 642.9
     - 345.2
     - 595, skew 100
   * - ``clk_div2``
     - 1,726
     - 574.7
     - 509.7 to 769.2
     - 356.2
     - 714, skew 100
   * - ``clk_div4``
     - 2,640
     - 564.5
     - 544.6 to 649.8
     - 346.1
     - 714, skew 100
   * - ``pclk``
     - 523
     - 365.2
     - 225.9 to 500.8
     - 252.2
     - skew 100

The nine generator flops account for the ``clk_core`` minimum. The partitions' pins arrive at
396.4 to 576.7 ps, the goal being 369.6 ps, and ``fec_clk`` and ``mac_clk`` at 692.3 and
677.9 ps at their ports.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS at SS (ps)
     - Hold WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - ``clk_core``
     - -243.5 (``u_subcarrier_7/ctx_load_data[97]``)
     - -485.1 (``u_gearbox/word[210]/SI``)
     - -327.5 (worst of all groups)
   * - ``clk_div2``
     - -662.5 (``u_gearbox/fec_data[119]``)
     - -122.2
     -
   * - ``clk_div4``
     - -230.6 (``u_context/u_arbiter/bank_load[74]``)
     - -18.3
     -
   * - ``fec_clk``, ``mac_clk``, ``pclk``
     - +158.9, +1,447.7, +440.1
     - +269.4, +247.8, -56.0 (schedule macro ``wdata_in``)
     -

Setup at SS is -662.5 ps with 754 failing endpoints (TNS -69.1 ns), hold -485.1 ps with 217. The
database holds 64,357 cells at 72.6% of the rows, SLVT 13.2%.

Diagnosis
---------

- The family goal came out at 511 ps, not 400 ps. The gated branches of the gearbox
  (``g_entry``, about 300 flops each spread over 270 um of the spine) reach 530 ps even with their
  gate on the root net.
- The second round of gate lifting read the same shortfall as the first (for example 161.2 ps
  on ``g_staging[0].u_sched_data_gate`` both times), so those branches got the chain twice. This
  is the spread of ``pclk`` and part of ``clk_core``'s, and the hold misses on scan inputs at the
  gearbox. The measurement after a gate's chain is inserted needs checking before the next run.
- The partition pins at 567 to 577 ps belong to the west column, whose buffers hang on the
  longer branch of the shared net.

Not checked: routing of the tree, clock slew, crossing skew at register pairs, shift mode.
