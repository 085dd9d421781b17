jaslo_cfr run 27: a second repair, with the buffers over the partitions kept
============================================================================

Run 27 takes run 26's global routes after the balance and the hold sessions (``5_1_grt.odb``) and
repairs them once more on their parasitics, as run 26 did on run 24's first route. This time the
repair's buffers that stood over the partitions were kept and moved to the nearest rows by the
legalizer (``-max_displacement 130``), and the database was routed again from the start. The repair
session ran from a scratch script, outside the committed flow.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - repair: buffers inserted (nets)
     - 1,951 (980), 1,287 of them over the partitions taken out
     - 1,259 (684), all kept
   * - setup at SS in the repair session, after ``repair_timing``
     - -248.3 ps
     - -86.0 ps (TNS -2,402.2 ps)
   * - largest move by the legalizer
     - not recorded
     - 87.5 um
   * - fresh route: overflowing gcells after 10, 20 and 30 iterations
     - 440, 83, 2
     - 473, 172, 143
   * - fresh route: final overflow, time, wirelength
     - none, 92 min, 1,522,337 um
     - 219 tracks (181 on M6), 112 min, 1,616,273 um

The moved buffers sit at the spine's edges beside the partitions, where their nets leave the spine,
and the route then had 6% more wire and did not clear M6 there.

The clock balance then stopped at its first step with ``invalid command name "NULL"`` in
``route_balance.tcl``. It had not met a database balanced once before on global routes, which the
flow never gives it; the cause was not looked into further.

Conclusion
----------

The committed repair on the first route takes the buffers over the partitions out, as run 26 did
(3248a96). The second round read -86.0 ps after its repair, on global-route parasitics for the
nets that it left alone and the placement estimate for the ones that it changed. That figure was not
confirmed on a route.

Not run
-------

The hold sessions, the global-route summary, detailed routing and sign-off.
