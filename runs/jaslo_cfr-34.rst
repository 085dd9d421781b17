jaslo_cfr run 34: SRAM straps away from the pin edge, clone points, clock generator off the chains
===================================================================================================

.. image:: jaslo_cfr-32.png
   :width: 320

No picture of its own yet: the run had not finished its first global route when this record was
written. The picture is run 32's first route, whose placement flow run 34 shares.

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
     - first global route, in progress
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
