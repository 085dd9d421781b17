source $::env(SCRIPTS_DIR)/load.tcl

# The project's constraints as sign-off reads them: scan_enable held low in
# func, and port budgets against the built tree at both corners.
unset -nocomplain ::env(FLOW_SCAN_FREE)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)

proc handoff_error {message} {
    utl::error FLW 961 "$::env(HANDOFF_SOURCE_SDC): $message"
}

# REFERENCE REGISTERS
# at_mean_arrival has chosen, for each clock, the register nearest the mean
# arrival at every loaded corner. Its name is written out in braces, so it
# must find the same pin again.
set references [dict create]
foreach key [array names ::clock_arrival::chosen] {
    regexp {^([^,]+),(.*)$} $key -> clock pin_name
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin_name} {
        handoff_error "two reference registers for $clock"
    }
    set found [get_pins -quiet $pin_name]
    if {[llength $found] != 1 || [get_full_name $found] ne $pin_name} {
        handoff_error "$pin_name is not found again by its name"
    }
    dict set references $clock $pin_name
}

# The register's arrival beside the mean, at each loaded corner.
proc reference_note {clock pin_name} {
    set means [lindex [::clock_arrival::measure $clock] 2]
    set pin [get_pins $pin_name]
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    set figures {}
    dict for {corner mean} $means {
        lappend figures [format "at %s mean %.1f ps, register %.1f ps" [dict get {slow SS fast FF typ TT} $corner] \
            [sta::time_sta_ui $mean] [sta::time_sta_ui [dict get $rising $clock $corner]]]
    }
    return [list \
        "# Budgets against the mean arrival of $clock count from the register nearest it in" \
        "# this layout, $pin_name" \
        "# ([join $figures {; }])."]
}

# TEXT
# Each budget keeps its line and comment. A variable set by at_mean_arrival
# gives way to the register's pin, except on the equalizer's lines, which take
# the virtual clock at the equalizer's own flops.
set equalizer_clock clk_core_equalizer
set equalizer_latency 400

set source [open $::env(HANDOFF_SOURCE_SDC)]
set lines [split [string trimright [read $source] \n] \n]
close $source

if {![regexp -line {^create_clock -name clk_core -period (\S+)} [join $lines \n] -> core_period]} {
    handoff_error "no clk_core period"
}

# The virtual clock takes clk_core's uncertainty as the source gives it.
proc source_uncertainty {lines side clock} {
    foreach line $lines {
        if {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks \{?([^\]\}]+)\}?\]} $line \
                -> found value clocks] && $found eq $side && $clock in $clocks} {
            return $value
        }
    }
    handoff_error "no $side uncertainty for $clock"
}
set equalizer_setup [source_uncertainty $lines setup clk_core]
set equalizer_hold [source_uncertainty $lines hold clk_core]
set equalizer_wanted [expr {$::env(HANDOFF_EQUALIZER) && $::env(HANDOFF_MODE) eq "func"}]

set edges [dict create]
set output {}
set equalizer_done 0
set skip_close 0
set drop_comment 0
foreach line $lines {
    set text [string trim $line]
    if {$text eq "source /opt/signoff/sdc.tcl"} {
        continue
    }
    if {[regexp {^set (\w+) \[at_mean_arrival (\w+)\]$} $text -> variable clock]} {
        if {![dict exists $references $clock]} {
            handoff_error "no reference register for $clock"
        }
        dict set edges $variable $clock
        lappend output {*}[reference_note $clock [dict get $references $clock]]
        continue
    }

    # The flow's free scan_enable has no place in a hand-off.
    if {$text eq "if \{!\[info exists ::env(FLOW_SCAN_FREE)\]\} \{"} {
        set skip_close 1
        continue
    }
    if {$skip_close && $text eq "\}"} {
        set skip_close 0
        continue
    }
    if {$skip_close} {
        set line $text
    }
    if {[string match "#*FLOW_SCAN_FREE*" $text]} {
        lappend output "# scan_enable is low in functional mode."
        set drop_comment 1
        continue
    }
    if {$drop_comment && [string match "#*" $text]} {
        continue
    }
    set drop_comment 0

    foreach {variable clock} $edges {
        if {[string first "\{*\}\$$variable" $line] < 0} {
            continue
        }
        if {$equalizer_wanted && $clock eq "clk_core" && [regexp {eq_(sample|slot_start|error)} $line]} {
            if {!$equalizer_done} {
                lappend output \
                    "# The equalizer's flops sit $equalizer_latency ps down its clock tree at SS. Its budgets" \
                    "# count from a virtual copy of clk_core with that latency, as the specification" \
                    "# states the interface." \
                    "create_clock -name $equalizer_clock -period $core_period" \
                    "set_clock_latency -source $equalizer_latency \[get_clocks $equalizer_clock\]" \
                    "set_clock_uncertainty -setup $equalizer_setup \[get_clocks $equalizer_clock\]" \
                    "set_clock_uncertainty -hold $equalizer_hold \[get_clocks $equalizer_clock\]"
                set equalizer_done 1
            }
            set line [string map [list "\{*\}\$$variable" "-clock $equalizer_clock"] $line]
        } else {
            set pin_name [dict get $references $clock]
            set line [string map [list "\{*\}\$$variable" "-clock $clock -reference_pin \[get_pins \{$pin_name\}\]"] \
                $line]
        }
    }
    foreach {match variable} [regexp -all -inline {\$(\w+)} $line] {
        if {[dict exists $edges $variable]} {
            handoff_error "\$$variable is used other than as {*}\$$variable: $line"
        }
    }
    if {[string match "*at_mean_arrival*" $line] || [string match "*/opt/signoff*" $line]} {
        handoff_error "line left that needs the sign-off helper: $line"
    }
    lappend output $line
}
if {$skip_close} {
    handoff_error "unclosed FLOW_SCAN_FREE block"
}
if {$equalizer_wanted && !$equalizer_done} {
    handoff_error "the equalizer's budgets were not found"
}

# PROPAGATED CLOCKS
# The tree is built, and the hand-off times it as sign-off does.
set real_clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
lappend output "" "# CLOCK TREE" "# The tree is built, so every clock but a virtual one is propagated." \
    "set_propagated_clock \[get_clocks \{$real_clocks\}\]"

set handoff [open $::env(HANDOFF_SDC) w]
puts $handoff "# Hand-off constraints, $::env(HANDOFF_MODE) mode, written by flow/lib/handoff_sdc.tcl from"
puts $handoff "# [file tail $::env(HANDOFF_SOURCE_SDC)] and [file tail $::env(VIEW_ODB)] with its parasitics."
puts $handoff ""
puts $handoff [join $output \n]
close $handoff
utl::info FLW 962 "Wrote $::env(HANDOFF_SDC) with [dict size $references] reference registers."
