jaslo_cfr runs 32 and 33: the spine's logic kept in the spine, with and without partition output buffers
========================================================================================================

.. image:: jaslo_cfr-32.png
   :width: 320

.. image:: jaslo_cfr-33.png
   :width: 320

Runs 32 (above) and 33 on their first global routes (``5_1_0_first_grt.odb``): partitions grey,
SRAMs blue, the route's overflowing gcells red.

Run 30's global placement had put a cluster of 438 arbiter cells, the leaf state and its compares,
in the west port strip, 110 um from the spine (632 after legalization, with 122 cells of the
partition drives). Its routability pass had inflated the spine's cells by 56% until they no longer
fit there. The crossing paths from the slot timer into that state (``live_valid``, ``open_leaf``,
``live_leaf``) were among the misses on run 30's global routes, at -180.2 to -109.4 ps. Since
f70ae56 the flow moves every cell of the context logic and of the partition drives that global
placement leaves outside the spine to the spine's nearer edge before legalization
(``spine_pull.tcl``). Run 30's record also left open whether its 1,236 partition output buffers
caused its overflow. Runs 32 and 33 answer both, from run 30's netlist (the RTL of 39f992b): run 32
with the flow of f70ae56 and run 33 with the same flow and the output buffers of ``pre_resize.tcl``
taken out in a local commit (267d50f, not on main).

Both first attempts (at 9429af1) stopped in the tree stage's setup repair on the divider's kept
output net, which 7fcb2fa had wired to ``scan_out[34]`` (``RSZ-3006 Failed to insert buffer before
loads for net u_clock_gen/_06_``). Since be3eb5b every scan-out port has a buffer of its own beside
the last stage of its chain.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 32
     - Run 33 (no output buffers)
   * - context and drive cells moved into the spine after global placement
     - none
     - 690
     - 690
   * - context cells in the west strip after the tree
     - 537
     - none
     - none
   * - partition outputs buffered at their pins
     - 1,236
     - 1,236
     - none
   * - first route: overflowing gcells after 10, 20, 30 and 40 iterations
     - 470, 112, 107, 89
     - 676, 328, 104, 12
     - 875, 493, 191, 65
   * - first route: final overflow, wirelength
     - 231 tracks (204 on M6), 1,518,419 um
     - 169 tracks (161 on M6), 1,509,391 um
     - 328 tracks (311 on M6), 1,540,109 um
   * - setup at SS on the first route: WNS, TNS
     - -878.3 ps
     - -475.4 ps, -105,231.8 ps
     - -2,051.3 ps, -385,204.1 ps
   * - repair on the first route: buffers, setup after it
     - 1,659, -134.1 ps
     - 1,750, -82.5 ps
     - stopped
   * - repair buffers over the partitions taken out
     - 1,110
     - 1,117
     - stopped

The partition output buffers do not cause the overflow: without them the first route overflows by
twice as much and setup on it reads -2,051.3 ps, since every partition output then drives its
spine wire itself. The flow keeps them. Run 33 was stopped in its repair stage once that was clear.
With the context logic held in the spine, run 32's first route ends at 169 tracks of overflow
against run 30's 231. The gcells that overflow after the last iteration stand mostly at the SRAM
pin edge of the north group, x 122 to 128 um (6 of 12 tracks in the report; run 30: 49 of 91),
where the arbiter's bank nets meet the SRAM pins and the east column's buses come down from M6.
Run 30's record put its overflow at the spine's edges, but its report places most of it at that
SRAM pin edge too.

The hold session at FF of run 32's tree stage stalled on ``scan_out[34]`` at -104.0 ps for about
4,000 of its iterations (run 33: -69.0 ps), because the divider flops that close the chain clock at
the root, about 400 ps ahead of the mean arrival that the port's budget counts from. The session
ended at -37.1 ps on ``eq_error[106]``, and the tree stage's summary at FF reads -56.9 ps (530
endpoints, equalizer inputs). Since 43a9bec the clock generator's nine flops stay off the scan
chains.

Crossbar slices
---------------

Run 30's record named holding each crossbar slice beside its row as the next step. That had been
tried before: run 12 fixed every slice in its row's band for global placement and overflowed by
28,462 tracks against 7,738 (run 11), because each slice passes 512 write and 512 load wires of
the chain and only 512 wires of its own partitions, so a slice in its band draws the wider chain
through every band. In a scratch session on run 30's placement, regions for the four slices made
global placement diverge (``GPL-0305``), and so did placing the rest of the top again around the
slices held in their bands, while the held cells overlapped. A variant that legalized them first
was stopped before its placement ended. No run was built with the slices moved.

Second route
------------

Run 32 went on to its second global route with the repaired database. When this record was
written the route stood at its 33rd extra iteration, with 604, 303 and 126 overflowing gcells after
the 10th, 20th and 30th (run 30's second route: 373, 142 and 102). A follow-up script starts its
detailed routing (12 threads) and the final stage once the global-route stages end. The route was
stopped unfinished at its 37th extra iteration, and no detailed route or final stage ran. Run 34,
which carries run 32's changes and the later fixes, was routed next.
