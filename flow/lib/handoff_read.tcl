set level $::env(HANDOFF_LEVEL)
set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)

proc fail {message} {
    puts "FAIL  $message"
    exit 1
}

proc need {path} {
    if {![file readable $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    return $path
}

proc attempt {what script} {
    if {[catch {uplevel 1 $script} message]} {
        fail "$what: $message"
    }
}

# LIBRARIES
# Kit and SRAM views at SS, and for the top the partition's hand-off model,
# which links its eight instances.
foreach path $::env(HANDOFF_CELL_LIBS) {
    attempt "reading $path" {read_liberty [need $path]}
}

# NETLIST
set netlist [need $folder/$level.v]
attempt "reading $netlist" {read_verilog $netlist}
attempt "linking $netlist" {link_design $level}
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
puts "PASS  netlist $netlist: [llength [get_cells -hierarchical *]] cells, [llength $ports] ports"

# TIMING MODELS
# Every corner's model must name the level as its cell, with the netlist's
# ports as its pins.
foreach corner {ss tt ff} {
    set path [need $folder/${level}_$corner.lib]
    attempt "reading $path" {set library [read_liberty $path]}
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
        fail "$path has no cell $level in library ${level}_$corner"
    }
    set pins {}
    foreach pin [get_lib_pins ${level}_$corner/$level/*] {
        set name [get_name $pin]
        if {$name ni {VDD VSS}} {
            lappend pins $name
        }
    }
    # A bus stands beside its bits.
    set pins [lsort $pins]
    set pins [lmap pin $pins {expr {[lsearch -glob $pins "$pin\\\[*"] >= 0 ? [continue] : $pin}}]
    if {$pins ne $ports} {
        set extra [lmap pin $pins {expr {$pin in $ports ? [continue] : $pin}}]
        set missing [lmap port $ports {expr {$port in $pins ? [continue] : $port}}]
        fail "$path: pins differ from the netlist's ports (only in the model: [lrange $extra 0 9];\
            only in the netlist: [lrange $missing 0 9])"
    }
    puts "PASS  model $path: [llength $pins] pins"
}

# PARASITICS
if {$mode eq "func"} {
    foreach corner {ss tt ff} {
        set path [need $folder/${level}_$corner.spef]
        attempt "reading $path" {read_spef $path}
        puts "PASS  parasitics $path"
    }
}

# CONSTRAINTS
# Every clock that the file creates must stand, and a timing update must run.
set path [need $folder/$level.$mode.sdc]
attempt "reading $path" {read_sdc $path}
set source [open $path]
set created [regexp -all -line {^create_(generated_)?clock } [read $source]]
close $source
set clocks [llength [all_clocks]]
if {$clocks != $created || $clocks == 0} {
    fail "$path creates $created clocks, the timer holds $clocks"
}
attempt "timing with $path" {set worst [sta::worst_slack_cmd max]}
puts "PASS  constraints $path: $clocks clocks, worst setup slack [format %.1f [sta::time_sta_ui $worst]] ps"
exit 0
