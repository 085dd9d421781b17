source [file dirname [info script]]/sta_flat_load.tcl

# LIMITS
set insertion_limit {clk_core 595.0 clk_div2 714.0 clk_div4 714.0}
set skew_limit 100.0
set crossing_limit 60.0
if {[info exists ::env(CLOCK_LIMIT_SCALE)]} {
    # Scales every limit, to see the check fail on good data.
    foreach {clock value} $insertion_limit {
        dict set insertion_limit $clock [expr {$value * $::env(CLOCK_LIMIT_SCALE)}]
    }
    set skew_limit [expr {$skew_limit * $::env(CLOCK_LIMIT_SCALE)}]
    set crossing_limit [expr {$crossing_limit * $::env(CLOCK_LIMIT_SCALE)}]
}
set domains [dict keys $insertion_limit]
set divided {clk_div2 clk_div4}

# Setup arcs of a cell, as {clock pin, data pin, clock edge}.
proc setup_arcs {cell} {
    global arcs_of_cell
    if {![info exists arcs_of_cell($cell)]} {
        set arcs {}
        foreach arc_set [[lindex [get_lib_cells -quiet */$cell] 0] timing_arc_sets] {
            if {[$arc_set role] eq "setup"} {
                foreach arc [$arc_set timing_arcs] {
                    lappend arcs [list [[$arc_set from] name] [[$arc_set to] name] [$arc from_edge_name]]
                }
            }
        }
        set arcs_of_cell($cell) [lsort -unique $arcs]
    }
    return $arcs_of_cell($cell)
}

# Latency of a clock pin as {clock midway late}, or an error. Midway between
# the early and late arrival takes out the OCV derates. A pin that sees its
# clock inverted counts from the other edge.
proc pin_latency {pin} {
    global domains
    set clocks {}
    foreach clock [get_property $pin clocks] {
        if {[get_name $clock] in $domains} {
            lappend clocks $clock
        }
    }
    if {![llength $clocks]} {
        return {}
    }
    if {[llength $clocks] > 1} {
        error "clocked by [llength $clocks] clocks"
    }
    set clock [lindex $clocks 0]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set port [get_property $pin lib_pin_name]
    set edges [lsort -unique [lmap arc [setup_arcs $cell] {
        if {[lindex $arc 0] ne $port} continue
        lindex $arc 2
    }]]
    if {[llength $edges] != 1} {
        error "active edge '$edges'"
    }
    set edge [lindex $edges 0]
    set early [get_property $pin arrival_min_$edge]
    set latest [get_property $pin arrival_max_$edge]
    if {$early eq "" || $latest eq "" || abs($latest) > 1e6} {
        error "no arrival"
    }
    set inverted [expr {[get_property $pin arrival_max_rise] > [get_property $pin arrival_max_fall]}]
    set source_edge [expr {($edge eq "rise") != $inverted ? "rise" : "fall"}]
    set offset [sta::time_sta_ui [lindex [$clock waveform] [expr {$source_edge eq "rise" ? 0 : 1}]]]
    return [list [get_name $clock] [expr {($early + $latest) / 2.0 - $offset}] [expr {$latest - $offset}]]
}

# DIVIDERS
# Registers in the fan-in of a generated clock's source make that clock and
# are clocked near the root on purpose. They are printed but not judged.
set dividers [dict create]
foreach clock [all_clocks] {
    if {![$clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        foreach start [get_fanin -to $source -startpoints_only -flat] {
            if {[get_property $start is_register_clock]} {
                dict set dividers [get_full_name $start] [get_name $clock]
            }
        }
    }
}
if {![dict size $dividers]} {
    flat_fail "no divider register found behind the generated clocks"
}

# LATENCY AT EVERY REGISTER
set latency [dict create]
set late [dict create]
set clock_of [dict create]
set unread {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $dividers $name]} {
        if {![catch {pin_latency $pin} found] && [llength $found]} {
            puts [format "NOTE  divider %s at %.1f ps on %s, not judged" $name [lindex $found 1] [lindex $found 0]]
        }
        continue
    }
    if {[catch {pin_latency $pin} found]} {
        lappend unread "$name ($found)"
        continue
    }
    if {![llength $found]} {
        continue
    }
    lassign $found clock middle latest
    dict set latency $clock $name $middle
    dict set late $clock $name $latest
    dict set clock_of $name $clock
}
if {[llength $unread]} {
    flat_fail "[llength $unread] register clock pins could not be read: [lrange $unread 0 4]"
}

set failures 0
proc verdict {ok item detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-28s %s" $item $detail]
    } else {
        incr failures
        puts [format "FAIL  %-28s %s" $item $detail]
    }
}

# INSERTION AND SKEW PER DOMAIN
foreach clock $domains {
    if {![dict exists $latency $clock]} {
        flat_fail "no register is clocked by $clock"
    }
    set pins [dict get $latency $clock]
    set ranked [lsort -real -stride 2 -index 1 $pins]
    lassign [lrange $ranked 0 1] early_pin early_value
    lassign [lrange $ranked end-1 end] late_pin late_value
    set worst_late [tcl::mathfunc::max {*}[dict values [dict get $late $clock]]]
    set limit [dict get $insertion_limit $clock]
    verdict [expr {$late_value <= $limit}] "insertion $clock" [format \
        "%.1f ps at %s (late arrival %.1f ps), limit %.0f ps, %d registers" \
        $late_value $late_pin $worst_late $limit [dict size $pins]]
    set skew [expr {$late_value - $early_value}]
    verdict [expr {$skew <= $skew_limit}] "skew $clock" [format \
        "%.1f ps, %.1f ps at %s to %.1f ps at %s, limit %.0f ps" \
        $skew $early_value $early_pin $late_value $late_pin $skew_limit]
}

# CROSSING PAIRS
# Every register that captures a path from the other family, with each
# register of that family in its fan-in. Skew is the capture latency less the
# launch latency.
proc family {clock} {
    return [expr {$clock eq "clk_core" ? "core" : "divided"}]
}
set crossing_ends [dict create]
foreach {from to} [list clk_core $divided $divided clk_core] {
    foreach end [find_timing_paths -path_delay max -from [get_clocks $from] -to [get_clocks $to] \
            -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {[$end is_check]} {
            dict set crossing_ends [get_full_name [$end pin]] [$end pin]
        }
    }
}
if {![dict size $crossing_ends]} {
    flat_fail "no timing path crosses between clk_core and a divided clock"
}

set pairs 0
set worst_skew 0.0
set worst_pair ""
dict for {name data_pin} $crossing_ends {
    # The capture pin is the one that the data pin's setup arc starts from,
    # which also finds clock gates, whose enable is captured.
    set cell [get_cells -of_objects $data_pin]
    set port [get_property $data_pin lib_pin_name]
    set capture ""
    foreach arc [setup_arcs [get_property $cell ref_name]] {
        lassign $arc clock_port data_port
        if {$data_port eq $port} {
            set capture_pin [get_pins -of_objects $cell -filter "lib_pin_name == $clock_port"]
            set capture [get_full_name $capture_pin]
        }
    }
    if {$capture eq ""} {
        flat_fail "no setup arc found at crossing endpoint $name"
    }
    if {![dict exists $clock_of $capture]} {
        if {[catch {pin_latency $capture_pin} found] || ![llength $found]} {
            flat_fail "no latency at $capture, the capture pin of $name"
        }
        lassign $found clock middle latest
        dict set latency $clock $capture $middle
        dict set clock_of $capture $clock
    }
    set capture_clock [dict get $clock_of $capture]
    set capture_latency [dict get $latency $capture_clock $capture]
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {![dict exists $clock_of $launch]} {
            continue
        }
        set launch_clock [dict get $clock_of $launch]
        if {[family $launch_clock] eq [family $capture_clock]} {
            continue
        }
        incr pairs
        set skew [expr {$capture_latency - [dict get $latency $launch_clock $launch]}]
        if {abs($skew) > abs($worst_skew) || $worst_pair eq ""} {
            set worst_skew $skew
            set worst_pair "$launch ($launch_clock) to $capture ($capture_clock)"
        }
    }
}
if {!$pairs} {
    flat_fail "crossing endpoints found, but no register pair behind them"
}
verdict [expr {abs($worst_skew) <= $crossing_limit}] "crossing skew" [format \
    "%.1f ps from %s, limit %.0f ps, %d pairs at %d capture pins" \
    $worst_skew $worst_pair $crossing_limit $pairs [dict size $crossing_ends]]

puts ""
if {$failures} {
    puts "FAIL  clock check at $corner: $failures misses"
    exit 1
}
puts "PASS  clock check at $corner"
exit 0
