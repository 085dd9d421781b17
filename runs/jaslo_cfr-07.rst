jaslo_cfr run 07: placement and a new clock tree on the frozen RTL
==================================================================

.. image:: jaslo_cfr-07.png
   :width: 320

The top was synthesized and placed on the RTL of dd5e9ff (the gearbox select registers of 4103e68
and the stop guard rule), on 6 threads, with the placed partition views of run
``cfr_subcarrier-04``. The clock tree was built on that placement with the routed partition views of
run ``cfr_subcarrier-06`` (insertion 142.6 ps at SS), by the rebuilt ``clock_prepare.tcl``,
``clock.tcl`` and ``clock_procs.tcl``, and repaired by ``clock_repair.tcl``. The stages were run by
ORFS directly with the same settings as the make rules, because the partition was being rebuilt in
the same folder at the time.

Placement
---------

The floorplan check passes (53.0% of the rows, widest channel 1.37 um, chains of 1,990, 1,990, 1,991
and 503 flops). Placed setup at SS with ideal clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - Run 04
     - Run 07
   * - ``clk_core``
     - +1.2
     - +27.6 (``u_subcarrier_6/ctx_load_data[65]``)
   * - ``clk_div2``
     - -467.8
     - -142.8 (``u_gearbox/word[113]`` to ``fec_data[113]``)
   * - ``clk_div4``
     - 
     - +5.7 (``u_mac_drops/count[15]``)

The select registers took the read pointer off the port registers' path. The worst paths are now
the ``clk_core`` to ``clk_div2`` crossing from ``u_gearbox/word`` to the east port registers, one
``clk_core`` cycle over about 110 um of the east column:

::

   u_gearbox/word[113]$_DFF_P_/QN (SDFHx2_ASAP7_75t_SL)   67.0 fF   110.3 ps
   u_gearbox/_4362_/Y (OAI22x1_ASAP7_75t_SL)              22.5 fF   678.9 ps
   u_gearbox/_4363_/Y (OR3x2_ASAP7_75t_SL)                27.8 fF   115.8 ps
   slack (VIOLATED)                                                -142.8

Placement estimates these wires with the average layer RC, while the buses cross the east column on
M6 and M7, so they are read again at global route.

Clock tree
----------

The first tree of this session, with the stock latency balancing and the dividers on the tree,
left the gated branches 130 to 250 ps behind the free ones and the divided clocks about 300 ps
behind ``clk_core`` (all at SS, placement parasitics). The tree now works as follows:

- Every clock gate is cloned down to 16 registers within a 30 um square and drives them itself:
  24 gates became 437. The builder makes trees on the four root nets only, with its latency
  balancing off. With it on, it put 16 delay buffers (400 ps) ahead of every ``clk_core`` gate.
- The two divider flops are clocked from a buffer of their own fed by the ``clk_core`` port, and
  the divider path is SLVT. Only these two leave the tree; the phase and run flops stay on it.
- The registers on each leaf net form a group, and each partition pin another, counted with the
  partition's insertion. Every group below the goal that nine groups in ten reach gets a chain of
  ``BUFx4`` delay stages at its entry: the input of its leaf buffer or gate, or its registers'
  pins where the leaf net also drives gates. The first round takes a stage as 25 ps, the later
  ones as measured (21.7 and 24.1 ps).
- The tree and its balancing run with the slow corner alone. With both corners loaded, the
  divided clocks' latency through the dividers read 55 ps low at SS.

::

   [INFO FLW-0975] Cloned 24 clock gates into 413 more.
   [INFO FLW-0976] clk_div4   176 groups  least  407.3  mean  456.8  greatest  538.8 ps
   [INFO FLW-0976] clk_core   123 groups  least  273.6  mean  350.7  greatest  452.4 ps
   [INFO FLW-0976] clk_div2   223 groups  least  376.8  mean  444.1  greatest  507.8 ps
   [INFO FLW-0976] clk_div4   176 groups  least  468.9  mean  488.6  greatest  534.8 ps
   [INFO FLW-0976] clk_core   123 groups  least  472.5  mean  485.1  greatest  501.6 ps
   [INFO FLW-0976] clk_div2   223 groups  least  472.7  mean  487.0  greatest  506.8 ps
   [INFO FLW-0967] Inserted 1664 clock delay buffers, goal 484.4 ps.

Register clock arrivals after repair (``reports/.../cts_summary_slow.txt`` and ``_fast.txt``,
placement parasitics, so estimates):

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers
     - SS mean, least, greatest (ps)
     - FF mean, least, greatest (ps)
     - Run 05 at SS
   * - ``clk_core``
     - 1,552
     - 488.8, 105.7, 552.1
     - 315.5, 66.0, 350.7
     - 516.4, 95.5, 642.9
   * - ``clk_div2``
     - 1,780
     - 489.0, 471.6, 517.5
     - 307.8, 287.8, 333.3
     - 574.7, 509.7, 769.2
   * - ``clk_div4``
     - 2,649
     - 488.3, 468.3, 535.6
     - 303.5, 283.6, 362.6
     - 564.5, 544.6, 649.8
   * - ``pclk``
     - 523
     - 355.8, 341.4, 369.7
     - 229.1, 216.2, 262.8
     - 365.2, 225.9, 500.8

The ``clk_core`` least is the two divider flops, which the sign-off helper counts as registers. The
partition pins arrive at 300.1 to 328.8 ps at SS, and ``fec_clk`` and ``mac_clk`` at 486.6 and
493.2 ps.

Repair
------

Setup at SS, hold at FF and setup at SS again, one corner a session (``clock_repair.tcl``).
Hold was first repaired with both corners loaded: the mixed divided-clock latency showed 6,285
endpoints. At FF alone it showed 3,718 and took 3,639 buffers, which left setup at SS at -207 ps.
With a setup margin of 350 ps at FF, which keeps hold buffers off the paths that are long at SS, it
took 2,475:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 07
   * - setup WNS / TNS at SS (ps)
     - -662.5 / -69,100
     - -207.8 / -2,524 (57 endpoints)
   * - hold WNS at SS / FF (ps)
     - -485.1 / -327.5
     - -65.6 / -60.9
   * - cells (clock tree cells)
     - 64,357
     - 39,984 (1,820)
   * - cell area, share of the rows
     - 72.6%
     - 6,340.2 um2, 58.4%
   * - SLVT share
     - 13.2%
     - 16.6%

The setup misses are the ``word`` to ``fec_data`` crossings above and a scan path into
``u_partition_drive_6`` (-66.0 ps). The hold misses are the equalizer inputs into
``u_eq_port/sample_e0``: the west strip's registers clock about 60 ps after the mean at both corners
(they are the latest groups, above the goal), and their budget leaves the repair no room within the
setup margin.

Not checked here: routing of the tree, clock slew, crossing skew at register pairs, shift mode.
