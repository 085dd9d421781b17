jaslo_cfr run 19: the committed flow to global routing
======================================================

.. image:: jaslo_cfr-19.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

Runs 16 and 18 started from run 15's synthesized netlist, made before the top's synthesis
flattened the APB registers and the gearbox (28af0e3). Run 19 took the RTL and flow of 473a85b from
synthesis through placement, the clock tree and its repairs, and the global-route stage with the
second clock balance, on 12 threads, in 32 minutes. It is the first database of the committed flow
with both changes and with the context loads' multicycle paths.

The global route ended without overflow after 15 extra iterations (1,348,686 um of wire). The
balance step placed 22 trunk repeaters, added 358 delay buffers and removed 46 in 96 s. From the
stage summaries, one corner a session:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18 (global routes)
     - Run 19, tree estimate
     - Run 19, global routes
   * - cells, of them clock tree cells
     - 41,471, 1,579
     - 40,788, 1,321
     - 41,122, 1,655
   * - setup at SS, WNS / TNS (ps), failing endpoints
     - -201.1 / -12,980, 444
     - -67.1 / -3,676, 363
     - -190.2 / -9,679, 231
   * - hold at SS, WNS (ps), failing endpoints
     - -18.8, 7
     - not read
     - -28.8, 11
   * - hold at FF, WNS (ps), failing endpoints
     - -24.5, 101
     - not read
     - -32.6, 153
   * - register arrivals at SS, ``clk_core`` / ``clk_div2`` / ``clk_div4``, mean (ps)
     - 447.8 / 495.7 / 505.6
     - 456.3 / 481.5 / 506.9
     - 453.8 / 495.8 / 503.4
   * - latest register at SS, same order (ps)
     - 547.1 / 525.5 / 567.8
     - 556.8 / 510.5 / 579.7
     - 551.3 / 509.8 / 560.7

The worst setup endpoints on the global routes are an SRAM write data pin of bank 1
(``wd_in[9]``, ``clk_div4``, -190.2 ps), the partition drive registers (``clk_core``, -130.8 ps)
and a gearbox clock gate enable (``clk_div2``, -83.3 ps). The worst hold endpoints are scan inputs
(``u_partition_drive_7/slot_active``, -28.8 ps). Setup at SS is far outside the 20 ps that the plan
asks before detailed routing, and run 19 was not routed in this session.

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

We tried the four sessions on a copy of run 09's routed database, on 2 threads. The figures are the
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

Not checked:

- a case where the fill session takes setup swaps back, after which no session reads setup at SS
  again (the final report does)
- DRC and LVS of the swapped database, shift mode and TT
- a routed database of the current flow, since run 19 was not routed
