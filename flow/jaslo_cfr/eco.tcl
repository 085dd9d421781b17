source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 992 "The ECO works at one corner a session, got CORNERS = $::env(CORNERS)."
}
set corner $::env(CORNERS)
set step $::env(ECO_STEP)
set eco_start [clock seconds]
set spef $::env(OBJECTS_DIR)/5_3_eco.spef
set paths_file $::env(OBJECTS_DIR)/5_3_eco_paths.txt
set hold_margin $::env(HOLD_SLACK_MARGIN)

proc report_eco_timing {label corner} {
    foreach side {min max} {
        utl::info FLW 993 [format "%s at %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints." $label $corner \
            [expr {$side eq "min" ? "hold" : "setup"}] [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
            [sta::time_sta_ui [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]]
    }
    utl::info FLW 991 [format "%s at %s: %d pins over their slew limit, %d over their capacitance limit." $label $corner \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# PARASITICS
# Extracted once, in the first session, written to SPEF and read back over
# the placement estimate in every session. Timed on the session's own
# extraction, hold at FF read -38.2 ps on run 09's routed database, and read
# back this way it gave sign-off's -176.0 ps. The swaps leave every wire in
# place, so the one SPEF serves all three sessions. A database without
# detailed routes (a 5_1_grt.odb) is timed on its global routes instead.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    estimate_parasitics -global_routing
} else {
    if {$step eq "paths"} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    }
    estimate_parasitics -placement
    read_spef $spef
}

# CONSTRAINTS
# The functional mode as sign-off reads it, scan_enable held low and the port
# budgets counted from the built tree's mean arrival at this corner.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/jaslo_cfr.func.sdc
set_propagated_clock [all_clocks]

# HOLD PATHS
# Each endpoint under the flow's hold margin, its slack and the cells on its
# worst hold path, nearest the endpoint first, back to the launching register.
# Cells go by their odb names, which findInst and get_cells both take.
proc hold_paths {margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $margin] {
        set cells {}
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
                continue
            }
            set inst [[sta::sta_to_db_pin $pin] getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                break
            }
            lappend cells [$inst getName]
            if {[$master isSequential]} {
                break
            }
        }
        lappend found [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] $cells]
    }
    return $found
}

if {$step eq "paths"} {
    report_eco_timing Before $corner
    set paths [hold_paths $hold_margin]
    set handle [open $paths_file w]
    foreach path $paths {
        puts $handle $path
    }
    close $handle
    utl::info FLW 994 "[llength $paths] endpoints under the $hold_margin ps hold margin at $corner."
    exit
}

# VT SWAPS
# The detailed router rips up and reroutes the whole design when it is
# started on a routed database, fresh session or not, so delay stages cannot
# be routed in after the fact. An LVT or SLVT cell on a hold path is swapped
# to its RVT twin instead, whose layout differs only in the Vt layers, and
# every wire stays. RVT inputs load their drivers less, so only paths
# through a swapped cell get slower. Paths through the drivers get a
# fraction of a picosecond faster, which can cost hold as much.

# Setup keeps the 20 ps that the SS hold repair after the tree keeps.
set setup_margin 20.0
# The libraries' max_transition, which RVT drivers can overstep.
set slew_limit 320.0

# RVT delay over the present cell's at SS, less one: about 1.3 from LVT and
# 1.5 to 1.6 from SLVT in the BUFx2 and DFFHQNx1 tables, rounded up. RVT
# adds about three times as much at SS as at FF.
set slower [dict create L 0.35 SL 0.65]
set slow_to_fast 3.0

proc late_arrival_ps {pin} {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    return [expr {$path eq "NULL" ? 0.0 : [sta::time_sta_ui [$path arrival]]}]
}

proc worst_setup_ps {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc cell_pins {inst_name direction} {
    return [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == $direction"]
}

# Greatest slew on the nets that a cell drives.
proc worst_slew_ps {inst_name} {
    set worst 0.0
    foreach output [cell_pins $inst_name output] {
        foreach pin [get_pins -quiet -of_objects [get_nets -quiet -of_objects $output]] {
            set slew [get_property $pin slew_max]
            if {[string is double -strict $slew]} {
                set worst [expr {max($worst, $slew)}]
            }
        }
    }
    return $worst
}

# The RVT twin of a cell that may be swapped, else "". Cells of the clock
# generator and drivers of clock nets are left alone, because a slower
# divider flop delays its whole tree: on run 09's routed database that swap
# took setup at SS from -177.1 to -223.0 ps.
proc rvt_twin {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        return ""
    }
    if {[string match u_clock_gen/* [$inst getName]]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

# The SS delay that a swap adds, from the cell's present delay: output
# arrival less the latest input's, the clock pin's for a register.
proc swap_delay_ps {inst_name slower} {
    set inst [[ord::get_db_block] findInst $inst_name]
    regexp {_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName] -> flavour
    set output [late_arrival_ps [lindex [cell_pins $inst_name output] 0]]
    set input 0.0
    foreach pin [cell_pins $inst_name input] {
        if {[[$inst getMaster] isSequential] && [get_property $pin lib_pin_name] ne "CLK"} {
            continue
        }
        set input [expr {max($input, [late_arrival_ps $pin])}]
    }
    return [expr {max(0.0, $output - $input) * [dict get $slower $flavour]}]
}

# Setup room of a cell: the worst setup slack through its outputs and, for
# a register, at its own data pins, whose setup time grows in RVT.
proc setup_room_ps {inst_name} {
    set pins [cell_pins $inst_name output]
    if {[[[[ord::get_db_block] findInst $inst_name] getMaster] isSequential]} {
        lappend pins {*}[cell_pins $inst_name input]
    }
    return [worst_setup_ps $pins]
}

proc hold_met {endpoint margin} {
    set pin [get_pins -quiet $endpoint]
    if {$pin eq ""} {
        set pin [sta::get_port_pin [get_ports $endpoint]]
    }
    return [expr {[get_property $pin slack_min] >= $margin}]
}

# The parasitics are read again before the swaps are judged. Timed in the
# same session right after them, setup at SS read -1,382.6 ps on run 18's
# global routes against -201.1 ps in a fresh session.
proc reannotate {routed spef} {
    if {$routed} {
        estimate_parasitics -placement
        read_spef $spef
    } else {
        estimate_parasitics -global_routing
    }
}

if {$step eq "swap"} {
    report_eco_timing Before $corner

    # FF misses from the first session, SS misses from this one, worst first.
    set entries {}
    set handle [open $paths_file]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 3} {
            lappend entries [list fast {*}$line]
        }
    }
    close $handle
    foreach path [hold_paths $hold_margin] {
        lappend entries [list slow {*}$path]
    }
    set entries [lsort -real -index 2 $entries]

    # CHOICE
    # Cells are chosen on the timing before any swap, nearest the endpoint
    # first, until the estimated gain covers the margin. Each cell must keep
    # setup_margin beyond its own added delay and that of the cells already
    # chosen on the same hold path.
    set chosen [dict create]
    foreach entry $entries {
        lassign $entry at endpoint slack cells
        set need [expr {$hold_margin - $slack}]
        set gained 0.0
        set consumed 0.0
        foreach cell $cells {
            if {$gained >= $need} {
                break
            }
            if {![dict exists $chosen $cell]} {
                if {[rvt_twin [$block findInst $cell]] eq ""} {
                    continue
                }
                set delay [swap_delay_ps $cell $slower]
                if {[setup_room_ps $cell] - $consumed - $delay < $setup_margin} {
                    continue
                }
                dict set chosen $cell $delay
            }
            set delay [dict get $chosen $cell]
            set consumed [expr {$consumed + $delay}]
            set gained [expr {$gained + ($at eq "fast" ? $delay / $slow_to_fast : $delay)}]
        }
    }

    # SWAPS AND CHECK
    # All chosen cells are swapped, the timing is read afresh, and a cell
    # whose setup room fell under setup_margin, or whose nets' slew went over
    # the limit, goes back. Rounds only take swaps back, so four are plenty.
    set original [dict create]
    dict for {cell delay} $chosen {
        set inst [$block findInst $cell]
        dict set original $cell [[$inst getMaster] getName]
        $inst swapMaster [rvt_twin $inst]
    }
    set swapped [dict keys $chosen]
    for {set round 0} {$round < 4} {incr round} {
        reannotate $routed $spef
        set back {}
        foreach cell $swapped {
            if {[setup_room_ps $cell] < $setup_margin || [worst_slew_ps $cell] > $slew_limit} {
                lappend back $cell
            }
        }
        utl::info FLW 995 "Round $round: [llength $swapped] cells in RVT, [llength $back] of them back."
        if {![llength $back]} {
            break
        }
        foreach cell $back {
            [$block findInst $cell] swapMaster [[ord::get_db] findMaster [dict get $original $cell]]
            set swapped [lsearch -all -inline -not -exact $swapped $cell]
        }
    }
    if {[llength $back]} {
        utl::error FLW 998 "Setup room still short after four rounds of swaps."
    }
    set closed 0
    foreach entry $entries {
        lassign $entry at endpoint
        if {$at eq "slow" && [hold_met $endpoint $hold_margin]} {
            incr closed
        }
    }
    utl::info FLW 999 "[llength $swapped] cells swapped to RVT, $closed SS endpoints reach the hold margin."
    report_eco_timing After $corner
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# CHECK AND FILL
# The swapped database at FF, then filled as the stock fill step does.
report_eco_timing After $corner
set left [lsort -real -index 1 [hold_paths 0.0]]
foreach path [lrange $left 0 9] {
    utl::info FLW 996 [format "Hold miss left: %.1f ps at %s." [lindex $path 1] [lindex $path 0]]
}
utl::info FLW 997 "[llength $left] hold misses left at $corner, [expr {[clock seconds] - $eco_start}] s."
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
