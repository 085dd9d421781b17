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
