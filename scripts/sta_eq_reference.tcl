source [file dirname [info script]]/sta_flat_load.tcl

set reference_latency 400.0
set input_budget 612.0
set output_budget 612.0
if {[info exists ::env(EQ_REFERENCE_LATENCY)]} {
    set reference_latency $::env(EQ_REFERENCE_LATENCY)
}

# REFERENCE CLOCK
# The delays are added beside the SDC's own, which are set against the mean
# arrival and can't be replaced. Only paths of the reference clock are read.
set core [get_clocks clk_core]
create_clock -name eq_reference -period [sta::time_sta_ui [$core period]]
set_clock_latency -source $reference_latency [get_clocks eq_reference]
set_clock_uncertainty -setup 28.3 [get_clocks eq_reference]
set_clock_uncertainty -hold 8 [get_clocks eq_reference]

set inputs [get_ports {eq_sample* eq_slot_start}]
set outputs [get_ports eq_error*]
set_input_delay -clock eq_reference -max $input_budget -add_delay $inputs
set_input_delay -clock eq_reference -min 0 -add_delay $inputs
set_output_delay -clock eq_reference -max $output_budget -add_delay $outputs
set_output_delay -clock eq_reference -min 0 -add_delay $outputs

# The equalizer's flops sit at 400 ps at SS only, and its tree is faster at
# FF too, so FF hold against 400 ps is printed but not judged.
set judged [expr {$corner eq "ss" ? {max min} : {}}]
set failures 0
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach direction {in out} {
        if {$direction eq "in"} {
            set select [list -from [get_clocks eq_reference]]
            set expected [llength $inputs]
            set what "eq_sample and eq_slot_start to their registers"
        } else {
            set select [list -to [get_clocks eq_reference]]
            set expected [llength $outputs]
            set what "registers to eq_error"
        }
        set ends {}
        foreach end [find_timing_paths -path_delay $side {*}$select -group_path_count 100000 \
                -endpoint_path_count 1] {
            lappend ends [list [$end slack] $end]
        }
        set ends [lmap entry [lsort -real -index 0 $ends] {lindex $entry 1}]

        # Every port must be reached: an input fans out to one register, and
        # every output is an endpoint of its own.
        set starts [dict create]
        foreach end $ends {
            if {$direction eq "in"} {
                dict set starts [get_full_name [[[$end path] start_path] pin]] 1
            } else {
                dict set starts [get_full_name [$end pin]] 1
            }
        }
        if {[dict size $starts] != $expected} {
            flat_fail "$check $direction at $corner: paths from [dict size $starts] of $expected ports"
        }

        set first_end [lindex $ends 0]
        set slack [sta::time_sta_ui [$first_end slack]]
        set negative 0
        set total 0.0
        foreach end $ends {
            set value [sta::time_sta_ui [$end slack]]
            if {$value < 0} {
                incr negative
                set total [expr {$total + $value}]
            }
        }
        set detail [format "%-44s worst %7.1f ps at %s, %d of %d negative (TNS %.1f ps)" \
            $what $slack [get_full_name [$first_end pin]] $negative [llength $ends] $total]
        if {$side ni $judged} {
            puts "NOTE  $corner $check $detail (reported only)"
        } elseif {$negative} {
            incr failures
            puts "FAIL  $corner $check $detail"
            report_checks -path_delay $side {*}$select -format full_clock_expanded -digits 1
        } else {
            puts "PASS  $corner $check $detail"
        }
    }
}

# WORST PATHS
foreach direction {from to} {
    report_checks -path_delay max -$direction [get_clocks eq_reference] -format full_clock_expanded -digits 1
}

puts ""
if {$failures} {
    puts "FAIL  equalizer reference at $corner: $failures misses"
    exit 1
}
puts "PASS  equalizer reference at $corner"
exit 0
