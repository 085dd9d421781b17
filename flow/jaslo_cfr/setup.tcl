source $::env(PROJECT_ROOT)/flow/lib/pins.tcl
source $::env(PROJECT_ROOT)/flow/lib/scan.tcl

# SCAN
set ::scan_enable_port scan_enable
set ::scan_partition_chains 4
set ::scan_top_chains {32 33 34 35}
# A synchronizer's first stage stays a plain flop, so that no chain ends on
# one (the crossing check fails such a chain). Its second stage takes the
# name of the synchronizer's output and is scanned.
# The clock generator's flops stay plain too. The divider flops clock at the
# root of clk_core, about 400 ps ahead of every register that a chain could
# hand them to, and the generator's cells and nets are kept: the hold repair
# left such a hop at -404.2 ps (run 30), stalled at -58.3 ps on the scan-out
# port behind them, and stopped on the kept driver of u_run_sync (RSZ-3009,
# both in run 34). In test the bypass muxes take clk_core, so only the
# generator's own nine flops go without a scan test.
set ::scan_keep {*_sync*stage1* u_clock_gen/*}
# Chains 32 to 34 carry the clk_core family and chain 35 the pclk flops.
set ::scan_core_chains 3
set ::scan_lockup_master DLLx1_ASAP7_75t_L
set ::scan_out_buffer_master BUFx4_ASAP7_75t_R
set ::scan_clock_muxes {
    u_clock_gen/u_div2_mux/u_cell clk_div2
    u_clock_gen/u_div4_mux/u_cell clk_div4
}

# FLOORPLAN
set ::partition_master cfr_subcarrier
set ::partition_count 8
set ::context_master fakeram7_128x64
set ::schedule_master fakeregfile_128x64

set ::west_strip 3.024          ;# equalizer port registers
set ::east_strip 1.08           ;# FEC port buffers
set ::channel 1.35              ;# between partitions, no rows
set ::clock_zone 54.0           ;# clock root, dividers and gearbox at mid-height
set ::sram_access 7.02          ;# rows between the SRAM column and the east column's pins
set ::pin_keepout 1.08          ;# pin side of every SRAM
set ::macro_keepout 0.54        ;# other sides, and between stacked SRAMs
set ::schedule_gap 6.48         ;# logic beside the second schedule macro's pins

# ROUTING
# Width of the stripes that block M3 and M5 in the strips beside the context
# SRAMs for global routing, as a share of their pitch (route_prepare.tcl).
# With the tracks' spacing, 0.2 and 0.15 take 36% of M3 and 26% of M5 there.
if {[info exists ::env(SPINE_TRACK_SHARE)]} {
    set ::spine_track_share $::env(SPINE_TRACK_SHARE)
} else {
    set ::spine_track_share {M3 0.2 M5 0.15}
}
set ::spine_stripe_pitch 0.19

# Site and row grid of the kit, in um.
set ::site_width 0.054
set ::row_height 0.27

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc insts_of_master {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

proc master_size {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 920 "No master $master is loaded."
    }
    return [list [expr {[$cell getWidth] / double($dbu)}] [expr {[$cell getHeight] / double($dbu)}]]
}

# PARTITION GRID
# Two columns of four, the stack centred in the die height on the row grid.
# Returns the x of the west and east columns and the y of rows 0 to 3, row 0
# at the north.
proc partition_grid {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set die_width [expr {[$die dx] / double($dbu)}]
    set die_height [expr {[$die dy] / double($dbu)}]
    lassign [master_size $::partition_master] width height

    set west_x [snap $::west_strip $::site_width]
    set east_x [snap_down [expr {$die_width - $::east_strip - $width}] $::site_width]
    set stack [expr {4 * $height + 3 * $::channel}]
    set bottom [snap_down [expr {($die_height - $stack) / 2}] $::row_height]
    if {$bottom < 0 || $east_x - $west_x - $width < 0} {
        utl::error FLW 921 "Partitions of $width x $height um do not fit the die."
    }

    set rows {}
    for {set row 0} {$row < 4} {incr row} {
        lappend rows [expr {$bottom + (3 - $row) * ($height + $::channel)}]
    }
    return [list $west_x $east_x $rows $width $height]
}

# Partition p sits in row p/2, west when p is even. The equalizer bits then
# leave the west edge in bit order beside the row that uses them.
proc partition_slot {index} {
    return [list [expr {$index / 2}] [expr {$index % 2 ? "east" : "west"}]]
}

# SIGNAL WIRES
# Every net that crosses a partition runs on M6 or M7, and the spine's long
# buses on M5 and M7, so the top's placement estimate takes the mean of M4 to
# M7 in each direction (about 16 ohm/um) in place of the platform's 32, which
# fits the partition's short nets on M2 and M3. With the platform's figure,
# repair put 4,973 long-wire buffers (1,061 um2) in the spine (run 10).
proc signal_wire_rc {} {
    set_wire_rc -signal -layers $::env(SIGNAL_WIRE_LAYERS)
}

# The nets into the context SRAMs' data inputs are left to the setup side.
# The write lanes end there, and a hold buffer on such a net delays the lane
# as well as the short path from the bank's select registers that needed it:
# with the SRAMs clocked with their registers, the tree's hold repair put
# HB4xp67 cells on 125 of the 512 data pins, about 220 ps of a lane at SS
# (run 23). Hold is then repaired further up the short paths, and the nets
# are freed again after the repair.
proc sram_data_nets {} {
    set nets {}
    foreach inst [insts_of_master $::context_master] {
        foreach iterm [$inst getITerms] {
            if {[string match wd_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return $nets
}

# The clock generator is placed by hand and fixed, and its internal nets are
# left to it: hold repair stopped with RSZ-3009 trying to buffer the divider's
# run history (run 11). Nets that leave it, the scan chain's among them, stay
# repairable.
proc keep_clock_generator_nets {} {
    foreach pin [get_pins -quiet -of_objects [get_cells u_clock_gen/*] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        set inside 1
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            if {![string match u_clock_gen/* [get_full_name $load]]} {
                set inside 0
            }
        }
        if {$inside && [llength [get_ports -quiet -of_objects $net]] == 0} {
            set_dont_touch $net
        }
    }
}
