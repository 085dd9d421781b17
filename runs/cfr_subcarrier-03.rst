cfr_subcarrier run 03: first clock tree
=======================================

.. image:: cfr_subcarrier-03.png
   :width: 320

This run built the partition's clock tree on the placed database of run 02
(``make cts-cfr_subcarrier``), to measure the insertion delay that the top's
budgets assume and to see what hold repair costs. The stock repair inside the
tree step was skipped. ``flow/cfr_subcarrier/clock.tcl`` reads the SDC again
with the tree built, so that the port delays count from the registers' mean
arrival, and then repairs setup and hold with a 10 ps hold margin at SS and FF.

::

   [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 2028 sinks.
   [INFO RSZ-0094] Found 265 endpoints with setup violations.
   [INFO RSZ-0046] Found 752 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1692 hold buffers.
   Design area 6468 um^2 59% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - mean clock arrival at the registers (ps)
     - 238
     - 157
   * - worst setup slack (ps)
     - -22.2
     - 106.2
   * - setup TNS (ps)
     - -444
     - 0
   * - worst hold slack (ps)
     - 10.9
     - 9.7

The last endpoint that hold repair worked on was a scan input (an ``SI`` pin),
on the shift paths that the flow times on ``clk_core`` with ``scan_enable``
free. SLVT is 12.0% of the 56,253 cells. The
step took 7 min 5 s on 8 threads.

The insertion of 238 ps at SS is above the 150 to 200 ps that the top's clock
plan assumes. The tree was built with the platform's clock wire estimate
(51 ohm/um), and the partition's clock runs on M4 and M5. The partition's port
budgets count from its own mean and do not change, but the top must deliver
``clk_core`` to the partition's pin about 240 ps ahead of its own registers.

Not checked: clock slew and skew against the limits, routing, and timing with
extracted parasitics.
