source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

# SPINE LOGIC
# Global placement fills every free row, and with its routability inflation
# (+56% in run 30) it put a cluster of 438 arbiter cells, the leaf state and
# its compares, into the west port strip, 110 um from the spine. The
# crossing paths from the slot timer into that state then missed by up to
# 180 ps on the global routes. The context logic and the partition drives
# belong in the spine, so each of their cells that global placement left
# outside it is moved to the spine's nearer edge at its own height, and
# legalization gives it a row there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [partition_grid] west_x east_x rows width height
set spine_west [expr {round(($west_x + $width) * $dbu)}]
set spine_east [expr {round($east_x * $dbu)}]
set moved 0
foreach inst [$block getInsts] {
    if {![string match u_context/* [$inst getName]] && ![string match u_partition_drive_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    set cell_width [[$inst getMaster] getWidth]
    if {$x < $spine_west} {
        $inst setLocation $spine_west $y
        incr moved
    } elseif {$x + $cell_width > $spine_east} {
        $inst setLocation [expr {$spine_east - $cell_width}] $y
        incr moved
    }
}
utl::info FLW 908 "Moved $moved cells of the context logic and the partition drives into the spine."

# GEARBOX CONTROL
# The FIFO's write control (the word's valid flags, count, pointers and the
# decode of each entry's gate enable) feeds the gate clones of every entry,
# which stand beside their registers along the whole spine, and must reach
# them within one clk_core period from the packed word. Left free, global
# placement put it at the south end beside the drop counter that the APB
# side reads, and the enable of a clone at the north end ran 350 um (run 35:
# -120.2 ps at SS on 64 clone enables). It is moved to the clock zone at
# mid-height, from where no clone is more than half the spine away, and
# legalization gives it rows there. Its cells are found as the fan-in of the
# entry and port gates' enables and of the control registers, up to the
# registers that start it, since the gearbox is flattened and its logic has
# no names.
set control_pins {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_gearbox.g_entry*u_entry_gate/u_cell} $name] || $name eq {u_gearbox.u_port_gate/u_cell}} {
        lappend control_pins [$inst findITerm ENA]
    } elseif {[regexp {^u_gearbox\.(count|write_pointer|read_pointer|output_valid)} $name]} {
        lappend control_pins [$inst findITerm D]
    }
}
if {[llength $control_pins] != 16} {
    utl::error FLW 909 "Found [llength $control_pins] gearbox control pins, expected 16."
}
set control {}
set visited [dict create]
while {[llength $control_pins] > 0} {
    set pin [lindex $control_pins end]
    set control_pins [lrange $control_pins 0 end-1]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inst [$driver getInst]
        set name [$inst getName]
        if {[dict exists $visited $name]} {
            continue
        }
        dict set visited $name 1
        if {[string match u_* $name] && ![string match u_gearbox.* $name]} {
            continue
        }
        lappend control $inst
        if {![[$inst getMaster] isSequential]} {
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend control_pins $input
                }
            }
        }
    }
}
set die [$block getDieArea]
set centre_x [expr {($spine_west + $spine_east) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set pitch_x [expr {round(1.0 * $dbu)}]
set pitch_y [expr {round(2 * $::row_height * $dbu)}]
set index 0
foreach inst $control {
    $inst setLocation [expr {$centre_x + ($index % 8 - 4) * $pitch_x}] \
        [expr {$centre_y + ($index / 8 - 4) * $pitch_y}]
    incr index
}
utl::info FLW 910 "Moved [llength $control] cells of the gearbox's FIFO control to mid-height."
