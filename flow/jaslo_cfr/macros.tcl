source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] dy] / double($dbu)}]

proc fix_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

proc keepout {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# An SRAM with its pins on the west edge keeps pin_keepout clear there and
# macro_keepout on its other sides.
proc fix_sram {inst x y} {
    fix_macro $inst $x $y R0
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    keepout [expr {[$box xMin] / double($dbu) - $::pin_keepout}] \
        [expr {[$box yMin] / double($dbu) - $::macro_keepout}] \
        [expr {[$box xMax] / double($dbu) + $::macro_keepout}] \
        [expr {[$box yMax] / double($dbu) + $::macro_keepout}]
}

# PARTITIONS
# The west column is placed R0 and the east column MY, so every partition
# has its pin edge on the spine.
lassign [partition_grid] west_x east_x rows width height
set partitions [insts_of_master $::partition_master]
if {[llength $partitions] != $::partition_count} {
    utl::error FLW 922 "Found [llength $partitions] instances of $::partition_master."
}
foreach inst $partitions {
    if {![regexp {u_subcarrier_([0-9]+)$} [$inst getName] -> index]} {
        utl::error FLW 923 "Partition [$inst getName] has no index."
    }
    lassign [partition_slot $index] row column
    if {$column eq "west"} {
        fix_macro $inst $west_x [lindex $rows $row] R0
    } else {
        fix_macro $inst $east_x [lindex $rows $row] MY
    }
}

# SPINE
# The SRAM column stands off the east column by a strip of rows, so that the
# east partitions' pins on M4 are not walled in by the SRAMs' M1 to M4
# obstructions (run 08 overflowed there). Its pins face the arbiter strip to
# the west.
set spine_x0 [expr {$west_x + $width}]
set spine_x1 [expr {$east_x - $::channel}]
lassign [master_size $::context_master] sram_width sram_height
set column_x [snap_down [expr {$east_x - $::sram_access - $sram_width}] $::site_width]
set arbiter_strip [expr {$column_x - $::pin_keepout - $spine_x0}]
if {$arbiter_strip < 8.0} {
    utl::error FLW 924 "The arbiter strip is only $arbiter_strip um wide."
}

# STACK ENDS
# The strips above and below the partition columns are kept free of cells.
# Placement filled them with gearbox registers up to 100 um from the spine
# (run 07). Only the spine's ends stay open.
set stack_bottom [lindex $rows end]
set stack_top [expr {[lindex $rows 0] + $height}]
set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
foreach span [list [list 0 $spine_x0] [list $east_x $die_width]] {
    lassign $span x0 x1
    keepout $x0 0 $x1 $stack_bottom
    keepout $x0 $stack_top $x1 $die_height
}

# CONTEXT MACROS
# Banks in name order: the first four macros above the clock zone from its
# north side upward, the last four below it from its south side downward.
set contexts [insts_of_master $::context_master]
if {[llength $contexts] != 8} {
    utl::error FLW 925 "Found [llength $contexts] instances of $::context_master."
}
set middle [expr {$die_height / 2}]
set pitch [expr {$sram_height + $::macro_keepout}]
set upper [snap [expr {$middle + $::clock_zone / 2}] $::row_height]
set lower [snap [expr {$middle - $::clock_zone / 2 - $sram_height}] $::row_height]
set slot 0
foreach inst $contexts {
    if {$slot < 4} {
        set y [expr {$upper + (3 - $slot) * $pitch}]
    } else {
        set y [expr {$lower - ($slot - 4) * $pitch}]
    }
    fix_sram $inst $column_x $y
    incr slot
}
set column_bottom [expr {$lower - 3 * $pitch}]

# SCHEDULE MACROS
# Side by side under the context column and flush with its east edge, each
# with its pin edge on a strip of logic: APB and sequencer logic west of the
# first and in the gap before the second. The rows south of them hold the
# rest of the APB registers.
set schedules [insts_of_master $::schedule_master]
if {[llength $schedules] != 2} {
    utl::error FLW 926 "Found [llength $schedules] instances of $::schedule_master."
}
lassign [master_size $::schedule_master] schedule_width schedule_height
set schedule_y [snap_down [expr {$column_bottom - $::macro_keepout - $schedule_height}] $::row_height]
set second_x [snap_down [expr {$column_x + $sram_width - $schedule_width}] $::site_width]
set first_x [snap_down [expr {$second_x - $::schedule_gap - $schedule_width}] $::site_width]
if {$schedule_y < $stack_bottom} {
    utl::error FLW 927 "The schedule macros fall below the partition stack."
}
if {$first_x - $::pin_keepout < $spine_x0} {
    utl::error FLW 936 "The first schedule macro's pins fall on the west column."
}
fix_sram [lindex $schedules 0] $first_x $schedule_y
fix_sram [lindex $schedules 1] $second_x $schedule_y
