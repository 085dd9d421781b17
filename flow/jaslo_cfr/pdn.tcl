source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# PARTITION FEED LINES
# Sign-off's IR solver draws each partition's current from its M5 pins at the
# partition's mid-height, so the M8 straps are laid out from those lines
# rather than from the core edge. The pitch is a ninth of the row pitch, so
# every mid-height line falls on the same place in the pattern.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set partitions [insts_of_master $::partition_master]
if {[llength $partitions] != $::partition_count} {
    utl::error FLW 937 "Found [llength $partitions] instances of $::partition_master."
}
# PARTITION M5 OBSTRUCTIONS
# The flow reads the abstract without its M5 obstruction (abstract_for_top.tcl),
# so the same rectangles are blocked here at the top, ahead of the grid and the
# routers. Read from the abstract itself, they follow a new partition outline.
proc abstract_obstructions {path layer} {
    set rects {}
    set in_obstruction 0
    set on_layer 0
    set lef [open $path]
    while {[gets $lef line] >= 0} {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            OBS { set in_obstruction 1 }
            END { set in_obstruction 0 }
            LAYER { set on_layer [expr {$in_obstruction && [lindex $words 1] eq $layer}] }
            RECT {
                if {$on_layer} {
                    lappend rects [lrange $words 1 4]
                }
            }
        }
    }
    close $lef
    return $rects
}

set m5 [[ord::get_db_tech] findLayer M5]
set m5_rects [abstract_obstructions $::env(PARTITION_LEF) M5]
if {[llength $m5_rects] == 0} {
    utl::error FLW 939 "No M5 obstruction in $::env(PARTITION_LEF)."
}
foreach inst $partitions {
    set box [$inst getBBox]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        utl::error FLW 944 "[$inst getName] has orientation $orient."
    }
    foreach rect $m5_rects {
        lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
        if {$orient in {MY R180}} {
            lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
            lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        odb::dbObstruction_create $block $m5 [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
            [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]
    }
}

set mid_lines [lsort -integer -unique [lmap inst $partitions {
    set box [$inst getBBox]
    expr {([$box yMin] + [$box yMax]) / 2}
}]]
set first_line [lindex $mid_lines 0]
set row_count [llength [lindex [partition_grid] 2]]
set row_pitch [expr {([lindex $mid_lines end] - $first_line) / ($row_count - 1)}]
set strap_pitch [expr {$row_pitch / 9}]
set line_pitch [expr {9 * $strap_pitch}]

# A line more than 50 nm off the pattern would leave its partition on the
# M5 pins between straps, which costs several mV.
foreach line $mid_lines {
    set offset [expr {($line - $first_line) % $line_pitch}]
    set offset [expr {min($offset, $line_pitch - $offset)}]
    if {$offset > 0.05 * $dbu} {
        utl::error FLW 938 "Partition mid-height [expr {$line / double($dbu)}] um is [expr {$offset / double($dbu)}] um off the M8 pattern."
    }
}

proc microns {value} {
    return [format %.3f [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

# Offsets of the strap centres from the core edge.
set line_offset [expr {$first_line - $core_y}]
set inner_offset [expr {round(0.74 * $dbu)}]   ;# half a strap and half the 1 um gap
set outer_offset [expr {round(2.22 * $dbu)}]   ;# one strap and gap further out
set inner_vss [microns [expr {($line_offset - $inner_offset) % $strap_pitch}]]
set inner_vdd [microns [expr {($line_offset + $inner_offset) % $strap_pitch}]]
set outer_vdd [microns [expr {$line_offset - $outer_offset}]]
set outer_vss [microns [expr {$line_offset + $outer_offset}]]

# CORE GRID
# Rails on M1 and M2, M5 straps at the partition's pitch in the top's own
# rows, and an M8/M9 mesh over the whole die, whose M9 straps are the block's
# supply pins. M6 and M7 carry no power, because the top's buses cross the
# partitions there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7

# M8 straps are only 0.48 um wide, so that a via stack into a partition's M5
# pin blocks few M6 and M7 tracks. A VSS and a VDD strap straddle each
# mid-height line in every pitch, and a second pair, on those lines only,
# stands one gap further out. The gaps are 1 um, which the kit's deck asks
# beside any M8 edge over 1 um long.
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch [microns $strap_pitch] -offset $inner_vss -nets VSS
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch [microns $strap_pitch] -offset $inner_vdd -nets VDD
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch [microns $line_pitch] -offset $outer_vdd -nets VDD
add_pdn_stripe -grid core -layer M8 -width 0.48 -pitch [microns $line_pitch] -offset $outer_vss -nets VSS

# M9 carries no signals, so its straps are packed at 5.4 um to keep the run
# along the narrow M8 straps short.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# PARTITIONS
# Their M5 straps are their supply pins, joined from the M8 straps above.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::partition_master
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078}

# SRAMS
# M5 straps across each SRAM's M4 rails, joined to the M8 straps. The first
# pair stands 3.24 um in from the pin edge. At 1.08 um its via stacks to M8
# sat in the pin escape, where the arbiter's M6 wires meet the SRAM pins,
# and 10 of run 28's 13 routing violations were M6 spacings and shorts to
# them (x 124.7 to 124.9 um).
define_pdn_grid -name srams -voltage_domains CORE -macro \
    -cells [list $::context_master $::schedule_master] -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 3.24
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch {0.078 0.078}
