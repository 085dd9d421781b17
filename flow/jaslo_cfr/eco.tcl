source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 5_1_grt.sdc
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 992 "The ECO works at one corner a session, got CORNERS = $::env(CORNERS)."
}
set corner $::env(CORNERS)
set step $::env(ECO_STEP)
if {$step ni {paths swap setup fill}} {
    utl::error FLW 946 "ECO_STEP is paths, swap, setup or fill, not $step."
}
set eco_start [clock seconds]
set spef $::env(OBJECTS_DIR)/5_3_eco.spef
set paths_file $::env(OBJECTS_DIR)/5_3_eco_paths.txt
set room_file $::env(OBJECTS_DIR)/5_3_eco_room.txt
set held_file $::env(OBJECTS_DIR)/5_3_eco_held.txt
set setup_file $::env(OBJECTS_DIR)/5_3_eco_setup.txt
set hold_margin $::env(HOLD_SLACK_MARGIN)

# Hold and setup WNS, TNS and failing endpoints, logged and returned.
proc report_eco_timing {label corner} {
    set figures {}
    foreach side {min max} {
        set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
        set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
        set count [sta::endpoint_violation_count $side]
        utl::info FLW 993 [format "%s at %s, %s: WNS %.1f ps, TNS %.1f ps, %d failing endpoints." $label $corner \
            [expr {$side eq "min" ? "hold" : "setup"}] $wns $tns $count]
        lappend figures $wns $tns $count
    }
    utl::info FLW 991 [format "%s at %s: %d pins over their slew limit, %d over their capacitance limit." $label $corner \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    return $figures
}

# One line a session, with the counts and the figures before and after.
proc report_summary {label corner counts before after} {
    set text "$label at $corner: $counts."
    foreach side {hold setup} first {0 3} {
        lassign [lrange $before $first end] wns tns count
        lassign [lrange $after $first end] wns_after tns_after count_after
        append text [format " %s WNS %.1f to %.1f ps, TNS %.1f to %.1f ps, %d to %d failing endpoints." \
            [string totitle $side] $wns $wns_after $tns $tns_after $count $count_after]
    }
    utl::info FLW 947 $text
}

# A file that an earlier session of this run wrote, not one left by an
# older run.
proc eco_file {path} {
    if {![file readable $path] || [file mtime $path] < [file mtime $::paths_file]} {
        utl::error FLW 948 "No $path from this run's earlier sessions."
    }
    return $path
}

# PARASITICS
# Extracted once, in the first session, written to SPEF and read back over
# the placement estimate in every session. Timed on the session's own
# extraction, hold at FF read -38.2 ps on run 09's routed database, and read
# back this way it gave sign-off's -176.0 ps. The swaps leave every wire in
# place, so the one SPEF serves all four sessions. A database without
# detailed routes (a 5_1_grt.odb) is timed on its global routes instead,
# and takes no setup swaps.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {!$routed} {
    if {$step eq "setup"} {
        utl::error FLW 949 "The setup swaps need detailed routes, and $::env(ECO_INPUT) has none."
    }
    estimate_parasitics -global_routing
} else {
    if {$step eq "paths"} {
        extract_parasitics -ext_model_file $::env(RCX_RULES)
        write_spef $spef
    } elseif {![file readable $spef]} {
        utl::error FLW 955 "No $spef for the routed $::env(ECO_INPUT), which ECO_STEP=paths writes."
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

# PATHS
# The cells on a path, nearest the endpoint first, back to the launching
# register. Cells go by their odb names, which findInst and get_cells both
# take.
proc path_cells {path} {
    set cells {}
    foreach pin [$path pins] {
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
    return $cells
}

# Each endpoint under the flow's hold margin, its slack and the cells on its
# worst hold path.
proc hold_paths {margin} {
    set found {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint -slack_max $margin] {
        lappend found [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]] \
            [path_cells [$path_end path]]]
    }
    return $found
}

proc cell_pins {inst_name direction} {
    return [get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == $direction"]
}

# Worst slack of a side (min or max) through a cell's outputs and, for a
# register, at its own data pins, whose setup and hold times change with
# the Vt.
proc room_ps {inst_name side} {
    set pins [cell_pins $inst_name output]
    if {[[[[ord::get_db_block] findInst $inst_name] getMaster] isSequential]} {
        lappend pins {*}[cell_pins $inst_name input]
    }
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {[string is double -strict $slack]} {
            set worst [expr {min($worst, $slack)}]
        }
    }
    return $worst
}

proc endpoint_pin {endpoint} {
    set pin [get_pins -quiet $endpoint]
    return [expr {$pin eq "" ? [sta::get_port_pin [get_ports $endpoint]] : $pin}]
}

# VT TWINS
# Cells of the clock generator and drivers of clock nets are left alone,
# because a slower divider flop delays its whole tree: on run 09's routed
# database that swap took setup at SS from -177.1 to -223.0 ps.
proc swappable {inst} {
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
        return 0
    }
    if {[string match u_clock_gen/* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

# The twin of a swappable cell in the flavour that the map gives for its
# own (R, L or SL), else "".
proc vt_twin {inst flavours} {
    if {![swappable $inst] || ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base flavour]} {
        return ""
    }
    if {![dict exists $flavours $flavour]} {
        return ""
    }
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $flavours $flavour]]
    return [expr {$twin eq "NULL" ? "" : $twin}]
}

proc rvt_twin {inst} {
    return [vt_twin $inst {L R SL R}]
}

proc faster_twin {inst} {
    return [vt_twin $inst {R L L SL}]
}

# Takes back every swapped cell that fails the test, until none does, and
# returns the cells kept. The hold swaps read the parasitics again before
# each round, as timing on global routes is wrong right after a swap.
proc take_back {label cells original test reread} {
    set block [ord::get_db_block]
    for {set round 0} {$round < 4} {incr round} {
        if {$reread} {
            reannotate
        }
        set back {}
        foreach cell $cells {
            if {![$test $cell]} {
                lappend back $cell
            }
        }
        utl::info FLW 995 "$label, round $round: [llength $cells] cells swapped, [llength $back] of them back."
        if {![llength $back]} {
            return $cells
        }
        foreach cell $back {
            [$block findInst $cell] swapMaster [[ord::get_db] findMaster [dict get $original $cell]]
        }
        set cells [lmap cell $cells {
            if {$cell in $back} {
                continue
            }
            set cell
        }]
    }
    utl::error FLW 998 "$label: swaps still taken back after four rounds."
}

# The parasitics are read again before the hold swaps are judged. Timed in
# the same session right after them, setup at SS read -1,382.6 ps on run
# 18's global routes against -201.1 ps in a fresh session.
proc reannotate {} {
    if {$::routed} {
        estimate_parasitics -placement
        read_spef $::spef
    } else {
        estimate_parasitics -global_routing
    }
}

# Logic cells and SLVT ones among them, counted as slvt-share counts them.
proc slvt_count {} {
    set slvt 0
    set all 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master isEndCap]
            || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
            continue
        }
        incr all
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $slvt $all]
}

# PATHS AND HOLD ROOM
# The hold misses at FF for the swap session, and the FF hold slack of
# every cell that a setup swap could speed up, for the setup session.
if {$step eq "paths"} {
    set before [report_eco_timing Before $corner]
    set paths [hold_paths $hold_margin]
    set handle [open $paths_file w]
    foreach path $paths {
        puts $handle $path
    }
    close $handle
    utl::info FLW 994 "[llength $paths] endpoints under the $hold_margin ps hold margin at $corner."

    set listed 0
    set handle [open $room_file w]
    foreach inst [$block getInsts] {
        if {[faster_twin $inst] eq ""} {
            continue
        }
        set room [room_ps [$inst getName] min]
        if {$room < 1e29} {
            puts $handle [list [$inst getName] $room]
            incr listed
        }
    }
    close $handle
    report_summary Paths $corner "[llength $paths] hold paths and the hold room of $listed cells listed" \
        $before $before
    exit
}

# HOLD SWAPS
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

proc hold_met {endpoint margin} {
    return [expr {[get_property [endpoint_pin $endpoint] slack_min] >= $margin}]
}

proc hold_swap_holds {cell} {
    return [expr {[room_ps $cell max] >= $::setup_margin && [worst_slew_ps $cell] <= $::slew_limit}]
}

if {$step eq "swap"} {
    set before [report_eco_timing Before $corner]

    # FF misses from the first session, SS misses from this one, worst first.
    set entries {}
    set handle [open [eco_file $paths_file]]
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
                if {[room_ps $cell max] - $consumed - $delay < $setup_margin} {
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
    set swapped [take_back "Hold swaps" [dict keys $chosen] $original hold_swap_holds 1]
    set closed 0
    foreach entry $entries {
        lassign $entry at endpoint
        if {$at eq "slow" && [hold_met $endpoint $hold_margin]} {
            incr closed
        }
    }
    utl::info FLW 999 "[llength $swapped] cells swapped to RVT, $closed SS endpoints reach the hold margin."

    # The setup swaps leave these cells alone.
    set handle [open $held_file w]
    foreach cell $swapped {
        puts $handle [list $cell]
    }
    close $handle
    set after [report_eco_timing After $corner]
    report_summary "Hold swaps" $corner \
        "[llength $swapped] swapped to RVT, [expr {[dict size $chosen] - [llength $swapped]}] taken back" $before $after
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# SETUP SWAPS
# Cells on the worst path to each setup miss at SS go one Vt faster, RVT to
# LVT or LVT to SLVT, worst endpoint first, on the same grounds as the hold
# swaps. Each candidate is swapped on trial and its gain read at the
# endpoint, and the best go in until the endpoint passes.
#
# The SPEF's parasitics stay on every net through a swap, and slack at a
# pin reads right in the same session, so the trials need no new reading.
# The worst slack and TNS that OpenSTA keeps do not follow the swaps, so
# the SPEF is read again before the figures after. On run 09's routed
# database, after 66 swaps, setup WNS read -234.4 ps in the session where
# report_checks and the figures read afresh gave -46.6 ps. On global routes
# the timing after a swap is further off (see reannotate), so this step
# needs detailed routes.
#
# Hold at FF can't be read here. A cell goes in only where its FF hold
# slack from the first session, less fast_cost times its SS gain, keeps the
# hold margin. The last session reads FF hold on every swapped cell and
# takes back any that falls short. Hold at SS is read here after each swap.

# Endpoints pass at zero slack, and a trial gaining under half a picosecond
# is noise.
set setup_target 0.0
set least_gain 0.5
set setup_rounds 8
# FF hold lost by a swap over its SS setup gain: 0.34 in the median and
# 0.60 at most over 67 swaps on run 09's routed database.
set fast_cost 0.6

# slvt-share holds the top's own cells to 25% SLVT, so LVT cells go to SLVT
# only while the top stays at or under that. The block's share is a mean of
# the partition's and the top's, so it passes whenever both do, and nothing
# after this session changes a cell's Vt (the fill adds fillers, which
# slvt-share leaves out).
set slvt_limit 25.0

proc setup_slack_ps {pin} {
    set slack [get_property $pin slack_max]
    return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# The endpoint's gain in setup slack from swapping a cell to its twin.
proc trial_gain_ps {inst twin pin slack} {
    set master [$inst getMaster]
    $inst swapMaster $twin
    set gain [expr {[setup_slack_ps $pin] - $slack}]
    $inst swapMaster $master
    return $gain
}

proc setup_swap_holds {cell} {
    return [expr {[room_ps $cell min] >= $::hold_margin}]
}

if {$step eq "setup"} {
    set before [report_eco_timing Before $corner]

    set held [dict create]
    set handle [open [eco_file $held_file]]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 1} {
            dict set held [lindex $line 0] 1
        }
    }
    close $handle
    set fast_room [dict create]
    set handle [open [eco_file $room_file]]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            dict set fast_room {*}$line
        }
    }
    close $handle
    lassign [slvt_count] slvt logic_cells
    set slvt_before $slvt
    set slvt_cap [expr {int(floor($slvt_limit / 100.0 * $logic_cells))}]

    set misses {}
    foreach path_end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max $setup_target] {
        lappend misses [get_full_name [$path_end pin]]
    }

    # CHOICE
    set original [dict create]
    set fast_short [dict create]
    set slow_short [dict create]
    set trials 0
    foreach endpoint $misses {
        set pin [endpoint_pin $endpoint]
        set tried [dict create]
        for {set round 0} {$round < $setup_rounds} {incr round} {
            set slack [setup_slack_ps $pin]
            if {$slack >= $setup_target} {
                break
            }
            set path_end [lindex [find_timing_paths -path_delay max -to $pin] 0]
            if {$path_end eq ""} {
                break
            }
            set cells [path_cells [$path_end path]]
            set gains {}
            foreach cell $cells {
                set inst [$block findInst $cell]
                if {[dict exists $held $cell] || [dict exists $fast_short $cell] || [dict exists $slow_short $cell]
                    || [dict exists $tried $cell]} {
                    continue
                }
                set twin [faster_twin $inst]
                if {$twin eq ""} {
                    continue
                }
                dict set tried $cell 1
                set gain [trial_gain_ps $inst $twin $pin $slack]
                incr trials
                set room [expr {[dict exists $fast_room $cell] ? [dict get $fast_room $cell] : 1e30}]
                if {$gain < $least_gain} {
                    continue
                }
                if {$room - $fast_cost * $gain < $hold_margin} {
                    dict set fast_short $cell 1
                    continue
                }
                lappend gains [list $cell $gain]
            }
            if {![llength $gains]} {
                break
            }
            foreach entry [lsort -real -decreasing -index 1 $gains] {
                set cell [lindex $entry 0]
                set inst [$block findInst $cell]
                set master [$inst getMaster]
                set twin [faster_twin $inst]
                set to_slvt [string match *_SL [$twin getName]]
                if {$to_slvt && $slvt >= $slvt_cap} {
                    continue
                }
                $inst swapMaster $twin
                if {![setup_swap_holds $cell]} {
                    $inst swapMaster $master
                    dict set slow_short $cell 1
                    continue
                }
                if {![dict exists $original $cell]} {
                    dict set original $cell [$master getName]
                }
                dict unset tried $cell
                incr slvt $to_slvt
                if {[setup_slack_ps $pin] >= $setup_target} {
                    break
                }
            }
        }
    }

    # CHECK
    # A later swap on the same hold path can take an earlier one's cell
    # under the margin, so every swap is read again.
    set swapped [take_back "Setup swaps" [dict keys $original] $original setup_swap_holds 0]

    set handle [open $setup_file w]
    set to_slvt 0
    foreach cell $swapped {
        puts $handle [list $cell [dict get $original $cell]]
        if {[string match *_SL [[[$block findInst $cell] getMaster] getName]]} {
            incr to_slvt
        }
    }
    close $handle
    set left {}
    foreach endpoint $misses {
        set slack [setup_slack_ps [endpoint_pin $endpoint]]
        if {$slack < $setup_target} {
            lappend left [list $endpoint $slack]
        }
    }
    set left [lsort -real -index 1 $left]
    foreach miss [lrange $left 0 9] {
        utl::info FLW 956 [format "Setup miss left: %.1f ps at %s." [lindex $miss 1] [lindex $miss 0]]
    }
    lassign [slvt_count] slvt logic_cells
    utl::info FLW 957 [format "SLVT %d of %d cells (%.1f%%) before, %d (%.1f%%) after, cap %d (%.0f%%)." \
        $slvt_before $logic_cells [expr {100.0 * $slvt_before / $logic_cells}] $slvt \
        [expr {100.0 * $slvt / $logic_cells}] $slvt_cap $slvt_limit]
    reannotate
    set after [report_eco_timing After $corner]
    report_summary "Setup swaps" $corner [format "%d swapped (%d to LVT, %d to SLVT) after %d trials,\
        %d kept out for hold at FF, %d taken back for hold at SS, %d of %d misses left" [llength $swapped] \
        [expr {[llength $swapped] - $to_slvt}] $to_slvt $trials [dict size $fast_short] \
        [expr {[dict size $original] - [llength $swapped] + [dict size $slow_short]}] [llength $left] \
        [llength $misses]] $before $after
    write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
    exit
}

# CHECK AND FILL
# Setup swaps that cost hold at FF go back, then the database is filled as
# the stock fill step does. A database on global routes has no setup swaps.
set before [report_eco_timing Before $corner]
set swapped {}
set original [dict create]
if {$routed} {
    set handle [open [eco_file $setup_file]]
    foreach line [split [read $handle] \n] {
        if {[llength $line] == 2} {
            lassign $line cell master
            lappend swapped $cell
            dict set original $cell $master
        }
    }
    close $handle
}
set kept [take_back "Setup swaps at FF" $swapped $original setup_swap_holds 0]
if {[llength $kept] < [llength $swapped]} {
    reannotate
}
set after [report_eco_timing After $corner]
report_summary "Check" $corner "[llength $kept] of [llength $swapped] setup swaps kept,\
    [expr {[llength $swapped] - [llength $kept]}] taken back for hold" $before $after
set left [lsort -real -index 1 [hold_paths 0.0]]
foreach path [lrange $left 0 9] {
    utl::info FLW 996 [format "Hold miss left: %.1f ps at %s." [lindex $path 1] [lindex $path 0]]
}
utl::info FLW 997 "[llength $left] hold misses left at $corner, [expr {[clock seconds] - $eco_start}] s."
filler_placement $::env(FILL_CELLS)
check_placement
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
