jaslo_cfr runs 45 to 47: a buffer tree for the gate clones' enables, and the mended RTL
=======================================================================================

.. image:: jaslo_cfr-46.png
   :width: 320

Run 46 after its second global route (``congestion.rpt`` on ``5_1_0_grt.odb``): partitions grey,
SRAMs blue, the 163 overflowing gcells red, at the clock zone's spine edges and the inner ends of
both SRAM groups.

The build cache was lost between sessions, so the partition was rebuilt first (run
``cfr_subcarrier-08`` again, with identical figures). Run 43 had shown one enable net of the gearbox's
gate clones, which the repair on the first route had left on one BUFx24 across 22 clones, at
-1,670.5 ps on its second route. d35aa5e gave every enable that reaches more than 8 gates after the
cloning a buffer tree in the tree stage, before any route: the loads in order of height, cut into
groups of at most 8 within 40 um, a BUFx4f at each group's centre, and the same again on the
buffers' inputs with twice the span until the net has at most 8 loads.

- Run 45: the RTL of 9dd663b with the flow of 45c3a0c, laid out on the partition's placed views
  (the routed ones were not yet rebuilt), four threads, to the second route cut at 30 iterations.
- Run 46: run 45's placement with d35aa5e's tree stage, the same stages and settings.
- Run 47: the RTL of a503678, which mends five faults at STOP, ARM, the commit window and STATUS,
  with d35aa5e, on the routed partition views, eight threads, to the second route with the committed
  40 iterations.

Runs 45 and 46
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 45 (no enable tree)
     - Run 46 (enable tree)
   * - clones, enable buffers
     - 699, none
     - 699, 178 on 19 nets
   * - setup at SS in the tree stage, before and after its first repair
     - -2,471.8 ps, -1.7 ps
     - -643.1 ps, -0.9 ps
   * - first route: overflow, wirelength
     - 164,637 tracks, 1,207,050 um
     - 169,039 tracks, 1,214,289 um
   * - setup at SS on the first route, after repair_design, after repair_timing
     - -280.0 ps, -228.3 ps, -67.9 ps
     - -296.1 ps, -234.5 ps, -114.9 ps
   * - second route, 30 iterations: gcells over after 10, 20, 30, at the end
     - 797, 457, 128, 152
     - 805, 476, 168, 163
   * - second route: overflow, wirelength
     - 321 tracks, 1,635,359 um
     - 368 tracks, 1,675,750 um
   * - setup at SS on the second route (all paths)
     - -821.9 ps, TNS -227,940 ps
     - -1,105.7 ps, TNS -376,841 ps
   * - gate enables on the second route: worst setup, failing of 723
     - -59.5 ps, 51
     - -1,105.7 ps, 239

The second routes were timed in a session of their own on ``5_1_0_grt.odb`` with the global routes'
parasitics at SS. Run 45's worst paths are the write lanes into the SRAMs and the load registers
(-821.9 ps at ``g_bank[3].u_high`` ``wd_in[25]``, -768.7 ps at ``bank_load[473]``), as in run 28.
Its worst enable path is the repair's again: a BUFx24 drives 24 clones of entry 0 (-59.5 ps at
``clock_gate_clone_312``). In run 46 the enable class is the worst of all:

::

   2025.0 v clone_enable_buffer_13326255/Y (BUFx6f_ASAP7_75t_SL)    8 loads, 138.5 fF
   3367.5 v clone_enable_buffer_12326245/Y (BUFx4f_ASAP7_75t_L)     1342.5 ps
   3368.3 v clock_gate_clone_559/ENA (ICGx3_ASAP7_75t_SL)
          -1105.7   slack (VIOLATED)

The tree's upper nets join groups of buffers 80 to 320 um apart, so each of them runs along the
crowded spine, and on the second route one of 138.5 fF took 1,342.5 ps of wire. Cut into short
groups, the enables did not get shorter: the long distance only moved from the repair's single net
into the tree's upper levels. The tree was taken out again (c9c4861). A fix of this class has to
keep the long part of each enable off the spine's congested layers, or start it from a register
nearer each group, and neither was tried.

Both second routes end with overflow, so neither was routed in detail. The picture shows where the
remaining overflow stands with the placed views: at the clock zone's two spine edges and at the
inner ends of the SRAM groups, where the lanes to the north group leave the spine.

Run 47
------

.. image:: jaslo_cfr-47.png
   :width: 320

Run 47 after its second global route: the 20 gcells that still overflow stand at the north SRAM
group's pin edge and the west column's spine edge beside it, as in runs 35 to 44.

Run 47 lays out the RTL of a503678 (the mends at STOP, ARM, the commit window and STATUS) with
d35aa5e's enable tree, on the routed partition views, from synthesis to the second route with 40
iterations, eight threads. The tree stage cloned 719 gates and put 172 buffers on 19 enables.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 37 (RTL of 39f992b)
     - Run 47
   * - placed utilization of the free area, of the rows
     - 44.0%, 58.8% (CI on 6cbaa15)
     - 44.1%, 59.0%
   * - setup at SS in the tree stage, after its last repair; hold at SS there
     - +0.2 ps; -3.6 ps
     - +1.4 ps; -7.4 ps
   * - first route: overflow, wirelength
     - 171,388 tracks, 1,214,192 um
     - 154,009 tracks, 1,185,699 um
   * - setup at SS on the first route, after repair_design, after repair_timing
     - -180.1 ps, -231.6 ps, -1.9 ps
     - -155.1 ps, -155.1 ps, -4.6 ps
   * - second route: gcells over after 10, 20, 30, 40 iterations
     - 993, 602, 221 (run 43), not reached
     - 772, 410, 76, 21
   * - second route: overflow (M6), wirelength
     - 376 tracks (317) after 30 (run 43)
     - 235 tracks (217), 1,594,871 um
   * - setup at SS on the second route
     - -1,670.5 ps (run 43, one enable net)
     - -780.7 ps on 343 of 743 enables, -523.2 ps on the write lanes

The worst paths on run 47's second route are again the enables, through the tree's upper nets
(``clone_enable_buffer_156``, 105.5 fF, takes 736.0 ps of wire to the next buffer), from the
divider phase register to the gates of ``clk_core``. The write lanes follow (``bank_load[340]``
-523.2 ps, ``wd_in[20]`` of ``g_bank[2].u_high`` -482.4 ps). The new STATUS path from the slot
timer's guard events into ``response_data`` meets setup with 126.6 ps. The second route took
2 h 47 min beside other runs. Its overflow is the lowest since run 30, but not zero, so the run
was not routed in detail, and the tree was taken out of the flow after run 46.

Not run: the route balance, sizing and hold stages after the second routes (hold at SS reads
-349.0 ps on run 47's second route before them), detailed routing and sign-off.
