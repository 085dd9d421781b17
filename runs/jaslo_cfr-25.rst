jaslo_cfr run 25: repair on a lengthened wire estimate does not route
=====================================================================

Run 25 is the flow of 4029aec from synthesis with ``SIGNAL_WIRE_SCALE=1.7``, an option of that
commit that multiplied the resistance and capacitance per micron that the top's placement, tree and
repair stages estimate for signal wires. The aim was to have the write lanes buffered ahead of
routing, where the placer still finds room for the buffers, rather than by a repair on the global
routes (run 22).

The cause
---------

On run 24's global routes the write lanes fail setup by up to -371.6 ps at SS, while the tree's
summary on the placement estimate had read -0.5 ps. The worst lane read there:

::

     5   77.6  516.3  396.9 3592.6 ^ u_subcarrier_2/ctx_save_data[101] (cfr_subcarrier)
               741.8  198.7 3791.3 ^ u_context/u_arbiter/g_row[1].u_row/_0515_/A2 (AO221x1_ASAP7_75t_SL)
     1   63.7  753.1  264.1 4055.4 ^ u_context/u_arbiter/g_row[1].u_row/_0515_/Y (AO221x1_ASAP7_75t_SL)
               961.0  222.6 4278.0 ^ u_context/u_arbiter/g_row[2].u_row/_0515_/C (AO221x1_ASAP7_75t_SL)
     ...
                            -328.2   slack (VIOLATED)

Both long nets are unbuffered. The first has 440 um of M6 and M7 guides for pins that span about
110 um: the router takes the spine's long nets out over the partitions and back. Over the 21,952
nets of the context store and the arbiter, the global routes' wire capacitance against the placement
estimate's was:

.. list-table::
   :header-rows: 1

   * - Nets (wire capacitance on the global routes)
     - Nets
     - Median ratio to the estimate
   * - every net over 10 fF
     - 4,187
     - 1.28
   * - over 20 fF
     - 1,956
     - 1.67
   * - over 40 fF
     - 578
     - 2.43
   * - ``ctx_save_data`` nets over 20 fF
     - 363
     - 1.87

The scale of 1.7 is the median of the nets over 20 fF.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25
   * - placement repair: buffers inserted (nets)
     - 4,743 (1,767)
     - 10,491 (3,023)
   * - buffers in the placed top
     - 6,085
     - 11,823
   * - after the tree: cells, area, share of the rows
     - 42,722, 6,738.7 um2, 66.9%
     - 47,488, 8,046.1 um2, 79.4%
   * - setup at SS after the tree (its own estimate)
     - -0.5 ps
     - -1,045.6 ps (``eq_error[57]``), ``clk_div4`` -649.3 ps
   * - first global route, overflowing gcells after 10 and 20 iterations
     - 472, 63
     - 4,618, 4,320 (7,044 tracks)

The extra buffers went where the long nets are: 1,790 in the arbiter strip beside the north SRAM
group against 786, and every spine strip roughly doubled. The equalizer buses, which cross the
partitions on M6 and take no buffer over them, now read as far too slow on the scaled estimate, so
the tree's repair worked on them without effect. On the first global route the overflow sat over
the SRAM column (2,894 tracks, horizontal) and over the west column's spine edge (1,740), with 879
vertical tracks in the arbiter strip. After 21 iterations and 85 minutes it was not converging, and
the run was stopped.

Conclusion
----------

A uniform scale buffers every long net alike, the short spine nets too, and the added area takes
the routing that the lanes need. The option was taken out of the flow again. Repair on the measured
global routes, where only the nets that are actually long get buffers, is tried next (run 26).

Not run
-------

The balance and hold sessions on the global routes, detailed routing and sign-off.
