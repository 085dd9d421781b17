Constraints
===========

The block is constrained at two levels and in two modes. Each level has one SDC
file per mode in ``constraints/``, and sign-off reads them as they are.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``cfr_subcarrier.func.sdc``
     - partition
     - ``func``, and the partition's flow
   * - ``cfr_subcarrier.shift.sdc``
     - partition
     - ``shift``
   * - ``jaslo_cfr.func.sdc``
     - top
     - ``func``, and the top's flow
   * - ``jaslo_cfr.shift.sdc``
     - top
     - ``shift``

Times are in ps and capacitances in fF, the units of the kit's Liberty files.
Every file sets 5% OCV derates early and late on cells and nets, drives every
input (clocks included) from ``BUFx4_ASAP7_75t_R`` and loads every output with
5 fF. Setup uncertainty is 3% of each clock's period, rounded up to 0.1 ps, and
hold uncertainty is 8 ps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Defined on
     - ``func``
     - ``shift``
   * - ``clk_core``
     - port ``clk_core``
     - 941.176 ps
     - 10 ns
   * - ``clk_div2``
     - ``u_clock_gen/u_div2_buffer/u_cell/Y``, divided by 2
     - 1882.353 ps
     - not defined
   * - ``clk_div4``
     - ``u_clock_gen/u_div4_buffer/u_cell/Y``, divided by 4
     - 3764.706 ps
     - not defined
   * - ``fec_clk``
     - port ``fec_clk``, from ``clk_div2``
     - 1882.353 ps
     - 10 ns, from ``clk_core``
   * - ``mac_clk``
     - port ``mac_clk``, from ``clk_div4``
     - 3764.706 ps
     - 10 ns, from ``clk_core``
   * - ``pclk``
     - port ``pclk``
     - 10 ns
     - 10 ns

The divided clocks are defined on the buffers after their divider registers,
ahead of the scan bypass muxes. ``scan_mode`` is held at 0 in ``func`` and at 1
in ``shift``, so each mux passes exactly one clock. In ``shift`` the divided
domains run on ``clk_core`` and the forwarded clock ports carry it.

``clk_core``, ``clk_div2`` and ``clk_div4`` are timed together. Since every
divided edge coincides with a ``clk_core`` edge, a crossing is checked as a
single-cycle path of the faster clock unless an exception below says otherwise.
Only the context loads are timed over more than one ``clk_core`` cycle. We
checked the other crossings of the family against the divider phase. Each of
them can launch one ``clk_core`` cycle before the divided edge that samples it:

- The slot timer's ``guard_events``, ``save_events`` and ``resume_events`` count
  at the edges that end phases 0, 1 and 2, so that they never change on a
  ``clk_div4`` edge. The count at the end of phase 2 is sampled one cycle later.
  The slot count, ``running`` and ``guard_early`` change at the same edges.
- A partition's save falls on any phase. The arbiter writes ``ctx_save_data``
  back, or forwards it to ``bank_load``, at the end of the ``clk_div4`` cycle
  that holds the save, which can be the next ``clk_core`` edge.
- The gearbox packs its word at the edges that end phases 0 and 2, one cycle
  before each ``clk_div2`` edge.

Making any of these multicycle would need a change to the RTL.

Top-level ports
---------------

The ``eq_*`` and ``apb_*`` budgets count from the mean clock arrival at the
registers (``at_mean_arrival``), the ``fec_*`` and ``mac_*`` budgets from the
forwarded clocks at their pins. Minimum delays are 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func`` in and out
     - ``shift`` in and out
   * - ``eq_sample``, ``eq_slot_start``, ``eq_error``
     - ``clk_core``
     - 612 ps
     - 5 ns
   * - ``fec_*``
     - ``fec_clk``
     - 847 ps
     - 5 ns
   * - ``mac_*``
     - ``mac_clk``
     - 1.5 ns
     - 5 ns
   * - ``apb_*``
     - ``pclk``
     - 5 ns
     - 5 ns
   * - ``scan_enable``, ``scan_in``, ``scan_out``
     - ``clk_core`` (chain 35 on ``pclk``)
     - 100 ps
     - 5 ns

In ``func`` the chains carry nothing, and ``scan_enable`` is held at 0. The scan
ports are still timed against ``clk_core``, with a small outside budget, so that
they need no exception.

The SRAMs have a typical view only and are derated 10% each way.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Paths
     - Constraint
     - Reason
   * - from ``rst_core_n``
     - max 941.176 ps, no hold
     - asynchronous assertion into the reset and divider synchronizers
   * - from ``presetn``
     - max 10 ns, no hold
     - asynchronous assertion into the ``pclk`` reset synchronizer
   * - ``clk_core`` to ``pclk``
     - max 941.176 ps, clock latency ignored, no hold
     - the core's reset state, synchronized in the ``pclk`` domain
   * - ``pclk`` to and from ``clk_div4``
     - max 3764.706 ps, clock latency ignored, no hold
     - handshakes with held data, the Gray-coded slot count and the two-clock
       schedule macros
   * - ``pclk`` to and from ``clk_core``, in ``shift``
     - max 10 ns, clock latency ignored, no hold
     - ``pclk`` stays asynchronous while shifting
   * - bypass mux input ``B1`` (``func``) or ``A1`` (``shift``) to ``Y``
     - disabled arc
     - the timer does not cut a mux's unselected input under case analysis
   * - through ``u_subcarrier_*/ctx_load_data`` to ``clk_core``, in ``func``
     - multicycle 2 for setup and 1 for hold, both at the ``clk_core`` end
     - the partitions take the word two ``clk_core`` edges after the
       ``clk_div4`` edge that launched it

No path has a false path for setup or a clock group.

The context loads are multicycle because of the divider phase. The arbiter's
``bank_load`` and ``load_select`` registers are on ``clk_div4``, so they change
only at the ``clk_core`` edge that takes ``div_phase`` from 3 to 0. The arbiter
raises ``ctx_load`` at the edge that ends phase 0 and drops it at the next one,
and a partition takes ``ctx_load_data`` into ``ctx_next`` or its live state only
at an edge at which ``ctx_load`` is high. Every capture is therefore the second
``clk_core`` edge after the launch, and the word is not launched again before
the next ``clk_div4`` edge. Setup is checked at that second edge. Hold stays on
the ``clk_core`` edge that coincides with the launch, which is what the timer
checks without the exception. In reset the divider waits at phase 3 and
``ctx_load`` is held low. ``shift`` has no exception, since every domain runs
on ``clk_core`` there.

The exception names neither the two registers nor their clock. The flow
rebuilds every flop as a scan flop after reading the constraints, so an exception
on the registers' old pins would match nothing. The fan-in of every
``ctx_load_data`` pin starts at ``bank_load`` (512 registers) and
``load_select`` (32) alone, read on run jaslo_cfr-18's global-route database and
again on run jaslo_cfr-20's final netlist, both flat and with the partitions as
macros. Every path through the pins is therefore launched by ``clk_div4``, and
the exception covers the same paths as one written from the registers.

The partition pins are given with ``-through`` and the capture clock with
``-to``. The flow and sign-off time each partition by its Liberty model, in which
``ctx_load_data`` is a macro input and the endpoint of these paths. The flat
check (``make flat-timing``) links the partition's netlist instead, and there the
same names are hierarchical pins in the middle of the path. A ``-to`` on them
matches no endpoint in that reading, and OpenSTA drops it with a warning and
checks the loads in one ``clk_core`` cycle. A ``-through`` matches the same paths
in both readings. ``clk_core`` is the only clock of the partition's registers,
so the ``-to`` narrows nothing and states the capture clock.

A ``-from clk_div4`` would narrow nothing either, and it is left out because of
the timer. OpenSTA applies an exception written with a clock as ``-from`` and a
``-through``, but once the design has been timed, a path search with the same
``-from`` and ``-through`` returns nothing. Sign-off's audit then reports that
the exception matches no path, and fails it.

Assertions bound into the arbiter and into each partition's burst control
(``tb/cfr_load_phase_checks.sv``) check this rule. They fail if ``bank_load`` or
``load_select`` changes at any other edge, if ``ctx_load`` is high outside
phase 1, if ``ctx_load_data`` changes at the edge before a strobe, or if a
partition takes the word without ``ctx_load``. Sign-off's bench may not reach
inside the design, so ``make load-phase-check`` builds the bench's runs with the
assertions bound in and fails on any of them. It runs on the RTL only.

On the global routes of run jaslo_cfr-16 at SS, the exception clears all 83
``clk_div4`` to ``clk_core`` setup endpoints (worst -114.5 ps before, +826.6 ps
after, on ``u_arbiter/load_select[27]`` to ``u_subcarrier_6``). Hold on these
paths is unchanged (+11.8 ps at SS, -62.5 ps on 90 endpoints at FF). These
figures are estimates, because global-route parasitics and the partitions'
timing models stand in for extracted ones.

On run jaslo_cfr-20's final data at SS, the flat check with the pins given as
``-to`` read ``clk_core`` setup at -372.3 ps on 1,304 endpoints, 872 of them
behind ``ctx_load_data`` (worst ``u_arbiter/load_select[4]`` into
``u_subcarrier_1``). With ``-through``, the 2,048 partition registers behind the
pins have +568.8 ps of setup slack, and ``clk_core`` setup reads -161.7 ps on
432 endpoints, all from the equalizer inputs and the core reset. Hold on these
paths stays at +108.6 ps. Sign-off, with the partitions as macros, reads every
one of the 1,024 pins with the same slack in both forms, at SS +638.8 ps for
setup and +120.6 ps for hold.

``fec_valid`` and ``mac_valid`` are gated low by the asynchronous clear of their
domain's reset synchronizer. The timer does not trace a path through a clear
pin, so the assertion is not timed. The bound on ``rst_core_n`` covers its way
to the clear pins, and the release is timed from the synchronizer to the port
against the forwarded clock.

Partition budgets
-----------------

Every partition port faces a top-level register of the ``clk_core`` family, and
the partition registers its side of every port. The top delivers ``clk_core`` to
the partition's clock pin early by the partition's own insertion delay (about 150
to 200 ps), so that the partition's registers, the top's ``clk_core`` registers and
the divided domains all clock at about 400 ps at SS. Both ends of a boundary
path then clock at the same mean arrival, and a port budget counted from the
partition's mean is the top's share of one period.

The top's share of an input path at SS, from figures of the LVT cells:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - skew between the launching top register and the partition's mean, at most
     - 100
   * - clock to output of ``SDFHx1`` with a short load
     - 65
   * - up to 120 um of M6 to the east column, four ``BUFx4`` stages with wire
     - 160
   * - 5% late derate on the two above
     - 11
   * - total
     - 336

We give the top 500 ps, which leaves it 164 ps of margin. The partition keeps
941.2 - 28.3 - 500 = 413 ps for its input buffer, up to 80 um of wire to the port
register and that register's setup (about 30 ps), which together need under
200 ps. Outputs are split the same way: the partition has 413 ps from its
register to its pin, and the top 500 ps from the pin to its own register. The
partition's SDC therefore sets 500 ps of input and output delay on every port
but the clock, counted with ``at_mean_arrival clk_core``. The top captures
``ctx_save_data`` and ``rpt_status`` on ``clk_div4``, in the SRAMs through the
bank write lanes, in the load registers and in the MAC buffer. These captures
carry the 113 ps setup uncertainty of ``clk_div4``, so on those two ports the top
has 941.2 - 113 - 413 = 415 ps.

Minimum delays are 0, so the partition holds its inputs against its own mean
arrival. The top's registers may clock up to the domain skew away from that
mean, and hold across the boundary is checked at the top with the partition's
timing model.

In ``shift`` the top's ports have 5 ns each way, and its wiring to a partition
takes at most 1 ns more. The partition's shift SDC sets 6 ns on every port,
which leaves it 3.7 ns of the 10 ns period.

Flow and sign-off
-----------------

Sign-off reads the ``func`` file with ``scan_enable`` held at 0 and the
``shift`` file with it at 1. The flows read the ``func`` file with
``FLOW_SCAN_FREE`` set in the environment, which leaves ``scan_enable`` free.
Repair then sees the shift paths, which run on ``clk_core`` in both modes, and
fixes their hold.

Left free, ``scan_enable`` is also timed for setup as a ``clk_core`` input with
its 100 ps budget. At the top its unbuffered net reaches about 6,600 pins and
read -13 ns before placement, which set the timing-driven placer's worst slack
and left the functional paths without weight. The top's floorplan step therefore
bounds it with ``set_max_delay 4700 -from scan_enable``, the shift mode's budget
(10 ns less the 5 ns port delay and 300 ps of uncertainty). The bound lives in
the flow's own SDC only. Sign-off holds ``scan_enable`` at 0 in ``func`` and
times it at 10 ns in ``shift``.
