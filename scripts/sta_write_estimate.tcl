foreach name {ESTIMATE_ODB ESTIMATE_NETLIST ESTIMATE_SPEF ESTIMATE_LIBS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
}
if {![file readable $::env(ESTIMATE_ODB)]} {
    puts "FAIL  cannot read $::env(ESTIMATE_ODB)"
    exit 1
}

suppress_message STA 1212
foreach lib $::env(ESTIMATE_LIBS) {
    read_liberty $lib
}
read_db $::env(ESTIMATE_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# A net named like an instance makes the estimate's SPEF nodes (NET:N) read
# as pins of that instance, so such nets are renamed in this copy.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "renamed $renamed nets that share an instance's name"

# Physical-only cells carry no signal and stay out of the netlist.
set physical {}
foreach inst [$block getInsts] {
    set cell [$inst getMaster]
    if {[$cell isEndCap] || [$cell getType] in {CORE_WELLTAP CORE_SPACER} || [$cell isFiller]} {
        lappend physical [$cell getName]
    }
}
write_verilog -remove_cells [lsort -unique $physical] $::env(ESTIMATE_NETLIST)
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
puts "wrote $::env(ESTIMATE_NETLIST) and $::env(ESTIMATE_SPEF) from $::env(ESTIMATE_ODB)"
