jaslo_cfr run 31: repair buffers at the partitions' spine edges kept
===================================================================

The repair on the first global route takes out the buffers that it puts over the partitions (run
26), and among them were the buffers of the partitions' output pins, which stand just inside a
partition's outline. d9c8e4c kept every such buffer within 10 um of a partition's edge on the spine
and let the legalizer take it to the rows beside the edge. Run 31 tried that on run 24's first
global route, with the 80 hold cells on SRAM data nets taken out as in run 26, and ran the committed
stages of d9c8e4c from the repair to the global-route summary (2 threads).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 31
   * - repair: buffers over the partitions taken out, kept
     - 1,287, none
     - 1,320, 159
   * - second route: overflowing gcells after 10, 20 and 30 iterations
     - 440, 83, 2
     - 395, 57, 9
   * - second route: final overflow, wirelength
     - none, 1,522,337 um
     - 111 tracks after 40 iterations, 1,536,142 um
   * - hold at SS, FF on the global routes
     - +9.3 ps, -14.7 ps
     - +7.9 ps, -19.7 ps

The second route ended with overflow, so the kept buffers were taken out of the flow again
(5e75a5a). Since 9d5f2aa the partition outputs get their buffers at placement instead.

Not judged
----------

Setup read -255.0 ps on these global routes, but the figure does not compare with run 26 or run 28.
The worktree of d9c8e4c carried the constraints of 15f6054, which timed the saved words over four
``clk_core`` cycles, and the netlist of run 24 still serves write-backs in the save cycle and counts
MAC drops combinationally. The run was not routed further.
