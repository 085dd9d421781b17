Jaslo-CFR floorplan
===================

The top level ``jaslo_cfr`` is a 258 by 387 um rectangle, 1.5 times as tall as it is wide. Its
eight ``cfr_subcarrier`` partitions stand in two columns of four, with a vertical spine between the
columns that holds the ten SRAMs and most of the top's own logic. Every partition has all of its
signal pins on the edge that faces the spine. The west column is placed R0 and the east column
mirrored (MY), so every partition meets the spine the same way and one abstract serves all eight.

The floorplan is built by the scripts in ``flow/jaslo_cfr`` (``floorplan.tcl`` for pins and scan
flops, ``macros.tcl`` for partitions, SRAMs and keep-outs, ``tapcell.tcl`` for rows, taps and the
clock root, ``pdn.tcl`` for the grid). They find every object by its master or port name and take
every size from the abstracts, so a new partition abstract moves the floorplan with it. The
settings that the scripts share are in ``flow/jaslo_cfr/setup.tcl``.

Arrangement
-----------

Each row holds two partitions. From north to south, the spine holds:

- rows for the MAC report logic, under the ``mac_*`` pins;
- four context macros (``fakeram7_128x64``) in one column, banks 0 and 1;
- the clock root, dividers and gearbox at mid-height, level with the ``clk_core`` pin, in a 54 um
  gap between the two SRAM groups;
- the other four context macros, banks 2 and 3;
- the two schedule macros (``fakeregfile_128x64``) side by side, with rows for the APB registers
  beside and below them, over the ``apb_*`` pins.

The rest of the top's logic (arbiter, gearbox, slot timer, schedule sequencer) is placed by the
tool in the spine's rows, most of them in the arbiter strip beside the SRAM column.

The SRAM column stands 7 um off the east column, and every SRAM is placed R0 so that its pins (all
on its west edge, on M4) face the arbiter strip between the west column and the SRAMs. The strip of
rows east of the column keeps the east partitions' M4 pins clear of the SRAMs' M1 to M4
obstructions. With the column one channel from the east column (run ``jaslo_cfr-08``), the pins of
two east partitions faced the SRAMs across 1.35 um. The context macros block M1 to M4, so the east
column's context buses cross them on M5 to M7. The schedule macros stand flush with the column's
east edge, and the second one faces a 6.5 um gap of logic between the two, because two macros back
to back would leave its pins against the first one's obstruction.

Partition p sits in row p/2, counted from the north, in the west column when p is even and in the
east column when p is odd. The equalizer hands over partition p's bits at ``eq_sample[64p +: 64]``
and ``eq_error[40p +: 40]``, so with this order the west edge carries the bus in bit order, and each
partition's 104 bits leave the edge beside its own row. Placing partitions 0 to 3 in the west column
would either break the bit order along the edge or send half of the buses up to two rows (about
200 um) north or south before they turn east. Every other bus of a partition (context, symbol, status,
configuration) goes to the spine, which both columns reach alike.

The 833 equalizer port registers (E0 of every ``eq_sample`` bit and of ``eq_slot_start``, E10 of
every ``eq_error`` bit) are placed by the flow in the west strip, each in the free row nearest its
pin, and fixed there. The equalizer budgets leave about 330 ps inside the block, and placement left
to itself pulls some of these registers toward the partitions and the slot timer.

The clock generator's cells are placed by the flow in one row at the centre of the spine at
mid-height and fixed there. The SDC defines the divided clocks on the generator's buffers, so these
buffers, its clock muxes and the forwarding buffers of ``fec_clk`` and ``mac_clk`` are marked
``dont_touch`` before the flow removes synthesis buffers.

Sizes
-----

The outline is derived from the parts. The partition's size is the partition flow's own outline
(109.512 by 93.96 um, sized for its reworked interpolator in its run 04). The top reads the
partition's abstract and Liberty views, which ``make abstract-cfr_subcarrier`` writes from the
partition's placed database. The top's cell area comes from
the first synthesis of the top RTL and its first placement:

.. list-table::
   :header-rows: 1

   * - Stage
     - Top cells
     - Area (um2)
   * - synthesis, SRAMs and partitions excluded
     - 33,988
     - 4,499
   * - floorplan (scan flops in, synthesis buffers out, ties, taps)
     -
     - 5,030
   * - placement (port buffers, repair and legalization)
     -
     - 5,738

The 52% target was met at placement with the first outline. The placed area depends on the
outline, because a wider die means longer buses and more repair buffers, and on where the
placer's routability loop stops (run records 01 and 02). The height is set by the partition stack: four partitions and three channels make
379.89 um, and margins of 3.51 and 3.6 um at the south and north ends give 387 um. The 1.5 ratio
then fixes the width at 258 um, and the spine takes what the columns and strips leave:

    258 - 3.02 (west strip) - 2 x 109.512 - 1.08 (east strip) = 34.9 um

The rows then offer 11,325 um2 once partitions, SRAMs, keep-outs and channels are taken out. Each
um of die width, with 1.5 um of height, changes the rows by about 800 um2, a little over half of it
in the spine and the rest in the north and south margins.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Reason
   * - die
     - 258 x 387 um
     - 1.5 times as tall as wide, the partition stack plus margins in height
   * - core
     - 0.108 um in from the east and west sides, 0.27 um from north and south
     - keeps rails and straps off the die edge, so the supply pins stay on M9
   * - partition
     - 109.512 x 93.96 um
     - the partition flow's outline at 58%
   * - west strip
     - 3.02 um
     - 833 equalizer port registers, one to a row, and 834 port buffers
   * - east strip
     - 1.08 um
     - FEC port buffers
   * - channel between partitions
     - 1.35 um (5 rows)
     - routing only, under the 12 um limit
   * - strip east of the SRAM column
     - 7.02 um to the east column
     - pin escape of the east column, and logic that serves it
   * - spine
     - 34.9 um between the columns
     - arbiter strip 10.0 um, pin keep-out 1.08 um, SRAM column 16.72 um, east strip 7.02 um
   * - partition stack
     - 379.89 um, 3.51 um from the south edge
     - four partitions and three channels, centred on the row grid
   * - clock zone
     - 54 um at mid-height
     - clock root, dividers and gearbox between the two SRAM groups

The outline follows the partition's. The plan's first outline (182 by 273 um, for partitions of
about 73 by 66 um and 15,000 top cells) would have left the top at 92% of its 5,620 um2 of rows.
Any later change of the partition's outline moves the die by the same rule, and the scripts stop
with an error when the partitions no longer fit.

Pins
----

Pins stand on the die edge, on M6 on the west and east edges and on M7 on the north and south
edges, evenly spaced over the span given here.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Span
   * - west
     - per partition from 0 to 7, ``eq_sample[64p +: 64]`` then ``eq_error[40p +: 40]``, with
       ``clk_core`` and ``eq_slot_start`` at mid-height
     - the height of the partition stack
   * - east
     - ``fec_data``, ``fec_symbol_valid``, ``fec_burst_start``, ``fec_valid``, ``fec_ready``, with
       ``fec_clk`` in the middle
     - the middle half of the edge
   * - north
     - ``mac_report``, ``mac_valid``, ``mac_ready``, with ``mac_clk`` in the middle
     - the width of the spine, centred on the die
   * - south
     - scan pairs of the west column's chains, ``rst_core_n``, ``presetn``, ``pclk``, ``apb_*``,
       ``scan_mode``, ``scan_enable``, chains 32 to 35, scan pairs of the east column's chains
     - 2.5 times the spine width, centred on the die

Keep-outs, rows and channels
----------------------------

- Rows keep 0.27 um from a partition's sides and 0.81 um from its top and bottom, so the 1.35 um
  channels between partitions hold no rows.
- Every SRAM has a hard placement keep-out of 1.08 um on its pin edge and 0.54 um on its other
  sides, which leaves room for the M4 pin escape. The hold buffers that the SRAM inputs need stand
  in the arbiter strip just outside it.
- The strips above and below the partition columns (3.5 um high) are keep-outs, so only the
  spine's ends hold rows there. Placement had spread the gearbox's registers along them, up to
  100 um from the spine, and left its crossings at -142.8 ps (run ``jaslo_cfr-07``).
- Rows are cut around the keep-outs before the taps go in, so no tap or endcap stands in one.
- Legalization may move a cell up to 130 um, because global placement and long-wire repair leave
  some cells over the partitions, up to a partition's width from a row with room.
- The west strip is sized for the equalizer port registers, but global placement fills every free
  row, and its routability pass inflates the spine's cells (by 56% in run ``jaslo_cfr-30``) until
  they no longer fit there. In run 30 it put a cluster of 438 arbiter cells, the leaf state and its
  compares, in the west strip, 110 um from the spine, and the crossing paths from the slot timer
  into that state missed by up to 180 ps on the global routes. Since f70ae56 every cell of the
  context logic and of the partition drives that global placement leaves outside the spine is moved
  to the spine's nearer edge at its own height before legalization (``spine_pull.tcl``, 690 cells
  in runs 32 and 33). On run 30's global placement the legalized total displacement was the same
  with and without the move (77,409 and 78,165 um), and no context cell was left outside the spine.
- The gearbox's FIFO control (the packed word's valid flags, the count, both pointers and the decode
  of each entry gate's enable) is moved to the clock zone at mid-height in the same step, 96 cells
  found as the fan-in of the gates' enables and of those registers. Its enables reach gate clones
  along the whole spine within one ``clk_core`` period from the packed word. Left to global
  placement it sat at the south end beside the drop counter, and run 35's worst paths were clone
  enables 350 um from it (-120.2 ps at SS). From mid-height the repair on run 37's first route
  ended at -1.9 ps, against -78.9 ps in run 35 (run record 37). The enables still reach the clones
  through whatever buffers that repair gives them, and on run 43's second route one repeater that
  drives 22 clones along the spine read -1,670.5 ps. A buffer tree built with the clones before any
  route did not help (run record 45): its upper nets run the same length of spine, and one of them
  read -1,105.7 ps on its second route. The long part of each enable has to stay off the spine's
  crowded layers, or start from a register nearer each group of clones.

Power grid
----------

The top carries power on M8 and M9 and keeps M6 and M7 free for its buses over the partitions.

- Rails on M1 and M2 under every row of the top, joined to M5 straps (0.12 um, pitch 5.4 um) in the
  top's own areas.
- An M8 and M9 mesh over the whole die. The M8 straps are 0.48 um wide, one for each net every
  10.588 um, a ninth of the partition row pitch. The M9 straps are 1.6 um wide at a pitch of 5.4 um
  for each net and are the block's supply pins (48 VSS, 47 VDD).
- Each partition's mid-height has a VSS strap below it and a VDD strap above it, their edges 0.5 um
  from the line, and a second pair (VDD below, VSS above) 1 um further out. Sign-off's IR solver
  draws a partition's current from its M5 pins on that line, so an M8 strap beside it saves the
  current a run along the 0.12 um pins (13 mV of the 15.5 mV on VDD in run ``jaslo_cfr-09``).
  ``pdn.tcl`` takes the lines from the placed partitions and stops when one is over 50 nm off the
  pattern.
- Each partition's M5 straps, which are its supply pins, are joined to the M8 straps by via stacks
  through M6 and M7.
- M5 straps at a pitch of 2.16 um cross each SRAM's M4 rails and join the M8 straps above.
- Via arrays from M5 up take a cut pitch of 0.078 um, and M8 to M9 one of 0.114 um, for the kit's
  cut spacing rules.

The 1 um gaps between M8 straps are what the kit's deck asks beside long M8 edges. A 0.48 um strap
gives a via stack into a partition a third of the M6 and M7 footprint that a 1.6 um strap gave, so
the grid takes fewer tracks than before although it has more stacks.

The specification's static drop limit of 3% per rail is shared as 2% at the top and 1% in the
partition, with 2 mW for each SRAM. The top's share is judged at sign-off on the routed database.
We rebuilt the grid on a copy of run ``jaslo_cfr-09``'s routed database and analysed it as sign-off
does, with the supplies at the M9 pins and that run's workload. The new figures are estimates until
a full run lays the grid out, and all of them rest on the SRAM estimate. Blocked length counts the
track length within one spacing of a supply shape.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09 grid
     - New grid (estimate)
   * - Worst drop on VDD
     - 2.22% (15.5 mV, ``u_subcarrier_1``)
     - 1.25% (8.7 mV, ``clkbuf_0_clk_core``)
   * - Worst drop on VSS
     - 2.25% (15.7 mV, ``u_subcarrier_7``)
     - 1.17% (8.2 mV, ``clock_delay_buffer28709``)
   * - Worst partition, VDD and VSS
     - 15.5 and 15.7 mV
     - 7.3 and 7.6 mV
   * - Blocked length on M2, M3, M4
     - 39,352, 2,530, 3,870 um
     - the same
   * - Blocked length on M5, M6, M7
     - 53,619, 11,029, 11,735 um
     - 41,984, 4,176, 4,116 um

The global router's derated resources on the placed database are the same on M2 to M4 and higher
on M5 to M7. The worst points are now the top's own cells in the 3 to 4 um of rows between a
partition and the first M5 strap of the spine, fed along the rails from one side. The rails take
6.6 of the 8.7 mV on VDD and 4.9 of the 8.2 mV on VSS, so these points move with placement. DRC and
the router's check have not been run on the new grid.

Clock tree
----------

The clock root sits in the clock zone at mid-height of the spine, beside the dividers. The tree is
built in three parts by ``clock_prepare.tcl``, the tree builder and ``clock.tcl``:

- The partitions' clock pins get a drive of their own from the root: one buffer at the spine's
  centre, one at the middle of each half's four pins and one beside each pin. The pins are reached
  early by the partition's own insertion delay (145 ps at SS in run ``cfr_subcarrier-08``).
- The two divider flops are clocked at the root, so that the divided trees start about one tree
  depth earlier and can end level with the ``clk_core`` registers.
- The SRAMs' clock pins and the forwarding buffers of ``fec_clk`` and ``mac_clk`` are hung on the
  nearest leaf net of their own domain after the tree, and every large clock gate is cloned down to
  8 registers within 20 um. The tree builder clusters at most 16 sinks within 30 um.
- A clone stands at the centre of its registers until the tree is built, and no two gates may share
  a point there. The tree builder drops one of two sinks on one point and leaves its clock pin open:
  run 24's clone 544 shared its point with clone 433, so three gearbox registers had no clock, and
  run 28's sign-off failed its structure, equivalence and gate-level checks on them. Run 34's first
  tree lost clone 395 the same way, and the tree stage now stops on any open clock pin.

Nets that clock registers are routed on the signal layers, mostly M2 and M3, since the router keeps
the clock layers (M5 to M7) only for nets that drive buffers and gates. With gate clones of 16
registers within 30 um, leaves of 24 within 50 um and the last stage of a delay chain driving a whole
group, 257 of 6,504 register clock pins of run ``jaslo_cfr-20`` passed sign-off's 60 ps of clock slew
at TT (171.3 ps at worst), all on 23 nets of 60 to 150 um. A group delayed at its registers' pins
therefore gets a BUFx12 at their centre first, and the chain goes ahead of it. On the global routes
of run ``jaslo_cfr-24`` two pins stand over 60 ps at TT (60.4 ps at worst), against 257 (177.6 ps) in
run ``jaslo_cfr-23`` without these changes, for about 1,500 more cells.

Each leaf net's registers form a group, and each SRAM clock pin a group of its own, delayed at the
pin. Equalizer port registers that share a leaf net with other registers form a group of their own
too, entered at their pins: in run ``jaslo_cfr-20`` five such nets lifted 110 port registers to the
family's goal, about 540 ps at SS, which set both of ``make eq-reference``'s misses. Counted with its leaf net's registers, an SRAM stayed where the tree left that net while the
registers beside it were lifted (bank 1 at 455.8 ps against 543 ps for ``clk_div4``'s registers at
SS in run ``jaslo_cfr-20``), which cost the write lanes that much setup and broke the domain's skew
and crossing skew. The groups are balanced twice with chains of delay buffers:
on the placement estimate after the tree, and again on the global routes (``clock_balance.tcl``).
There, a clock net that spans more than 100 um and carries more than 50 ps of wire first gets a
repeater halfway to its far sinks, because the router sends long trunks out over the partitions,
and then late groups lose stages of their chains and early groups gain some. The goal is the
arrival that nine groups in ten reach, at most 500 ps at SS. The equalizer's port registers are
aimed at 400 ps, where the equalizer's flops clock. On run ``jaslo_cfr-18`` the second balance
brought the ``clk_div2`` and ``clk_div4`` register spreads from 149 and 188 ps to 49 and 100 ps.

Hold is repaired once more on the global routes after the second balance, at FF and then at SS,
each in a session of its own and with the setup margins of the tree's repair (``route_hold.tcl``).
The routed ECO can only swap Vt, and on run ``jaslo_cfr-20`` it left hold at -41.1 ps at FF. On that
run's global routes the two sessions took hold from -43.6 to -4.3 ps at FF and from -3.3 to +3.9 ps
at SS with 341 buffers, and setup at SS did not move. These figures rest on global-route
parasitics and are estimates.

Latency plan
~~~~~~~~~~~~

Three checks bound the arrivals together: sign-off's port skew (every port register of a clock
within 47.1 ps of the mean of the top's own ``clk_core`` registers, at every corner), ``make
clock-check`` (100 ps of skew in a domain, 60 ps at crossing pairs) and ``make eq-reference`` (the
equalizer's flops at 400 ps). The mean counts 1,552 registers, 833 of them equalizer port
registers. We read run ``jaslo_cfr-20``'s final arrivals at SS, TT and FF group by group, and how
much of each is delay chain:

- The divided trees start late. ``clk_div4`` leaves the scan bypass mux at 251.6 ps at SS, and 83
  of its groups carry no delay chain at all, yet reach 455.8 to 591.2 ps. The latest branches
  (leaves 0, 3 and 4, about ten gate clones and the arbiter's load gate) stand 571 to 596 ps.
- Without their chains, the partitions' registers would clock at 400 to 438 ps, the top's other
  ``clk_core`` registers at 337 to 398 ps and the equalizer port registers at 373 to 379 ps.
- The crossing limit ties the ``clk_core`` registers that face the late ``clk_div4`` branches
  (partitions and slot timer) to at least about 535 ps, and the equalizer's input hold against the
  400 ps reference keeps the port registers at or below about 452 ps, which is more than 47.1 ps
  apart once the mean is formed.

So no pair of goals passes all three with this tree. In a model that lands every group exactly on
its goal with run 20's spread, the best pair (equalizer 455 ps, the rest 535 ps) still misses by
3.2 ps. Pulling the late ``clk_div4`` branches to 510 ps (placing the gate clones and leaf buffers
at their registers, stronger leaf drive, or the trunk higher up) leaves room of about 15 ps with
the equalizer port registers at 420 to 444 ps and the rest near 496 ps at SS. The plan's mean of
400 ps would need the crossings to give up about 135 ps and can't be built with these divided
trees. These figures are estimates from one run's arrivals and a model.

Routing layers
--------------

The top routes signals on M2 to M7 (``MAX_ROUTING_LAYER = M7``) and the partition on M2 to M5. The
equalizer buses run east over the west column on M6 to the partitions' pins, about 115 um to the
west column and about 150 um to the east column. The gearbox's 256-bit bus runs east over the east
column on M6 to the east pins.

Track budget of the spine
-------------------------

Every bus between the partitions, the SRAMs and the spine's logic runs in the 34.8 um spine or,
on M6 and M7 only, over the partition columns. The tables below set what the spine offers against
what must pass. Tracks are counted by ``flow/lib/spine_cuts.tcl`` on the placed top of run
``jaslo_cfr-11``, less SRAM obstructions and supply shapes. The SRAM column takes M1 to M4 over
16.7 um of the width, so beside an SRAM group M3 keeps only the arbiter strip and the access strip.

.. list-table:: Vertical tracks across the spine
   :header-rows: 1

   * - Cross-section
     - Height (um)
     - M3
     - M5
     - M7
     - Total
   * - row 3, beside the schedule macros
     - 50
     - 503
     - 668
     - 544
     - 1,715
   * - between rows 2 and 3, bank 3
     - 98
     - 495
     - 670
     - 544
     - 1,709
   * - row 2, south SRAM group
     - 122
     - 503
     - 690
     - 544
     - 1,737
   * - clock zone
     - 193
     - 967
     - 695
     - 544
     - 2,206
   * - row 1, north SRAM group
     - 265
     - 503
     - 670
     - 544
     - 1,717
   * - between rows 0 and 1, bank 0
     - 289
     - 503
     - 670
     - 544
     - 1,717
   * - row 0
     - 336
     - 967
     - 695
     - 544
     - 2,206

Over each partition column M7 offers another 1,711 vertical tracks, which a wire from the spine
reaches through M6 at the column's edge. Along each spine edge, one partition row (94 um) offers
2,435 tracks on M2, 1,957 on M4 and 1,468 on M6. A partition has 441 signal pins, all on M4 on its
spine edge: the configuration, status and symbol pins in its lowest 17 um, the 256 context pins over
the next 53 um, and the 104 equalizer pins in its top 22 um. Each SRAM has its pins on M4 on its
west edge, into the arbiter strip. The context pins of partitions 3 and 5 face the two SRAM groups
over their whole span, so those two buses cross the SRAM column on M6, the only free horizontal
layer over it, and so do the equalizer buses of the east column and the gearbox's 281 wires east
at the clock zone.

The wires that must pass each height follow from the data flow. The crossbar's row slices
(``cfr_crossbar_row``) keep the context buses within their row, so beside the SRAM groups the
spine carries:

.. list-table:: Wires along the spine beside an SRAM group
   :header-rows: 1

   * - Bus
     - Wires
   * - load lanes, four banks of 128 bits, to every row
     - 512
   * - write-back lanes, each bank's chain through the rows toward its bank
     - 512
   * - mailbox read lane, north group to south group to the APB registers
     - 128
   * - MAC report's word chain, row 3 to the north end
     - 57
   * - symbols to the gearbox, 18 bits a partition, from the rows on that side
     - 36 to 72
   * - configuration, slot strobes, schedule and lane selects
     - about 150
   * - total
     - about 1,400, 80% of the 1,717 tracks

Before the slices the crossbar's AND-OR trees were placed as a whole near mid-height, so each
partition's 256 context wires ran to them along the spine, and mailbox and MAC capture buses from
every bank and partition came on top. The counts below are the signal nets whose pins lie on both
sides of a cut with one of them in the spine, on three placements. They count a bus once however
it is routed, so they are an upper bound of the wires, and they count the lanes where a cut passes
through a band of slice cells.

.. list-table:: Nets across each cut on the placed top
   :header-rows: 1

   * - Height (um)
     - Tracks
     - Run 09, flat crossbar
     - Run 11, row slices placed freely
     - Run 12, row slices fixed beside their rows
   * - 50
     - 1,715
     - 974
     - 951
     - 1,956
   * - 98
     - 1,709
     - 1,218
     - 1,334
     - 1,794
   * - 122
     - 1,737
     - 1,553
     - 1,630
     - 2,146
   * - 193
     - 2,206
     - 2,109
     - 1,889
     - 1,815
   * - 265
     - 1,717
     - 2,142
     - 2,184
     - 2,178
   * - 289
     - 1,717
     - 1,681
     - 1,936
     - 2,050
   * - 336
     - 2,206
     - 789
     - 1,094
     - 1,149

Global routing of each placed top, with the same layer adjustments (run records ``jaslo_cfr-10``
to ``-12``), judges the changes:

.. list-table:: Global route of the placed top
   :header-rows: 1

   * - Run
     - Change
     - Overflow (tracks)
     - Of it on M6
     - Wirelength (um)
   * - 09
     - flat crossbar
     - 11,886
     - not recorded
     - 1,159,891
   * - 10
     - row slices, two write chains per bank
     - 13,321
     - 11,654
     - 1,370,154
   * - 11
     - chains toward each bank, mailbox and MAC slices, signal wires estimated on M4 to M7
     - 7,738
     - 7,123
     - 1,260,479
   * - 12
     - as run 11, slices fixed beside their rows for global placement
     - 28,462
     - 19,570
     - 1,465,023

After the clock tree the same design overflowed by 9,912 tracks (run 11, against 16,727 in run 09),
by 6,062 with the new power grid, which takes less of M5 to M7 (run 13), and by 6,198 with the
partitions' clock drive split into two branches (run 14, the one taken to detailed routing).

Most of that overflow came from the router's model, not from a lack of tracks. The global router
halves the capacity of the layer above a macro's obstruction where the track pitch grows, which on
this kit means M6 over any obstruction on M5. The partition abstract blocks M5 over the whole
partition, so the router saw 4 of every 9 M6 tracks over the partitions, while only the grid's via
stacks take any of them. Its M6 resources were 1,472,074 gcell edges against 2,695,073 with the
same rectangles blocked as obstructions of the top itself, which the halving does not touch. The
top's flow therefore reads a copy of the abstract without its M5 obstruction
(``flow/lib/abstract_for_top.tcl``) and blocks the same rectangles at the top before the grid is
built (``pdn.tcl``). The grid comes out shape for shape as before. On run 15's clock-tree database
the overflow fell from 7,678 tracks to 914 after five extra iterations and to zero after sixteen
(run record ``jaslo_cfr-16``). Sign-off compares the partition master in the final database with
the abstract itself, so the finish step puts the M5 rectangles back on the master ahead of the final
report (``partition_master.tcl``) and stops the flow if the master then differs from the abstract in
any obstruction, pin or size. On the final database of run ``jaslo_cfr-20`` this passed sign-off's LEF comparison,
and the DEF, netlist and GDS written from it were unchanged.

The overflow left in run 11 is on M6 at the spine's edges beside both SRAM groups, where wires
step out to M7 over the partitions, and over the north group, where partition 3's context bus
crosses it. The spine beside a group needs about 80% of its vertical tracks for the buses above
before any local wiring, so the rest spills onto M7 over the columns through M6. Fixing the slices
beside their rows made it worse: every lane then ran through each row's band, and the slices
crowded the bank logic beside the SRAMs.

Strips beside the SRAM column
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Global routing without overflow was not enough. On the same floorplan the detailed router came down
to 683 to 900 violations and no further (runs 16 and 18), nearly all of them shorts, spacing and
end-of-line rules on M2 to M5 in the arbiter strip and the access strip beside the north SRAM group.
The guides of run 19 show why. The router may fill a gcell edge to its capacity less the layer
adjustment, and in the two strips it did so on both vertical layers that the cells' pins reach,
while M7 over the partitions kept half of its tracks:

.. list-table:: Guide usage of run 19 between 220 and 300 um of height, share of each layer's tracks
   :header-rows: 1

   * - Layer
     - Arbiter strip
     - Over the SRAMs
     - Access strip
     - Over the west column's spine edge
   * - M2
     - 70%
     - blocked
     - 65%
     - blocked
   * - M3
     - 94%
     - blocked
     - 93%
     - blocked
   * - M4
     - 55%
     - blocked
     - 45%
     - blocked
   * - M5
     - 93%
     - 91%
     - 92%
     - blocked
   * - M6
     - 60%
     - 70%
     - 58%
     - 61%
   * - M7
     - 86%
     - 70%
     - 84%
     - 59%

A strip whose M3 and M5 are full leaves the detailed router no room to reach the pins of the cells
that stand in it, and those cells (the crossbar's row slices, bank logic and the hold buffers at the
SRAM pins) are the ones that the violations sat on. The cell rows there are only 45 to 62% full, so
spreading the cells would not help.

The flow therefore blocks a share of the M3 and M5 tracks in the two strips while it routes
globally and removes the obstructions before it writes the guides (``block_spine_tracks`` in
``route_prepare.tcl``). The long lanes then climb to M7 over the columns through M6, and the strips'
tracks are left to pin access. The obstructions are stripes 0.19 um apart over the height of the
context SRAMs, whose width sets the share (``spine_track_share`` in ``setup.tcl``). The router's own
region adjustment would be the usual way to do this, but in this build it takes the reduction from
gcell edges that an SRAM already blocks and wraps them round to millions of tracks.

With stripes 0.2 and 0.15 of their pitch wide, which take 36% of M3 and 26% of M5 in the strips,
the guides in the arbiter strip between 220 and 300 um use about 60% of M3 and 69% of M5. Run 20's
detailed routing then fell from 40,024 violations after its first iteration to 218 after the tenth
and 9 after the twentieth, where run 18 still had 900 after nineteen. The first global route takes
75 minutes instead of 10, because its extra iterations no longer end early, and it leaves a small
overflow on M6 beside the north SRAM group (99 in its final total). The lanes that climb to M7 are
longer, and the worst write lane into an SRAM lost about 110 ps of setup on the global routes.

Since run 30 the second route has not ended without overflow (189 to 238 tracks in runs 34 to 36,
against none in run 28). The overflow is on M6 at the west column's spine edge and at the SRAM pin
edge beside the north group, where the lanes that leave the spine for M7 over the column cross
over the partition. On run 35's routes the M6 guides across x = 110 um number 148 per 10 um of
height between 200 and 290 um (run 28: 132), against 156 tracks less the supply via stacks. The
CUGR router left far more (run 38), and 100 iterations could not be judged in a session, since
they slow to 5 min each after the 20th (run 39). Without the M5 stripes the overflow falls faster
(76 overflowing gcells after 20 iterations against 577) but had not reached zero after 30 (81 in
run 40, 69 in run 41), and whether the strips' pin access then holds in detailed routing has not
been judged (run record 38).

Repair on the first route
~~~~~~~~~~~~~~~~~~~~~~~~~

The router takes many of the spine's long nets out over the partitions on M6 and M7 and back, so on
the global routes they carry far more wire than the placement estimate gives them: on run
``jaslo_cfr-24``, nets over 20 fF read a median of 1.67 times their estimated capacitance and nets
over 40 fF 2.43 times. The repair on the estimate therefore leaves the write lanes unbuffered, with
up to 750 ps of slew on a hop between two row slices. A uniform scale on the estimate (run 25)
doubled the buffers of the whole spine and did not route.

The flow therefore routes twice. The first route serves only a repair of slew, capacitance and
setup on its parasitics (``route_repair.tcl``), and the repaired database is routed again from the
start, so that the stripes and the router plan every net with the new buffers in place. The second
route costs another two to two and a half hours (runs 32 to 34). When only the repair's changes were routed, incrementally,
the detailed router began at 139,453 violations (run 22). With the fresh route it began at 54,774
(run 26), against 51,183 without any repair (run 24).

Many of the repair's buffers land over the partitions, where their nets run and the top has no
rows, 1,287 of 1,899 in run 26. The flow takes them out again, and the second route then ended
without overflow. Moved to the nearest rows instead, up to 88 um away, they left 219 tracks of
overflow, 181 of them on M6 (run 27, on a database repaired a second time). The nets that they would
have split stay unbuffered, and the worst write lanes are among them: setup at SS on run 26's global
routes is -264.1 ps, against -371.6 ps without the repair.

Their drivers then stay at the size chosen for a buffered net, so the flow sizes the gates once more
on the final global routes, after the balance and before the hold sessions (``route_size.tcl``).
Only sizing, Vt swaps and pin swaps are allowed there, since buffering at that point took 45 minutes
for 12 ps (run 16). On run 26's final routes the sizing took setup at SS from -264.1 to -127.2 ps
with 288 gates resized in 34 seconds, and run ``jaslo_cfr-28`` routed from there ended at -208.9 ps.
Kept beside the partitions' edges instead of taken out, the buffers near a partition's edge left
111 tracks of overflow on the second route (run 31).

The detours themselves come from the first route's extra iterations against overflow. Without
them the first route leaves the long nets in the spine, far over its capacity (162,805 tracks of
overflow, mostly M3 and M5), and the repair on it keeps all but 34 of its buffers in the spine's
rows, where 40 iterations had put 1,266 over the partitions (runs ``jaslo_cfr-35`` and ``-34``,
one tree). The second route, with its 40 iterations, then reads -120.2 ps at SS after the sizing
against -262.5 ps, with 238 tracks of overflow against 189. Ten iterations on the first route
(run 36) read -282.8 ps. The first route therefore runs without extra iterations, and with its
repair it takes 23 minutes instead of 2 h 42 min.

Among the buffers taken out were those of the partitions' output pins, which stand just inside a
partition's outline. A partition output slews 270 ps into 46 fF at SS, and on run 26's routes the
``ctx_save_data`` pins drove 48 to 70 fF of spine wire at 320 to 460 ps of slew, which cost each
write lane 100 to 150 ps. The crossbar slices of the end rows add to it, since the placer pulls them
toward the SRAM groups (row 3's cells have a median height of 134 um beside partitions at 4 to
97 um). At placement the flow therefore buffers every partition output whose loads stand more than
20 um from its pin with a ``BUFx4`` in the row beside the pin (``pre_resize.tcl``, 1,236 outputs in
run 30), which the resizer may size.

Scan
----

Chains 4p to 4p+3 run through partition p, each to its own port pair on the south edge. The top's
own flops are swapped to scan flops in the floorplan step (synchronizer first stages stay plain), and
the top flow stitches chains 32 to 35 by location on the legal placement. The ``clk_core``
family is walked as one sequence (``clk_core`` flops in the spine, the equalizer port registers,
then ``clk_div2`` and ``clk_div4``) and cut into chains 32 to 34 of equal length. Chain 35 holds
the ``pclk`` flops. Where a chain passes from one clock tree to the next, a ``DLLx1`` lockup latch
clocked by the launching flop's clock stands between the two flops (two latches on the RTL of run
04).

The clock generator's nine flops (the run synchronizer, the phase count and the two divider flops)
stay plain flops. The divider flops clock at the root of ``clk_core``, about 400 ps ahead of its
registers, and the generator's cells and nets are kept, so a hop from one of them into a register
kept its hold miss (-404.2 ps at SS in run 30's tree). Closing a chain instead (7fcb2fa), they drove
``scan_out[34]``, on whose hold the repair at FF stalled for thousands of iterations (-104.0 and
-69.0 ps in runs 32 and 33, -58.3 ps in run 34), and in run 34 the same repair then stopped on the
kept driver of the run synchronizer (RSZ-3009). In test the bypass muxes take ``clk_core``, so only the generator's own
state goes without a scan test.

Each scan-out port is driven by a ``BUFx4`` of its own beside its chain's last stage. Wired straight
to the port, the divider's kept output ran from mid-height to the south edge, and the setup repair
of the tree stage stopped on it (RSZ-3006, a kept load, in the first attempt of runs 32 and 33).

Floorplan check
---------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the partition's globally placed
database, as CI builds it, and on the top's placed one (after legalization, since its channels and
keep-outs are only clear of cells then). It fails on any miss and on anything that it can't read.

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - utilization
     - 58% in the partition and 52% of the top's rows, each within 3 points. Standard cells, taps
       included, over the row area outside keep-outs.
   * - routing layers
     - ``MAX_ROUTING_LAYER`` M5 in the partition and M7 at the top, no signal pin above it, supply
       pins on M5 in the partition and on M9 at the top
   * - pin sides
     - every partition signal pin on its spine edge, every top port on its edge as above
   * - orientation
     - west column R0 and east column MY, every SRAM R0 with its pins west facing rows of logic, all
       fixed
   * - keep-outs
     - no logic cell within 1.0 um of an SRAM's pin edge or 0.5 um of its other edges
   * - channels
     - six channels between stacked partitions, none wider than 12 um, none holding a cell
   * - scan
     - four chains in the partition from ``scan_in[k]`` to ``scan_out[k]``, every scan flop on one.
       Before stitching the check says so and fails only when the flow claims stitched chains. At
       the top, the partitions' chain ends reach ports ``4p+k``, and chains 32 to 35 as above.

Open points
-----------

- The partition's views are written from its placed database with ideal clocks, so paths into
  and out of the partitions are timed at the top, but only as estimates until the partition is
  routed.
- The top's first synthesis had 33,988 cells, more than twice the 15,000 that the plan estimated
  (the arbiter alone had 16,048), and the partition 45,489 against 24,000. Both drive the outline,
  which is 2.2 times the area of the plan's. It was computed at RTL freeze from the measured parts
  (specification, "RTL freeze and outline") and comes within 0.4% of the die built.
- The context buses route nearly clean at this outline only since the strips beside the SRAM
  column are kept for pin access (section above). Run ``jaslo_cfr-09`` left 16,727 tracks of
  overflow after the tree. With the crossbar in row slices, long wires estimated on M4 to M7 and the
  new power grid, 6,062 to 6,198 remained (runs 13 and 14). Once the top blocked the partitions' M5
  itself, global routing ended without overflow (runs 16 and 18), but detailed routing stalled at
  683 to 900 violations in the strips. With the stripes, run 20's detailed routing came down to 9
  violations after 20 iterations, eight of them on M6 beside supply via stacks. The stripes lengthen
  the lanes that leave the strips, and the ``clk_core`` to ``clk_div4`` write lanes into the SRAMs
  lost about 110 ps of setup on the global routes (run record 20).
- The stack-end strips are kept out since run ``jaslo_cfr-09``, so the top's rows are 10,531 um2
  and the placed top fills 59.1% of them, against 52%. The outline fixed at freeze counted those
  strips as free area.
- The placed area is set by the routability loop of global placement, not by the outline (run
  record 02). Most of the overflow that the loop sees lies over the partitions, where inflating
  cells can't clear it, so the loop inflates cells up to its density limit. The same netlist
  placed at 45.6% and 63.6% in run 01, and the top placed at 58.7% and 59.0% in run 02 at 258 by
  387 um. Without the loop global placement diverges.
