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
# The repairs route their changed nets again, and a fresh session's router
# stops on congestion (GRT-0232, run 51's repair), while the guides that it
# reads were written with overflow allowed.
grt::set_allow_congestion 1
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
# split stay unbuffered, and the worst write lanes are among them.
set partitions [lmap inst [insts_of_master $::partition_master] {$inst getBBox}]
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set over 0
    foreach box $partitions {
        if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
            set over 1
        }
    }
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {!$over || [llength [$output getBTerms]] > 0} {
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
utl::info FLW 959 "Took out $removed repair buffers that stood over the partitions."

# A few other repair buffers stand off the rows, beyond the legalizer's
# default reach (3 on run 26's routes).
detailed_placement -max_displacement {130 130}
utl::info FLW 958 "Placement violations [check_placement -verbose]."
global_connect

write_db $::env(RESULTS_DIR)/4_5_repaired.odb
