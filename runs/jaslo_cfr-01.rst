jaslo_cfr run 01: first floorplan and placement of the top
==========================================================

.. image:: jaslo_cfr-01.png
   :width: 320

This was the first pass of the top RTL through synthesis, floorplan and placement
(``make place-jaslo_cfr``), with the partitions as black boxes. The partition flow writes
no abstract yet, so the runs read one written by ``write_abstract_lef`` from the partition
flow's own floorplan database (114.48 by 97.74 um, pins placed by its scripts) and have no
timing view of the partition. Every path into or out of a partition is therefore untimed,
and all figures below are estimates. The run set the outline, the east strip, the
legalization limit and the fixed placement of the equalizer port registers.

Synthesis
---------

::

   34006   7801.6 jaslo_cfr
   16048 1.93E+03   cfr_context_arbiter$jaslo_cfr.u_context.u_arbiter
    5620  858.529 cfr_gearbox$jaslo_cfr.u_gearbox
    2022  310.437 cfr_eq_port$jaslo_cfr.u_eq_port
   Chip area for top module '\jaslo_cfr': 7801.600260

The 7,802 um2 hold 3,302 um2 of SRAMs, so the top's own logic is 33,988 cells and
4,499 um2, more than twice the 15,000 cells that the plan estimated. It has 6,609 flops,
which all but 20 synchronizer stages became scan flops.

Outline
-------

The first placements used the partition flow's first outline of 72.9 by 66.15 um. At the
plan's 182 by 273 um the top would have had 5,620 um2 of rows, and at 190 by 285 um it
placed at 57.4%, 2.4 points over the tolerance. At 192 by 288 um it placed at 51.3% and
passed every item of ``make check-floorplan``. The partition flow then sized its partition
from its own first synthesis (45,489 cells) to 114.48 by 97.74 um, which sets the stack at
395 um and the die near 267 by 400 um.

At 267 by 400.5 um legalization failed:

::

   [INFO DPL-0034] Detailed placement failed on the following 235 instances:
   [INFO DPL-0035]  u_gearbox/g_entry[2].stored[37]$_DFF_P_
   [ERROR DPL-0036] Detailed placement failed.

Global placement and the long-wire repair had left gearbox registers and repair buffers
over the east column, more than the 80 um limit from a row with room. With a limit of
130 um it legalized, at 59.9%, but the timing showed the equalizer port registers pulled
away from the west strip:

::

   u_eq_port/slot_start_e0$_SDFF_PN0_/D      888.65  1290.17  -401.52 (VIOLATED)
   eq_error[128] (output)                    300.88   490.26  -189.38 (VIOLATED)
   slot_start_e0 at 122.04 102.6

The register of ``eq_slot_start`` sat in the spine, 118 um from its pin. The flow now
places each of the 833 E0 and E10 registers in the west strip, in the free row nearest its
pin, and fixes it there. A fence region was tried first, and global placement diverged on
it (GPL-0305, with the region's fixed area counted as 4,388 um2 in a region of 1,045 um2).

With the port registers fixed, the top placed at 270 by 405 um with 6,160 um2 of cells, 45.6%
of its rows. The outline was then set between the two, at 268 by 402 um, where that area would
be 52%. The same netlist placed there came out at 7,515 um2 and 63.6%:

::

   270 x 405   [INFO RSZ-0038] Inserted 2437 buffers in 1605 nets.   original HPWL   864116.7 u
   268 x 402   [INFO RSZ-0038] Inserted 4172 buffers in 2114 nets.   original HPWL  1913246.8 u

Both runs had 53 to 54% after global placement. The difference is the wirelength that
timing-driven global placement left (2.2 times as much in the second run) and the repair
buffers that followed it, so one placement does not settle the outline. A likely cause is the
free ``scan_enable`` net, which the flow times (worst slack -625.7 ps through 6,600 scan-enable
pins in the first run) and which timing-driven placement then weights. That is not yet tried.

.. list-table::
   :header-rows: 1

   * - Die (um)
     - Partition (um)
     - Rows (um2)
     - Cells placed (um2)
     - Utilization
     - Result
   * - 182 x 273
     - 72.9 x 66.15
     - 5,620
     -
     -
     - floorplan only
   * - 190 x 285
     - 72.9 x 66.15
     - 10,051
     - 5,771
     - 57.4%
     - placed, utilization over
   * - 192 x 288
     - 72.9 x 66.15
     - 11,183
     - 5,738
     - 51.3%
     - placed, check passed
   * - 267 x 400.5
     - 114.48 x 97.74
     - 11,063
     - 6,627
     - 59.9%
     - placed at a 130 um limit, port registers astray
   * - 270 x 405
     - 114.48 x 97.74
     - 13,511
     - 6,160
     - 45.6%
     - port registers fixed, utilization under
   * - 268 x 402
     - 114.48 x 97.74
     - 11,818
     - 7,515
     - 63.6%
     - placed, utilization over

Flow faults
-----------

Each of these stopped a run on the way, and each fix is in ``flow/jaslo_cfr``:

- The partition's instances carried ``#(.TAPS(4))`` in the netlist, which OpenSTA's reader
  rejects (STA-0171, syntax error). The synthesis hook removes the parameter.
- The SRAM views are typical only, and the same library read for the fast corner is
  dropped (STA-1140). The fast corner reads renamed run-time copies.
- ``repair_timing`` at the floorplan aborted inside OpenSTA's required-time pass
  (signal 6). The floorplan removes the synthesis buffers instead
  (``REMOVE_ABC_BUFFERS``).
- ``dont_touch`` on the divider flops stopped buffering of ``scan_enable`` (RSZ-3006). Only
  the clock generator's buffers and muxes and the forwarding buffers are kept now.
- Endcaps at the end of rows that ran into a keep-out failed the placement check
  (DPL-0004, 1,226 cells). Rows are now cut around the keep-outs before the taps go in.

Timing
------

At SS with ideal clocks and placement parasitics, with ``scan_enable`` held low as in the
functional mode. The 268 by 402 um column is from the final database, the other from the better
placement at 270 by 405 um:

.. list-table::
   :header-rows: 1

   * - Group
     - 270 x 405 (ps)
     - 268 x 402 (ps)
     - Worst endpoint at 270 x 405
   * - ``clk_core``
     - +194.8
     - -326.8
     - ``eq_error[138]`` (output)
   * - equalizer inputs
     - +222.3
     - +153.9
     - ``u_eq_port/slot_start_e0``
   * - equalizer outputs
     - +194.8
     - +90.6
     - ``eq_error[138]``
   * - ``clk_div2``
     - -253.1
     - -770.3
     - ``u_gearbox/fec_data[97]``, from ``fec_ready``
   * - ``clk_div4``
     - -498.6
     - -3284.5
     - ``u_context/u_arbiter/u_bank_conflicts/count[0]``
   * - ``fec_clk``, ``mac_clk``, ``pclk``
     - +384.2 or more
     - +106.9 or more
     -

TNS was -627.3 ns and -2,399 ns. At 268 by 402 um the ``clk_core`` miss is a path from the
spine to an E10 register in the west strip. At 270 by 405 um both misses are logic: ``fec_ready`` fans out to the
enables of 256 output registers after 847 ps of input delay, and the arbiter's paths from
the slot timer run through 28 to 34 cells.

Checks
------

``make check-floorplan-jaslo_cfr`` on the final database fails on utilization only:

::

   PASS  routing_layers             MAX_ROUTING_LAYER = M7
   PASS  signal_pin_layers          every signal pin at or below M7
   PASS  supply_pin_layers          supply pins on M9
   FAIL  utilization                63.6% (7515 of 11818 um2), target 52% within 3 points
   PASS  partition_count            8 partitions and 10 SRAMs
   PASS  partition_orientation      west column R0, east column MY, all fixed
   PASS  partition_pin_sides        all 3528 partition signal pins on the spine edge
   PASS  channels                   6 channels, widest 1.38 um (limit 12), no cells in them
   PASS  sram_orientation           10 SRAMs R0 and fixed, pins west, facing rows of logic
   PASS  sram_keepouts              no logic cell within 1.0 um of a pin edge or 0.5 um of another edge
   PASS  port_sides                 all 1342 signal ports on their edges
   PASS  partition_chains           32 partition chains reach their ports
   NOTE  top_chains                 top chains 32,33,34,35 not stitched yet, and the flow does not claim it (6589 scan flops)
   check_floorplan jaslo_cfr: 1 FAILED

On this database the check first reported three partition chain ends as not reaching their
ports. Their nets pass through more than the eight buffers that the trace followed, because
repair buffered the 400 um runs to the south pins. The trace now follows up to 64.

Synthesis took about 1.5 minutes and floorplan to placement 18 to 20 minutes at four cores, 10 to
13 of them in legalization with the 130 um limit.

Not checked in this run: timing into and out of the partitions, hold, the clock tree,
routing, the power grid's drop, the top's own scan chains (not stitched) and
``signoff run --early``.
