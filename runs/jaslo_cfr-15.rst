jaslo_cfr run 15: the fixed RTL through global routing
======================================================

.. image:: jaslo_cfr-15.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

The top was built from synthesis on commit af89089, which holds both RTL fixes made after the freeze
(the slot timer's cancelled resume, 4987172, and the core reset held until the divided domains have
been reset, 2cbdab9), the crossbar in row slices, the new grid and the tree of run 14. It was taken
through the clock tree and global routing on 8 threads, to check that the flow builds the RTL that
lands and to have its figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (RTL of ba5f40a)
     - Run 15 (RTL of af89089)
   * - setup / hold at SS, tree estimate (ps)
     - -56.4 / -2.2
     - -42.4 / -5.4
   * - global route overflow after the tree (tracks)
     - 6,198 (5,580 on M6)
     - 7,678 (6,873 on M6)
   * - setup at SS on the global routes (ps)
     - -155.3 (610 endpoints)
     - -187.5 (549 endpoints, ``u_eq_port/eq_error[67]``)
   * - hold at SS on the global routes (ps)
     - -15.2
     - -28.4 (``u_arbiter/guard_seen[1]``)
   * - mean arrival at SS on the global routes, ``clk_core`` / ``clk_div2`` / ``clk_div4`` (ps)
     - 468.6 / 516.7 / 523.1
     - 489.2 / 549.6 / 544.9
   * - partition clock pins on the global routes (ps)
     - 408 to 453
     - 416 to 430
   * - delay stages in the tree, hold buffers (FF + SS)
     - 1,258, 56 + 594
     - 1,186, 2,321 + 600
   * - cells with the tree
     - 41,220
     - 41,150

The two RTL fixes change a few hundred cells, and placement differs enough to move the overflow by
a quarter, all of it still on M6 at the spine's edges. The new path from ``rst_div4_n`` into the
core reset synchronizer was not looked at separately. Not run: detailed routing, since the guides
still overflow. A second global route of this tree with 30 extra iterations in place of 5 was stopped
at the 20th after 50 minutes, each iteration taking longer than the one before, without a figure.
