read_db $::env(RESULTS_DIR)/6_1_fill.odb
set db [ord::get_db]
set tech [$db getTech]

# PARTITION ABSTRACT
# The flow up to here reads a copy of the abstract without its M5 obstruction
# (abstract_for_top.tcl), while sign-off compares the final master with the
# abstract itself. The abstract is read with the technology into a database of
# its own, because the design already holds a master of that name.
set abstract_db [odb::dbDatabase_create]
odb::read_lef $abstract_db $::env(TECH_LEF)
set abstract_lib [odb::read_lef $abstract_db $::env(PARTITION_LEF)]

proc obstruction_list {master} {
    lsort [lmap box [$master getObstructions] {
        list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
}

# The flow marks the clock pin's use as CLOCK, which the abstract leaves as
# SIGNAL, so a pin is compared by name, direction and shapes only.
proc pin_list {master} {
    lsort [lmap mterm [$master getMTerms] {
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        list [$mterm getName] [$mterm getIoType] [lsort $shapes]
    }]
}

# OBSTRUCTIONS PUT BACK
# The abstract's rectangles on the layer that mk/flow_top.mk strips
# (ABSTRACT_LAYER) are added to the master in place. This build of OpenDB
# accepts boxes on a master after its LEF is read, and should a later one
# refuse them, the check below stops the flow. Only missing rectangles are
# added, so a second pass adds nothing. Any other difference means that the
# layout was made with another abstract.
set layer $::env(ABSTRACT_LAYER)
foreach abstract [$abstract_lib getMasters] {
    set name [$abstract getName]
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 972 "$::env(PARTITION_LEF) defines $name, which the design does not hold."
    }

    set present [obstruction_list $master]
    set added 0
    foreach rect [obstruction_list $abstract] {
        if {[lindex $rect 0] eq $layer && $rect ni $present} {
            odb::dbBox_create $master [$tech findLayer $layer] {*}[lrange $rect 1 4]
            incr added
        }
    }

    # CHECK AGAINST THE ABSTRACT
    set wanted [obstruction_list $abstract]
    set got [obstruction_list $master]
    set missing [lmap rect $wanted {if {$rect in $got} continue; set rect}]
    set extra [lmap rect $got {if {$rect in $wanted} continue; set rect}]
    if {[llength $missing] > 0 || [llength $extra] > 0} {
        utl::error FLW 973 "The obstructions of $name differ from $::env(PARTITION_LEF) after $added were\
            added: [llength $missing] missing and [llength $extra] extra, first [lindex [concat $missing $extra] 0]."
    }
    set wanted [pin_list $abstract]
    set got [pin_list $master]
    set differing [lmap pin $wanted {if {$pin in $got} continue; lindex $pin 0}]
    if {[llength $got] != [llength $wanted] || [llength $differing] > 0} {
        utl::error FLW 974 "The pins of $name differ from $::env(PARTITION_LEF): [llength $got] against\
            [llength $wanted], [llength $differing] differing, first [lindex $differing 0]."
    }
    if {[$master getWidth] != [$abstract getWidth] || [$master getHeight] != [$abstract getHeight]} {
        utl::error FLW 980 "$name measures [$master getWidth] by [$master getHeight] against\
            [$abstract getWidth] by [$abstract getHeight] in $::env(PARTITION_LEF)."
    }
    utl::info FLW 977 "$name: added $added obstructions, [llength [obstruction_list $master]] as in\
        $::env(PARTITION_LEF)."
}

# Written back under the name that the final report reads.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
