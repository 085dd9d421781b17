jaslo_cfr run 54: the RTL of cfe3613 to GDS
===========================================

Run 54 lays out the RTL of cfe3613, which holds all seven mends of the schedule, ARM, STATUS,
commit-window and mailbox faults, with the committed flow of 6a5c6f9 and the settings of run 52,
from a build folder emptied with the machine. The partition was rebuilt first (``make
final-cfr_subcarrier views-cfr_subcarrier``, 8 threads) and gave run ``cfr_subcarrier-08`` again:
50,420 cells, setup +16.8 ps, hold +18.3 ps at SS and +8.5 ps at FF, and the same routed picture,
byte for byte. The top then ran on the routed partition views:

::

   make TOP_VIEWS=routed TOP_CORES=12 place-jaslo_cfr
   make TOP_VIEWS=routed TOP_CORES=13 TOP_ROUTE_ITERATIONS=10 cts-jaslo_cfr grt-jaslo_cfr
   make TOP_VIEWS=routed TOP_CORES=14 DETAILED_ROUTE_END_ITERATION=15 ROUTE_READY_STRICT=0 \
       route-jaslo_cfr final-jaslo_cfr

Placement took 15 minutes and the tree stage with both global routes 37.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures (SS unless named)
   * - tree
     - setup 0.0 ps, hold -12.4 ps; FF hold -34.3 ps; 44,340 cells, 2,505 of them in the tree
   * - first global route
     - 143,731 tracks over before its repair
   * - second global route (10 iterations)
     - 717 tracks over (M6 523, M5 75, M7 53, M4 39, M3 23, M2 4)
   * - global routes
     - setup -118.5 ps (TNS -13,141.4 ps on 208 endpoints; worst ``clk_div4`` at
       ``u_context/u_arbiter/live_leaf[20]``, ``clk_div2`` -8.8 ps at a gate clone enable); hold
       -34.7 ps (505 endpoints, ``u_eq_port/sample_e0``), FF -37.2 ps; 44,946 cells, 69.0% of the
       rows; 1,446,950 um of wire
   * - detailed route, 14 threads, 3 h 14 min
     - violations after iterations 0 to 4: 64,391; 30,148; 28,855; 11,921; 8,150
   * -
     - 5 to 9: 6,251; 5,262; 4,778; 4,228; 3,616
   * -
     - 10 to 15: 2,856; 2,101; 1,605; 1,343; 1,130; 982
   * - routed ECO, before its edits
     - FF hold -32.6 ps (550 endpoints); 1,110 pins over the slew limit, 49 over capacitance

The finish stage wrote the GDS, and the picture above was drawn from the final database:

.. image:: jaslo_cfr-54.png
   :width: 320

Sign-off ran on the partition and then on the top with ``--record``, whose rows stand in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 52 (RTL of 8ff54fb)
     - Run 54 (RTL of cfe3613)
   * - setup slack
     - -208.4 ps
     - -174.6 ps
   * - hold slack
     - -70.9 ps
     - -49.8 ps
   * - cell area of the top
     - 7,015.4 um2
     - 6,951.2 um2
   * - wire length
     - 1,281,780 um
     - 1,318,760 um
   * - power
     - 217.2 mW
     - 216.5 mW
   * - synthesized cells, timed endpoints
     - 32,612; 34,408
     - 32,678; 34,346

The partition's rows equal run 08's except its power, 21.2554 mW against 21.2598 mW; the cause of
that difference was not looked into.

The machine was replaced once more before the logs were read, and the build folder went with it.
Of run 54 the picture and the recorded rows above remain. The sign-off verdicts of both levels,
the list of failing checks, the final summaries and the logs of the project's own checks are not
known. The top's sign-off cannot have passed: its setup and hold rows miss their limits, and the
detailed route left 982 violations. Run 55 repeats run 54 from a clean build at the same thread counts.
