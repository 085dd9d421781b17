Runs
====

One row for each run that decided something. WNS and TNS are setup at SS, hold is the worst hold
slack at SS and FF where the run had a clock tree, and overflow is global placement's, or global
routing's for a routed run. The DRC count is that of sign-off's deck on a routed run's GDS. Figures
at placement rest on the SRAMs' typical-only views and on unrouted wires, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
   * - ``cfr_subcarrier-01``
     - placement, no repair
     - -236.8
     - -71,157
     - not run
     - not recorded
     - not routed
     - 6,320 um2, 64.8%
   * - ``cfr_subcarrier-02``
     - placement with repair
     - -7.3
     - -127
     - not run
     - 0.86, 20 tiles
     - not routed
     - 58.0%, 54,045 cells
   * - ``cfr_subcarrier-03``
     - clock tree (RTL of run 02)
     - -22.2
     - -444
     - 10.9 SS, 9.7 FF
     - as run 02
     - not routed
     - 6,468 um2, 59%, 56,253 cells
   * - ``cfr_subcarrier-04``
     - placement with repair (reworked interpolator)
     - -7.6
     - -114
     - not run
     - 2.09, 18 tiles
     - not routed
     - 57.6%, 48,119 cells
   * - ``cfr_subcarrier-05``
     - GDS (clock tree, routing, fillers), sign-off run
     - +0.04
     - 0
     - 18.8 SS, 7.3 FF
     - 0 (global route)
     - 0 (9,656 markers of stock rules)
     - 5,972 um2, 59.3%, 50,002 cells
   * - ``cfr_subcarrier-06``
     - GDS with scan output buffers and 5 ps setup margin, sign-off run
     - +8.5
     - 0
     - 19.8 SS, 6.8 FF
     - 0 (global route)
     - 0 (9,607 markers of stock rules)
     - 5,974 um2, 59.7%, 50,010 cells
   * - ``cfr_subcarrier-07``
     - GDS on the RTL of dd5e9ff (stop guard rule), sign-off run
     - -4.4
     - -18.9
     - 18.4 SS, 7.4 FF
     - 0 (global route)
     - 0
     - 6,004 um2, 59.6%, 50,400 cells
   * - ``cfr_subcarrier-08``
     - GDS with setup repaired to 20 ps, sign-off run (SIGNOFF PASS)
     - +16.8
     - 0
     - 18.3 SS, 8.5 FF
     - 0 (global route)
     - 0
     - 6,005 um2, 59.6%, 50,420 cells
   * - ``jaslo_cfr-01``
     - placement, partitions as abstracts without timing
     - -327 (``clk_core``), -770 (``clk_div2``), -3,285 (``clk_div4``)
     - see record
     - not run
     - see record
     - not routed
     - 63.6% of the top's rows, 33,988 cells synthesized
   * - ``jaslo_cfr-02``
     - placement with partition views, no repair after placement, RTL before the crossing fixes
     - -279.8 (``clk_core``), -1,528 (``clk_div2``), -2,345 (``clk_div4``)
     - -19.1 ns, -75.4 ns, -2,658 ns
     - not run
     - routability inflation +97.6%
     - not routed
     - 58.7% of the top's rows against 52%, 39,070 cells
   * - ``jaslo_cfr-02`` (second placement)
     - placement with partition views, RTL ``5783d91``
     - -192.3 (``clk_core``), -211.4 (``clk_div2``), -33.8 (``clk_div4``), -2,110 (``fec_clk``)
     - -7.9 ns, -1.2 ns, -0.1 ns, -205 ns
     - not run
     - as above
     - not routed
     - 59.0%, 40,266 cells
   * - ``jaslo_cfr-03``
     - placement with setup repair, RTL ``9644699``
     - -203.6 (``clk_core``), +65.4 (``clk_div2``), +116.6 (``clk_div4``), -832.0 (``fec_clk``)
     - -1.4 ns, 0, 0, -37.9 ns
     - not run
     - not recorded
     - not routed
     - 52.3% of the top's rows, SLVT 20.2%
   * - ``jaslo_cfr-04``
     - placement with chains and a second repair after legalization, RTL ``6e3f43b``
     - +1.2 (``clk_core``), -467.8 (``clk_div2``), +32.4 (``clk_div4``), +326.9 (``fec_clk``)
     - 0, -11.0 ns, 0, 0
     - +8.3 SS, placed
     - not recorded
     - not routed
     - 53.6% of the top's rows, 36,348 cells, SLVT 19.0%
   * - ``jaslo_cfr-05``
     - clock tree on run 04, routed partition views
     - -243.5 (``clk_core``), -662.5 (``clk_div2``), -230.6 (``clk_div4``), +158.9 (``fec_clk``)
     - -69.1 ns in all
     - -485.1 SS, -327.5 FF
     - not routed
     - not routed
     - 72.6% of the top's rows, 64,357 cells, SLVT 13.2%
   * - ``jaslo_cfr-06``
     - global route on run 05, stopped unconverged after 29 min
     - as run 05
     - as run 05
     - as run 05
     - 158,280 tracks in the 20,000 tiles listed, 73% of them in the spine
     - not routed
     - as run 05
   * - ``jaslo_cfr-07``
     - placement and clock tree on the RTL of dd5e9ff (cloned gates, balanced groups)
     - -207.8 after the tree (-142.8 placed, ``clk_div2``)
     - -2,524
     - -65.6 SS, -60.9 FF
     - not routed
     - not routed
     - 39,984 cells, 6,340.2 um2, 58.4% of the rows
   * - ``jaslo_cfr-08``
     - GDS, first pass (two detailed-routing iterations), sign-off in parts
     - -353.7 (``clk_core``)
     - -35,864
     - -117.1 SS, -133.0 FF
     - 45,333 (global route), 92,288 routing violations
     - 13,008 in 23 rules (203 windows); 379 LVS shorts
     - 39,984 cells, 58.4% of the rows
   * - ``jaslo_cfr-09``
     - GDS (SRAM column off the east column, stack ends kept out), sign-off run in full
     - -284.9 (placed -3.6)
     - -43,835
     - -170.9 SS, -176.0 FF
     - 16,727 (global route), 93,622 routing violations
     - 12,980 in 22 rules (203 windows); 611 LVS shorts
     - 42,121 cells, 65.9% of the rows
   * - ``jaslo_cfr-10``
     - placement and global route of the placed top (crossbar in row slices, first form)
     - +9.1 (placed, flow's estimate)
     - 0
     - not run
     - 13,321 (global route, placed)
     - not run
     - 38,344 cells placed
   * - ``jaslo_cfr-11``
     - global route (lanes toward their banks, mailbox and MAC slices, long wires on M4 to M7)
     - -186.6 (global route)
     - -17,066
     - -477.3 SS (scan link)
     - 7,738 placed, 9,912 after the tree
     - not run
     - 41,555 cells, 64.6% of the rows
   * - ``jaslo_cfr-12``
     - global route (row slices fixed beside their rows; taken out)
     - +2.3 (placed)
     - 0
     - not recorded
     - 28,462 placed, 37,227 after the tree
     - not run
     - 41,899 cells
   * - ``jaslo_cfr-13``
     - global route (new power grid)
     - -130.6 (global route)
     - -14,483
     - -437.3 SS (scan link)
     - 6,062 after the tree
     - not run
     - 41,220 cells with the tree, 64.2% of the rows
   * - ``jaslo_cfr-14``
     - detailed routing (partition clock drive in two branches)
     - -155.3 (global route)
     - -26,415
     - -15.2 SS
     - 6,198 after the tree; 8,156 routing violations after eight iterations, stopped
     - not run
     - 41,220 cells, 64.3% of the rows
   * - ``jaslo_cfr-15``
     - global route (the RTL with both fixes after the freeze)
     - -187.5 (global route)
     - -16,768
     - -28.4 SS
     - 7,678 after the tree
     - not run
     - 41,150 cells, 64.4% of the rows
   * - ``jaslo_cfr-16``
     - detailed routing, 683 violations after 16 iterations, unfinished (partitions' M6 counted in full)
     - -235.3 (global route)
     - -23,039
     - -100.6 SS, -104.6 FF
     - 0 after the tree
     - not run
     - 41,252 cells, 64.4% of the rows
   * - ``jaslo_cfr-17``
     - global route (run 16 with tree trunks buffered every 60 um)
     - -253.7 (global route)
     - -34,038
     - -77.6 SS
     - 0 after the tree
     - not run
     - 40,842 cells, 64.0% of the rows
   * - ``jaslo_cfr-18``
     - detailed routing, 900 violations after 19 iterations, unfinished (run 16's tree balanced again on its global routes)
     - -201.1 (global route)
     - -12,980
     - -18.8 SS, -24.5 FF
     - 0 after the tree and the balance
     - not run
     - 41,471 cells, 64.6% of the rows
   * - ``jaslo_cfr-19``
     - global route (the committed flow of 473a85b from synthesis, with the second clock balance)
     - -190.2 (global route)
     - -9,679
     - -28.8 SS, -32.6 FF
     - 0 after the tree and the balance
     - not run
     - 41,122 cells, 64.6% of the rows
   * - ``jaslo_cfr-20``
     - GDS (run 19's tree, M3 and M5 stripes in the strips beside the SRAM column for global routing, no repair on the global routes, the ECO stage with setup swaps)
     - -591.1 (sign-off)
     - -63,380
     - -35.0 SS, -41.1 FF
     - 99 after the first global route, 9 detailed-routing violations after 20 iterations
     - 2 (M6.S.1) on 203 of 1,014 windows
     - 41,064 cells, 64.6% of the rows
   * - ``jaslo_cfr-21``
     - first global route, stopped in the repair that followed it (flow of 517f870, SRAM clock pins balanced with their registers, ``GRT_REPAIR_DESIGN=1``)
     - -67.3 (tree, placement estimate)
     - -3,725.5 (tree)
     - -54.1 SS, -40.1 FF (tree)
     - 118 after the first global route
     - not routed
     - 41,319 cells, 64.8% of the rows (tree)
   * - ``jaslo_cfr-22``
     - detailed routing, stopped after 2 iterations at 120,357 violations (run 20's repaired global routes with the hold sessions)
     - -299.4 (global route)
     - -27,205.6
     - +6.5 SS, -1.9 FF (global route)
     - 0 added by the repair, the balance and the hold sessions; 139,453 and 120,357 detailed-routing violations after iterations 0 and 1
     - not routed
     - 43,839 cells, 68.4% of the rows
   * - ``jaslo_cfr-23``
     - detailed routing iteration 0, 46,485 violations, stopped (flow of 9d63ec8 from run 21's placement: SRAM clock pins and shared-leaf equalizer registers as groups of their own, hold on the global routes, no repair)
     - -488.0 (global route)
     - -93,200.2
     - +10.8 SS, +4.3 FF (global route)
     - 108 after the first global route
     - not routed
     - 42,106 cells, 65.6% of the rows
   * - ``jaslo_cfr-24``
     - detailed routing iteration 0, 51,183 violations, stopped (run 23 with clock leaves sized for slew, 84a5aeb)
     - -371.6 (global route)
     - -66,235.8
     - +10.2 SS, -14.4 FF (global route)
     - 0 after the first global route
     - not routed
     - 43,645 cells, 67.9% of the rows
   * - ``jaslo_cfr-25``
     - first global route, stopped after 21 iterations (flow of 4029aec from synthesis, signal wire estimate scaled by 1.7)
     - -1,045.6 (tree, scaled estimate)
     - -117,223.1 (tree)
     - -29.8 SS, -34.5 FF (tree)
     - 4,320 gcells (7,044 tracks) after 20 iterations of the first global route
     - not routed
     - 47,488 cells, 79.4% of the rows (tree)
   * - ``jaslo_cfr-26``
     - detailed routing iteration 3, 5,378 violations, stopped (run 24's first global route repaired on its parasitics, routed afresh)
     - -264.1 (global route)
     - -16,507.5
     - +9.3 SS, -14.7 FF (global route)
     - 0 after the second global route; 54,774 and 5,378 detailed-routing violations after iterations 0 and 3
     - not routed
     - 44,325 cells, 69.0% of the rows
   * - ``jaslo_cfr-27``
     - second global route with overflow, the clock balance stopped (run 26's global routes repaired again, buffers over the partitions moved to the nearest rows)
     - -86.0 (repair session, not routed)
     - -2,402.2 (repair session)
     - not run
     - 219 tracks after the fresh global route (181 on M6)
     - not routed
     - not recorded
   * - ``jaslo_cfr-28``
     - GDS, 13 routing violations after 40 iterations (run 26's second global route with the stages of 7b69c8f: balance, sizing, hold)
     - -208.9 (routed; -127.2 on the global routes)
     - -21,050.8
     - -2.2 SS, -16.7 FF
     - 0 on the global routes; 56,850 and 13 detailed-routing violations after iterations 0 and 40
     - 4 markers (2 M6.AUX.3, 2 M6.S.1)
     - 44,331 cells, 69.0% of the rows
   * - ``jaslo_cfr-30``
     - global-route summary with overflow, not routed (RTL of 39f992b, partition outputs buffered at placement)
     - -369.5 (global route)
     - -19,984.0
     - -399.4 SS, -247.9 FF (global route, one scan hop from a divider flop)
     - 231 tracks after the first global route, 232 after the second (206 on M6)
     - not routed
     - 44,657 cells, 69.1% of the rows
   * - ``jaslo_cfr-31``
     - second global route with overflow, not routed further (run 24's first route, repair buffers at the partitions' spine edges kept)
     - not judged (constraints of 15f6054)
     - not judged
     - +7.9 SS, -19.7 FF (global route)
     - 111 tracks after the second global route
     - not routed
     - 44,210 cells, 68.8% of the rows
   * - ``jaslo_cfr-32``
     - second global route, stopped unfinished at its 37th extra iteration (RTL of 39f992b, spine logic pulled into the spine after global placement, scan-out port buffers; first attempt stopped in the tree stage, RSZ-3006)
     - -475.4 (first route), -82.5 after its repair
     - -105,231.8 (first route)
     - -31.0 SS, -56.9 FF (tree, placement estimate)
     - 169 tracks after the first global route (161 on M6)
     - not routed
     - 43,442 cells, 67.2% of the rows (tree)
   * - ``jaslo_cfr-33``
     - first global route, stopped in its repair (run 32 without the partition output buffers)
     - -2,051.3 (first route)
     - -385,204.1 (first route)
     - not recorded
     - 328 tracks after the first global route (311 on M6)
     - not routed
     - 42,955 cells, 66.7% of the rows (tree)
   * - ``jaslo_cfr-34``
     - detailed routing stopped in its seventh iteration at 16,697 violations (SRAM straps 3.24 um from the pin edge, clone points, clock generator off the scan chains; three attempts stopped in the tree stage, FLW-0906 and RSZ-3009 twice)
     - -262.5 (second route; -710.4 on the first)
     - -23,541.6 (second route)
     - +3.5 SS, -10.7 FF (second route)
     - 138 tracks after the first global route, 189 after the second (180 on M6); 93,808 and 17,635 detailed-routing violations after iterations 0 and 5
     - not routed
     - 45,364 cells, 70.0% of the rows (second route)
   * - ``jaslo_cfr-35``
     - second global route with its stages (run 34's tree, first route without extra iterations)
     - -120.2 (second route)
     - -6,448.9 (second route)
     - +8.8 SS, -3.7 FF (second route)
     - 162,805 tracks after the first global route (no extra iterations), 238 after the second
     - not routed
     - 45,359 cells, 69.7% of the rows (second route)
   * - ``jaslo_cfr-36``
     - second global route with its stages (run 34's tree, first route with 10 extra iterations)
     - -282.8 (second route)
     - -31,559.5 (second route)
     - +9.3 SS, -3.4 FF (second route)
     - 1,081 tracks after the first global route, 157 after the second
     - not routed
     - 45,520 cells, 70.0% of the rows (second route)
   * - ``jaslo_cfr-37``
     - second global route stopped at its 19th iteration (gearbox FIFO control at mid-height, 45c3a0c)
     - -1.9 after the repair on the first route (-180.1 before it)
     - -1.9 (repair)
     - -3.6 SS, -13.7 FF (tree, placement estimate)
     - 171,388 tracks after the first global route (no extra iterations), 993 gcells after 10 iterations of the second
     - not routed
     - 44,264 cells, 68.4% of the rows (tree)
   * - ``jaslo_cfr-38``
     - second global route of run 35's repaired database with the CUGR router, stopped
     - not judged
     - not judged
     - not judged
     - 24,757 nets with overflow, total wire overflow 53,055
     - not routed
     - as run 35
   * - ``jaslo_cfr-39``
     - second global route of run 35's repaired database with 100 iterations, stopped at the 29th
     - not judged
     - not judged
     - not judged
     - 985 and 577 gcells after 10 and 20 iterations (as run 35)
     - not routed
     - as run 35
   * - ``jaslo_cfr-40``
     - second global route of run 35's repaired database without the M5 stripes, stopped at the 33rd iteration
     - not judged
     - not judged
     - not judged
     - 563, 76 and 81 gcells after 10, 20 and 30 iterations
     - not routed
     - as run 35
   * - ``jaslo_cfr-41``
     - second global route of run 37's repaired database without the M5 stripes, stopped at the 32nd of 100 iterations
     - not judged
     - not judged
     - not judged
     - 574, 134 and 69 gcells after 10, 20 and 30 iterations
     - not routed
     - as run 37
   * - ``jaslo_cfr-42``
     - second global route of run 37's repaired database without the M5 stripes, 20 iterations, with its stages; detailed route stopped before its first iteration
     - -258.0 (second route)
     - -28,808.9 (second route)
     - +9.2 SS (second route)
     - 396 tracks after the second global route (325 on M6)
     - not routed
     - 45,404 cells, 69.8% of the rows (second route)
   * - ``jaslo_cfr-43``
     - second global route of run 37's repaired database as committed, 30 iterations, with its stages
     - -1,670.5 (second route)
     - -62,972.8 (second route)
     - +10.2 SS, -8.0 FF (second route)
     - 376 tracks after the second global route (317 on M6)
     - not routed
     - 45,216 cells, 69.8% of the rows (second route)
   * - ``jaslo_cfr-44``
     - second global route of run 37's repaired database as committed, 40 iterations, stopped at the 19th
     - not judged
     - not judged
     - not judged
     - 993 gcells after 10 iterations (as run 43)
     - not routed
     - as run 37
   * - ``jaslo_cfr-45``
     - second global route, 30 iterations (RTL of 9dd663b on the partition's placed views)
     - -821.9 (second route)
     - -227,940 (second route)
     - not run
     - 321 tracks after the second global route
     - not routed
     - 699 gate clones
   * - ``jaslo_cfr-46``
     - as run 45 with a buffer tree on the gate clones' enables (taken out)
     - -1,105.7 (second route, a tree net of the enables)
     - -376,841 (second route)
     - not run
     - 368 tracks after the second global route
     - not routed
     - 699 gate clones, 178 enable buffers
   * - ``jaslo_cfr-47``
     - second global route, 40 iterations (RTL of a503678 with the enable tree, routed partition views), then sized and hold-repaired on it; detailed route stopped in its third iteration
     - -780.7 (second route, enables; write lanes -523.2), -665.0 after the sizing
     - -138,107 (second route), -57,882 after the sizing
     - -12.2 SS, -29.7 FF (global routes)
     - 235 tracks after the second global route (217 on M6); 111,014 and 73,090 routing violations after iterations 0 and 1
     - not routed
     - 44.1% of the free area placed, 719 gate clones, 172 enable buffers; 45,396 cells, 69.9% of the rows
   * - ``jaslo_cfr-48``
     - second global route, stopped after 21 iterations (run 47's netlist and floorplan, one site of padding in global and detailed placement, density 0.66, no enable tree)
     - +5.2 placed, -92.1 after the first route's repair
     - not recorded
     - not recorded
     - 1,002 and 499 gcells after 10 and 20 iterations (run 47: 772, 410)
     - not routed
     - densest 10 um square 64.8% placed, 79.7% after the tree (run 47: 71.2%, 84.5%)
   * - ``jaslo_cfr-49``
     - second global route, stopped after 10 iterations (run 47's global placement, one site of padding in every legalization)
     - -261.3 after the first route's repair
     - -1,898 after the first route's repair
     - not recorded
     - 2,502 gcells after 10 iterations (run 47: 772)
     - not routed
     - densest 10 um square 75.1% placed; 11 squares over 75% after the tree (run 47: 2)
   * - ``jaslo_cfr-50``
     - second global route, 10 and then 40 iterations (run 24's placement and tree, rebuilt from 84a5aeb, through the route stages of e23afd1)
     - not recorded
     - not recorded
     - not recorded
     - 652, 215, 26 and 8 gcells after 10 to 40 iterations, 94 tracks at the end (run 47: 772, 410, 76, 21; 235 tracks)
     - not routed
     - 471 repair buffers kept on the first route
   * - ``jaslo_cfr-51``
     - detailed route to its fourteenth of 20 iterations (RTL of 8ff54fb, routed partition views, second route with 10 iterations, 13 threads)
     - -115.2 (global routes)
     - -6,167 (global routes)
     - -17.9 SS (global routes)
     - 734 tracks after the second global route; 67,370, 33,473, 4,478 and 1,078 routing violations after iterations 0, 1, 7 and 13
     - not run
     - 45,580 cells, 69.6% of the rows (global routes)
   * - ``jaslo_cfr-52``
     - GDS after 15 detailed-route iterations and the routed ECO (clean build of 267d8ac, RTL of 8ff54fb, routed partition views, 13 threads); sign-off run, its log lost with the build folder
     - -115.2 (global routes), -208.2 after the routed ECO, -208.4 at sign-off
     - -6,167 (global routes)
     - -15.6 SS after the routed ECO, -70.9 at sign-off
     - 734 tracks after the second global route; 728 routing violations after iteration 15
     - not known (sign-off log lost)
     - 45,580 cells, 69.6% of the rows (global routes); 7,015.4 um2 of the top's own cells at sign-off
   * - ``jaslo_cfr-53``
     - second global route, 10 iterations (run 52 with 1,147 crossbar row gates moved to the SRAM column's pin edge after global placement; not kept)
     - -370.4 (global routes, ``clk_div2`` gate clone enables)
     - not recorded
     - -8.8 SS (global routes)
     - 2,496 tracks after the second global route (M4 380, M6 1,732), 1,492 gcells (run 52: 734, 459)
     - not routed
     - 44,815 cells after the tree stage
   * - ``jaslo_cfr-54``
     - GDS after 15 detailed-route iterations and the routed ECO (RTL of cfe3613, flow of 6a5c6f9, routed partition views, 12/13/14 threads); sign-off run with ``--record``, its verdict and logs lost with the build folder
     - -118.5 (global routes), -174.6 at sign-off
     - -13,141 (global routes)
     - -34.7 SS (global routes), -49.8 at sign-off
     - 717 tracks after the second global route; 982 routing violations after iteration 15
     - not known (sign-off log lost)
     - 44,946 cells, 69.0% of the rows (global routes); 6,951.2 um2 of the top's own cells at sign-off
   * - ``jaslo_cfr-55``
     - run 54 again from a clean build at the same thread counts, to GDS after 15 detailed-route iterations and the routed ECO; sign-off ``SIGNOFF FAIL`` (routing, DRC, LVS, slack, clocks, electrical open; five checks failed only on stale pending rows; crossings on a stale name, corrected)
     - -118.5 (global routes), -174.6 at sign-off (443 endpoints)
     - -13,141 (global routes), -33,576 (final)
     - -34.7 SS (global routes); -34.3 SS, -32.6 FF, -49.8 shift FF at sign-off
     - 717 tracks after the second global route; 982 routing violations after iteration 15, 963 read by sign-off
     - 124 markers of 8 rules
     - 44,946 cells, 69.0% of the rows; 6,951.2 um2 of the top's own cells
