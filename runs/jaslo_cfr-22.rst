jaslo_cfr run 22: repaired global routes do not detail-route
============================================================

Run 22 routed the database that run 20's record calls its third try: run 19's tree, the first
global route with the stripes beside the SRAM column, then ``repair_design`` on the global routes
(1,940 buffers in 989 nets, 328 cells resized) and the clock balance. The two partition clock
branch buffers were renamed as clock.tcl now names them, and the two hold sessions on the global
routes of c617004 (``route_hold.tcl``) ran before detailed routing. The flow was that of 9d63ec8
from the hold sessions on. The run was meant to show whether detailed routing converges once the
long lanes are buffered, since run 20's setup miss (-591.1 ps at SS) comes from lanes left
unrepaired. It does not, and the run was stopped after two iterations.

Global routes
-------------

.. list-table:: Stage summaries on the global routes, one corner a session
   :header-rows: 1

   * - Database
     - Setup at SS
     - Hold at SS
     - Hold at FF
     - Cells
   * - run 20 (no repair)
     - -483.4 ps (528 endpoints)
     - -39.5 ps
     - -43.6 ps (100 endpoints)
     - 41,064
   * - run 22 before the hold sessions (repair and balance)
     - -299.7 ps (294 endpoints)
     - -40.8 ps
     - -43.8 ps (133 endpoints)
     - 43,075
   * - run 22 after the hold sessions
     - -299.4 ps (395 endpoints)
     - +6.5 ps
     - -1.9 ps (1, ``u_clock_gen/run_history[1]/SI``)
     - 43,839

The FF session inserted only 6 buffers, since the rest of its misses sat on paths with less than
350 ps of setup margin at FF. The SS session inserted 109 and cleared them. The worst setup path
is still a write lane, ``u_subcarrier_7/ctx_save_data[11]`` through the crossbar rows into bank 1's
``wd_in[11]``, with the SRAM clocked at 384 ps on the global routes against the partition pin's
383 ps (run 22 has run 19's tree, before the SRAM clock pins were balanced with their registers).

Detailed route
--------------

Twelve threads, as in run 20:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Run 20 (no repair)
     - Run 22 (repaired)
   * - 0
     - 40,024 in 13 min
     - 139,453 in 22 min
   * - 1
     - 13,408 in 15 min
     - 120,357 in 22 min

::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0   5443    829  20243    194   2876    188   9300    121   1677    202   1977
    eolKeepOut           0  10467      0  13058      0   9149      0   8961      0   2176      0   1281
    Metal Spacing      122   1487      0   7382      0   1348      0   1807      0    738      0    468

Against run 20's first iteration, the shorts grew thirteenfold on M3 and sevenfold on M5, the two
vertical layers that the stripes thin out in the strips beside the SRAMs. The global routes gave no
sign of this: the repair's and the balance's incremental routes added no overflow (no ``FLW-0987``).
The stripes were sized on run 19's guides, before about half of the repair's cells (1,151 of the
2,331 that the repair and the balance added, run record 20) went into those strips, and the pins of
those cells need the tracks that the stripes keep. At 22 minutes an iteration and a 14% fall per
iteration the route would not have ended in the session, so it was stopped.

Conclusions
-----------

- Repair on the global routes stays off by default. The lanes need the buffers for slew alone
  (4,325 pins over the limit at SS in run 20), so they have to fit somewhere: the next trials are
  stripes sized with the repaired cells in place, and keeping the repair's buffers out of the
  access rows beside the SRAM pins.
- The hold sessions on the global routes work on a repaired database too: hold at FF from -43.8 to
  -1.9 ps, at SS from -40.8 to +6.5 ps, with 115 buffers.

Not run
-------

Detailed routing past iteration 1, the ECO, GDS and sign-off. No routed figure comes from this run.
