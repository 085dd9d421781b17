jaslo_cfr run 12: row slices fixed beside their rows
===================================================

.. image:: jaslo_cfr-12.png
   :width: 320

The placed top with its clock tree (the picture is of ``4_cts.odb``).

Run 11's design (commit b820ddd, with the new power grid) was placed again with every slice of the
crossbar and the MAC report fixed for global placement in the spine rows beside its own row's
context pins, and the mailbox merges beside their SRAM groups (a pre-placement script, since
removed), then released before repair. The aim was to stop the slices drifting to mid-height.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11 (slices free)
     - Run 12 (slices fixed)
   * - global route overflow, placed top (tracks)
     - 7,738 (7,123 on M6)
     - 28,462 (19,570 on M6, 4,142 on M4)
   * - wirelength (um)
     - 1,260,479
     - 1,465,023
   * - global route overflow after the clock tree
     - see run 11
     - 37,227

Diagnosis
---------

With every slice in its row's band, each of the 1,024 lane wires ran through every band, and the
cut counts inside the bands of rows 3 and 2 rose from 951 and 1,630 to 1,956 and 2,146 nets. The
overflow map put the worst bins beside the south SRAM group, where row 2's slice, the bank logic
of banks 2 and 3 and the mailbox merge shared the arbiter strip, and the most cited nets were the
write chains between slices (``row_write_in``). The fixed placement was taken out again (commit
671701d). The tree of this run placed the partition pins at 347 to 393 ps at SS and the top's
``clk_core`` registers up to 615 ps, later than run 09's; it was not looked at further.
