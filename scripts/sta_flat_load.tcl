proc flat_fail {message} {
    puts "FAIL  $message"
    exit 1
}

foreach name {PROJECT_ROOT STA_CORNER STA_MODE STA_TOP_NETLIST STA_PARTITION_NETLIST} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        flat_fail "$name is not set"
    }
}
set corner $::env(STA_CORNER)
set mode $::env(STA_MODE)
foreach name [list STA_LIBS_$corner STA_TOP_SPEF_$corner STA_PARTITION_SPEF_$corner] {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        flat_fail "$name is not set"
    }
}
set libs $::env(STA_LIBS_$corner)
set top_spef $::env(STA_TOP_SPEF_$corner)
set partition_spef $::env(STA_PARTITION_SPEF_$corner)
set sdc $::env(PROJECT_ROOT)/constraints/jaslo_cfr.$mode.sdc
foreach file [concat $libs [list $::env(STA_TOP_NETLIST) $top_spef $::env(STA_PARTITION_NETLIST) \
        $partition_spef $sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
        flat_fail "cannot read $file"
    }
}
set partition_master cfr_subcarrier
set partitions {}
for {set index 0} {$index < 8} {incr index} {
    lappend partitions u_subcarrier_$index
}

# LIBRARIES
# Timing groups on output pins of a few ASAP7 cells are ignored by OpenSTA.
suppress_msg 1212
foreach lib $libs {
    read_liberty $lib
}

# NETLISTS
# The partition's netlist defines the module that the top instantiates, and no
# Liberty view of the partition is read, so that every path runs through its
# cells.
read_verilog $::env(STA_PARTITION_NETLIST)
read_verilog $::env(STA_TOP_NETLIST)
link_design jaslo_cfr

set found {}
foreach cell [get_cells -quiet -filter "ref_name == $partition_master" *] {
    lappend found [get_full_name $cell]
}
set found [lsort $found]
if {$found ne $partitions} {
    flat_fail "partition instances are {$found}, expected {$partitions}"
}
set unlinked {}
foreach cell [get_cells -hierarchical *] {
    if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] eq ""} {
        lappend unlinked [get_full_name $cell]
    }
}
if {[llength $unlinked]} {
    flat_fail "[llength $unlinked] instances have no Liberty cell: [lrange $unlinked 0 4]"
}

# PARASITICS
read_spef $top_spef
foreach instance $partitions {
    read_spef -path $instance $partition_spef
}

# A driver without parasitics is tolerated only where its net has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    flat_fail "report_parasitic_annotation gave no count"
}
set loaded {}
foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set driver [get_ports -quiet $name]
    if {![llength $driver]} {
        set driver [get_pins -quiet $name]
    }
    if {![llength $driver]} {
        flat_fail "unannotated driver $name not found"
    }
    if {[llength [get_fanout -from $driver -flat -pin_levels 1]] > 1} {
        lappend loaded $name
    }
}
if {[llength $loaded]} {
    flat_fail "[llength $loaded] loaded nets have no parasitics: [lrange $loaded 0 4]"
}
puts "parasitics: $unannotated drivers without parasitics, none of them loaded"

# CONSTRAINTS
# The tree is built, so the port budgets are set against the mean arrival of
# the registers of the whole flat design.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $sdc
set_propagated_clock [all_clocks]
puts "loaded jaslo_cfr flat, corner $corner, mode $mode"
