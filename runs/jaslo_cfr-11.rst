jaslo_cfr run 11: lanes toward their banks, mailbox and MAC slices, long wires on M4 to M7
=====================================================================================

.. image:: jaslo_cfr-11.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

The top was synthesized and placed on the RTL of ba5f40a, after the review of the row slices:
each bank's write-back lane runs through the rows toward its own bank, mailbox writes enter at
row 3, mailbox reads and the MAC report's word select run in lanes of ``cfr_lane_merge`` slices.
Placement and the tree stages estimate signal wires as the mean of M4 to M7 (7ceec3d), global
routing keeps clock nets on M5 to M7 (6833931), and the equalizer port registers are delayed to
400 ps (1954707). Partition views of run ``cfr_subcarrier-08``, 8 threads, the grid of run 09.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
     - Run 11
   * - repair buffers at placement (cells, um2)
     - not recorded
     - 6,472, 1,369
     - 4,506, 948
   * - placed cell area without taps (um2)
     - not recorded
     - 6,243
     - 5,777
   * - global route overflow, placed top
     - 11,886
     - 13,321
     - 7,738 (7,123 on M6)
   * - global route overflow after the tree
     - 16,727
     - not run
     - 9,912 (9,068 on M6)
   * - clock arrival at SS, tree estimate to global routes, ``clk_div4`` mean
     - 495.5 to 682.8 (routed)
     - not run
     - 525.0 to 568.4

From the global route log after the tree::

   M6              1439973        484176           33.62%             6 /  1 / 9068
   Total          6092784       2067274           33.93%            13 /  9 / 9912

Diagnosis
---------

The overflow is on M6 at both spine edges beside the SRAM groups, where wires step out onto M7
over the partitions, and over the north group, where partition 3's context bus crosses the column.
The nets cited most are still the partitions' context buses and the lanes. Setup on the global
routes is -186.6 ps at SS (``eq_error[51]``: the partitions' pins were reached at 449 ps against
353 ps on the tree's estimate), and hold -477.3 ps on the scan link out of the clock generator.

Failed, then worked round: hold repair at FF stopped with ``RSZ-3009`` on the divider's run history
(``insert_buffer failed on drvr_pin 'u_clock_gen/run_history[0]$_DFF_P_/QN'``). The generator's
internal nets are left to it since f07c85d, and only those since 11d2efd, after which the scan
link was repaired again (run 14).

A second global route of the same tree with 30 extra iterations in place of 5 was started for
comparison and stopped at the 13th, to leave the cores to run 14's detailed routing, so it gave no
figure. Not run: detailed routing.
