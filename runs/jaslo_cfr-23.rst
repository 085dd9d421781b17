jaslo_cfr run 23: SRAM clocks and equalizer groups on the global routes
=======================================================================

Run 23 is the committed flow of 9d63ec8 from run 21's placement (the placed database and its RTL are
those of run 21): the tree with every SRAM clock pin and the equalizer port registers of shared leaf
nets as groups of their own, the first global route saved on its own, the balance in a fresh
session without repair on the global routes, and the two hold sessions. It was judged at global
route, and its detailed routing was started to see how the route begins (below).

Clock tree
----------

At the tree's estimate the equalizer port registers now stand at 380 to 420 ps, all 833 of them,
and the equalizer inputs no longer fail setup. The tree's FF hold repair inserted 2,847 buffers and
the SS one 513, as in run 21 (2,838 and 572). Before that repair the worst hold misses at FF were a
partition drive's scan input (-253.4 ps) and the equalizer inputs (about -65 ps on a few hundred
bits), whose min input delay counts from the mean arrival.

.. list-table:: Tree summary at SS, placement estimate
   :header-rows: 1

   * - Run
     - Setup
     - Worst ``clk_core`` endpoint
     - Hold SS, FF
     - Cells
   * - 21
     - -67.3 ps
     - ``u_eq_port/sample_e0[488]``, -67.3 ps
     - -54.1, -40.1 ps
     - 41,319
   * - 23
     - -3.8 ps (2 endpoints)
     - ``u_eq_port/sample_e0[488]``, +12.7 ps
     - -54.1, -40.1 ps
     - 41,273

Global route
------------

The first route took 101 minutes and ended with 108 tracks of overflow (congestion reports of 552,
116, 84 and 4 gcells after 10 to 40 iterations). The balance set a goal of 494.2 ps and placed 25
trunk repeaters, added 300 delay buffers and removed 45. The FF hold session inserted 553 buffers
(hold at FF -43.7 to -11.3 ps on the global routes), and the SS session found nothing under its
margin.

.. list-table:: Stage summaries on the global routes
   :header-rows: 1

   * - Run
     - Setup at SS
     - TNS
     - Hold SS, FF
     - SRAM clock pins at SS
     - Worst ``wd_in``
   * - 20
     - -483.4 ps (528)
     - -46,215
     - -39.5, -43.6 ps
     - 449.0 to 540.9 ps
     - -447.7 ps
   * - 23
     - -488.0 ps (685), ``u_arbiter/bank_load[412]``
     - -93,200
     - +10.8, +4.3 ps
     - 518.6 to 581.2 ps
     - -442.5 ps

Hold now passes at both corners on the global routes, and the SRAMs clock with their registers
(``clk_div4`` registers 469.5 to 545.4 ps). The write lanes did not gain from it. The tree's FF hold
repair had put an ``HB4xp67`` delay cell on 125 of the 512 SRAM data pins (one in run 20), since
the SRAM now clocks later than the bank's select registers that reach ``wd_in`` through the near
row, and each costs a lane about 225 ps at SS:

::

     9.9   59.5   44.8 4308.3 ^ u_context/u_arbiter/_09047_/Y (OR2x2_ASAP7_75t_SL)
    11.8  278.0  224.6 4533.0 ^ u_context/u_context_store/g_bank[3].u_high/hold29143/Y (HB4xp67_ASAP7_75t_R)
          209.0    8.5 4541.5 ^ u_context/u_context_store/g_bank[3].u_high/u_macro/wd_in[30] (fakeram7_128x64)
                                -442.5   slack (VIOLATED)

The hold repair reads setup at FF with a margin of 350 ps, where a lane still has that much, so it
does not see what the cell costs at SS. The nets into ``wd_in`` are now kept out of both hold
repairs (``sram_data_nets`` in ``setup.tcl``), so that the short paths take their delay before
they join a lane. The TNS doubled against run 20 with more failing endpoints on the same lanes and
on the forwarding paths into ``bank_load``. ``clk_core`` fails at -155.3 ps on ``eq_error`` outputs
(run 20: -186.2 ps) and ``clk_div2`` at -148.7 ps on a gearbox clock gate clone's enable.

Clock pin slew at TT on these global routes, read as sign-off reads it: 257 of 6,504 register
clock pins over 60 ps, worst 177.6 ps, as run 20's routed figure.

Detailed route
--------------

Started on 7 threads with the hold buffers of both sessions in place, and stopped after iteration 0
at 46,485 violations (run 20: 40,024), in 25 minutes. Run record 24 has the iteration beside run 20's
and run 24's.

Not run
-------

Detailed routing after iteration 0, the ECO, GDS and sign-off.
