source [file dirname [info script]]/sta_flat_load.tcl

set limit_paths 100000          ;# violating endpoints read for TNS, each side

# Capture clock of a path end, or the kind of check where it has none.
proc end_group {end} {
    if {[$end is_path_delay]} {
        set group "max_delay"
    } elseif {[$end target_clk] eq "NULL"} {
        set group "unclocked"
    } else {
        set group [get_name [$end target_clk]]
    }
    set role [$end check_role]
    if {$role ni {setup hold "output setup" "output hold"}} {
        append group " ($role)"
    }
    return $group
}

set failures 0
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]

    # Worst of every path group, then every violating endpoint. OpenSTA frees
    # the path ends of one search at the next, so each list is read at once.
    set wns [dict create]
    set tns [dict create]
    set count [dict create]
    set worst [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $worst]} {
        flat_fail "no $check paths found at $corner $mode"
    }
    foreach end $worst {
        set group [end_group $end]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $wns $group] || $slack < [dict get $wns $group]} {
            dict set wns $group $slack
        }
        dict set tns $group 0.0
        dict set count $group 0
    }

    set violating {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $limit_paths \
            -endpoint_path_count 1 -slack_max 0] {
        set group [end_group $end]
        set slack [sta::time_sta_ui [$end slack]]
        if {![dict exists $wns $group] || $slack < [dict get $wns $group]} {
            dict set wns $group $slack
        }
        dict set tns $group [expr {([dict exists $tns $group] ? [dict get $tns $group] : 0.0) + $slack}]
        dict incr count $group
        lappend violating [list $slack [get_full_name [$end pin]] \
            [get_full_name [[[$end path] start_path] pin]]]
    }
    set violating [lsort -real -index 0 $violating]

    puts ""
    puts [format "%-5s %-6s %-5s %-24s %10s %12s %9s" corner mode check group "WNS (ps)" "TNS (ps)" endpoints]
    foreach group [lsort [dict keys $wns]] {
        set value [dict get $wns $group]
        puts [format "%-5s %-6s %-5s %-24s %10.1f %12.1f %9d" $corner $mode $check $group \
            $value [dict get $tns $group] [dict get $count $group]]
    }
    foreach group [dict keys $count] {
        if {[dict get $count $group] >= $limit_paths} {
            puts "NOTE  TNS of $group counts its worst $limit_paths $check endpoints only"
        }
    }

    if {[llength $violating]} {
        incr failures
        puts ""
        puts "Worst $check endpoints at $corner $mode:"
        foreach entry [lrange $violating 0 9] {
            lassign $entry slack endpoint start
            puts [format "  %9.1f  %s <- %s" $slack $endpoint $start]
        }
        report_checks -path_delay $side -format full_clock_expanded -digits 1 -fields {slew cap fanout}
    }
}

puts ""
if {$failures} {
    puts "FAIL  flat timing at $corner $mode has negative slack"
    exit 1
}
puts "PASS  flat timing at $corner $mode, no negative setup or hold slack"
exit 0
