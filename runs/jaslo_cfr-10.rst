jaslo_cfr run 10: crossbar in row slices, first form
===================================================

.. image:: jaslo_cfr-10.png
   :width: 320

The placed top (the picture is of ``3_place.odb``).

The top was synthesized and placed on commit 6944ea3, which splits the context crossbar into one
slice beside each row of partitions (``cfr_crossbar_row``), with a north and a south write-back
chain for every bank. The routed partition views of run ``cfr_subcarrier-08`` were used, on 8
threads, and the placed top was globally routed alone (no clock tree) to compare with run 09's
placed top under the same layer adjustments.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - global route overflow, placed top (tracks)
     - 11,886
     - 13,321 (11,654 on M6)
   * - wirelength (um)
     - 1,159,891
     - 1,370,154
   * - cells placed, repair buffers among them
     - 36,091
     - 38,344, 6,472 (1,369 um2)
   * - setup WNS at placement, flow's estimate
     - -3.6 ps
     - +9.1 ps

From the global route log::

   M6              1439973        510145           35.43%             6 /  1 / 11654
   Total          6093394       2176835           35.72%            14 / 12 / 13321

Diagnosis
---------

The slices survived synthesis (the hierarchy is kept), but placement put them together near
mid-height, and the overflow sat on M6 at the spine's edges at y 140 to 300 um. The nets named
most often in the congestion report were the partitions' own ``ctx_save_data`` and
``ctx_load_data``: a slice belonging to row 3 stood about 100 um from its partitions. The review
of the change (design review, CX2 and CX3) found the rest: 1,152 to 1,280 lane wires between the two
macros of an SRAM group with two chains a bank, and the mailbox and MAC capture buses from every
bank and partition. Repair also put 4,973 long-wire buffers (1,061 um2) in the spine, sized for the
platform's M2/M3 wire resistance.

What followed: chains toward each bank, the mailbox and MAC report in slices, and the signal-wire
estimate on M4 to M7 (run 11). Not run: clock tree, detailed routing.
