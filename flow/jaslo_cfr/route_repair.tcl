source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_0_first_grt.odb 4_cts.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

# REPAIR ON THE FIRST ROUTE
# The router takes the spine's long nets out over the partitions and back, so
# the write lanes read about twice their estimated wire on the routes and
# were left unbuffered by the repair on the estimate (run record 25). Here
# they are repaired on the first route's parasitics, and the stage routes the
# whole design again afterwards (global_route.tcl on 4_5_repaired.odb). Run
# 22 had routed only the changed nets of such a repair, and its detailed
# routing began at 139,453 violations; the fresh route of run 26 began at
# 54,774.
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1

keep_clock_generator_nets
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] 1
}
repair_design -verbose
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -verbose -max_passes 4 -skip_last_gasp
report_worst_slack -max -digits 1
report_tns -digits 1

# BUFFERS OVER THE PARTITIONS
# The routes of many long nets run over the partitions, so the repair puts
# buffers there, where the top has no rows. Taken out again, the next route
# had no overflow (run 26). Moved to the nearest rows instead, on a database
# repaired twice, it left 219 tracks (run 27). The nets that they would have
# split stay unbuffered. Buffers within a few microns of a partition's edge
# on the spine are kept and go to the rows beside it: most of them buffer a
# partition pin, and without them the partitions' ctx_save_data pins drove
# 48 to 70 fF of spine wire at 320 to 460 ps of slew on run 26's routes, a
# quarter of a clk_core cycle lost on every write lane.
set spine_edge_keep 10.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set partitions {}
foreach inst [insts_of_master $::partition_master] {
    set box [$inst getBBox]
    set edge [expr {[$box xMax] <= $middle ? [$box xMax] : [$box xMin]}]
    lappend partitions [list $box $edge]
}
set removed 0
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set over 0
    set near_edge 0
    foreach partition $partitions {
        lassign $partition box edge
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set over 1
            if {abs($x - $edge) < $spine_edge_keep * $dbu} {
                set near_edge 1
            }
        }
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {!$over || [llength [$output getBTerms]] > 0} {
        continue
    }
    if {$near_edge} {
        incr kept
        continue
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
}
utl::info FLW 959 "Took out $removed repair buffers that stood over the partitions, kept $kept within $spine_edge_keep um of their spine edge."

# A few other repair buffers stand off the rows, beyond the legalizer's
# default reach (3 on run 26's routes).
detailed_placement -max_displacement {130 130}
utl::info FLW 958 "Placement violations [check_placement -verbose]."
global_connect

write_db $::env(RESULTS_DIR)/4_5_repaired.odb
