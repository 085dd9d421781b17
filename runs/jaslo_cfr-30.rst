jaslo_cfr run 30: partition output buffers and a registered MAC capture, to the global routes
=============================================================================================

.. image:: jaslo_cfr-30.png
   :width: 320

The placed top (``3_place.odb``).

Run 30 builds the top from synthesis with the RTL of 39f992b (the MAC report takes the saved words
from registered ``capture`` and ``capture_mask``, and ``MAC_DROPS`` steps one cycle after a drop)
and the flow of 9d5f2aa, which buffers every partition output whose loads stand more than 20 um
away at its pin during placement. Before its repair stage ran, the worktree moved to 5e75a5a, so
the repair took the buffers over the partitions out as in run 26. The run went to the global-route
summary (4 threads) and was not routed further.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (run 24's tree and first route)
     - Run 30
   * - partition outputs buffered at their pins
     - none
     - 1,236
   * - first route: overflowing gcells after 10, 20 and 30 iterations, final overflow
     - 472, 63, 8, none (run 24)
     - 470, 112, 107, 231 tracks (204 on M6)
   * - setup at SS on the first route, worst ``bank_load``
     - -552.3 ps (run 24)
     - -878.3 ps
   * - repair on the first route: buffers, over the partitions taken out; setup after it
     - 1,951, 1,287; -248.3 ps (run 26)
     - 1,659, 1,110; -134.1 ps
   * - second route: overflowing gcells after 10, 20 and 30 iterations, final overflow
     - 440, 83, 2, none (run 26)
     - 373, 142, 102, 232 tracks (206 on M6)
   * - sizing on the final routes: gates resized, setup before and after
     - 288, -263.8 to -126.9 ps
     - 761, -493.4 to -368.1 ps
   * - global-route summary at SS: setup WNS, TNS, failing endpoints
     - -127.2 ps, -5,289.1 ps, 89
     - -369.5 ps, -19,984.0 ps, 235
   * - hold at SS, FF on the global routes
     - +9.3 ps, -14.7 ps
     - -399.4 ps (1), -247.9 ps (256)
   * - cells, share of the rows
     - 44,331, 69.0%
     - 44,657, 69.1%

The MAC drop counter and the MAC buffer's clock gate enables no longer appear among the misses. The
worst class is still the saved words (``bank_load`` -369.5 ps on 53 endpoints, ``wd_in`` -357.1 ps
on 40), and the arbiter's own ``clk_div4`` state now misses too (``live_valid``, ``capture``,
``open_leaf``, ``live_leaf``, -180.2 to -109.4 ps). The partition pin itself is fixed, but the
crossbar chain behind it is not:

::

      3.4   20.2  278.9 3490.7 v u_subcarrier_3/ctx_save_data[61] (cfr_subcarrier)
     64.5   16.8   26.1 3516.8 v partition_pin_buffer20307/Y (BUFx16f_ASAP7_75t_SL)
     90.0  362.8  306.7 3823.5 v u_context/u_arbiter/g_row[1].u_row/_0563_/Y (AO221x2_ASAP7_75t_SL)
      1.9   70.1  575.2 4398.6 v u_context/u_arbiter/g_row[2].u_row/_0563_/Y (AO221x1_ASAP7_75t_SL)
                     -369.5   slack (VIOLATED)

Partition 3 sits in row 1 (194 to 288 um), but its row's gate stands at 308 um, beside row 0, and
the next gate of the chain toward bank 2 at 145 um. The hop between them is 164 um of wire on the
AO221, whose buffers stood over the partitions and were taken out. The pin buffers take up rows at
the spine's edges, and both routes ended with overflow on M6 there.

The hold miss at SS and FF is the scan hop from ``u_clock_gen/div4_q`` into ``div_phase[0]``, on a
kept clock-generator net (-404.2 ps in the tree already). Since 7fcb2fa the divider flops close the
last chain and drive its scan-out port. The tree had no open clock pin, the check that 2f0c96f adds.

Conclusion
----------

Buffering the partition pins removes their 100 to 150 ps, but it does not make the lanes short: the
placer still puts the crossbar slices where the SRAM groups and the load lanes pull them, up to a
row away from their partitions, and the long chain hops run over the partitions where the repair
cannot keep its buffers. The second route did not clear, so the run was not routed. The next step
is to hold each crossbar slice beside its row of partitions at placement, so that every chain hop
runs one row pitch along the spine.
