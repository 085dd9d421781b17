source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl
source $::env(PROJECT_ROOT)/flow/jaslo_cfr/clock_procs.tcl

# LATE CLOCK PINS
# The SRAMs' clock pins and the inputs of the forwarding buffers of fec_clk
# and mac_clk are taken off the clock nets, so that the tree builder puts
# none of them on a macro tree of its own. Each is hung on its domain's
# register tree afterwards, level with the registers that it talks to.
set late_pins {}
foreach master [list $::context_master $::schedule_master] {
    foreach inst [insts_of_master $master] {
        foreach iterm [$inst getITerms] {
            if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
                lappend late_pins $iterm
            }
        }
    }
}
foreach name $::forwarding_buffers {
    lappend late_pins [[[ord::get_db_block] findInst $name] findITerm A]
}
set ::late_clock_pins {}
foreach iterm $late_pins {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set inst [$iterm getInst]
    lappend ::late_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName] [$inst isDoNotTouch]]
    $inst setDoNotTouch 0
    $iterm disconnect
}
utl::info FLW 960 "Took [llength $::late_clock_pins] SRAM and forwarding clock pins off the clock nets."

# PARTITION CLOCK PINS
# Off the net as well. They get a drive of their own from the root after the
# tree, so that each partition's pin can be set ahead of the top's registers
# by the partition's own insertion delay.
set ::partition_clock_pins {}
foreach inst [insts_of_master $::partition_master] {
    set iterm [$inst findITerm clk_core]
    lappend ::partition_clock_pins [$inst getName]
    $iterm disconnect
}

# DIVIDERS
# The two divider flops are clocked at the root after the tree, so that the
# divided trees start about one tree depth earlier and can end level with
# the clk_core registers. They are no sinks of the clk_core tree.
set ::divider_clock_pins {}
foreach inst [divider_flops] {
    lappend ::divider_clock_pins [$inst getName]
    [$inst findITerm CLK] disconnect
}

# CLOCK GATE CLONES
# The gearbox, MAC report and arbiter gates each clock 128 to 460 registers
# spread over the whole spine, and their trees reached 130 to 250 ps more
# than the free registers of their clock. Every gate is cloned down to 8
# registers within 20 um and drives them itself, without a tree of its own.
# With 16 within 30 um the ICGx3 nets were routed to 80 to 100 um, mostly
# on M2 to M4, and reached 78 to 112 ps of slew at TT (run 20).
clone_clock_gates 8 20.0

# BYPASS MUXES
# The muxes stayed as built through placement, since the SDC names their
# pins. The tree builder must buffer the clk_core net at their test inputs.
foreach name $::clock_muxes {
    [[ord::get_db_block] findInst $name] setDoNotTouch 0
}

# CLOCK GATES AND MUXES IN SLVT
# The synthesized RVT ICGx1 and AO22x2 took 70 to 90 ps each, with slews of
# 100 to 170 ps, into the first buffer of their trees. A gate drives up to
# 8 registers directly, so it is an ICGx3.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        $inst swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_SL]
    } elseif {[lsearch -exact $::clock_muxes [$inst getName]] >= 0} {
        swap_to_slvt $inst
    }
}

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and the tree is routed on
# M5 and above, which has 19.
set_wire_rc -clock -layer M5
signal_wire_rc


# LEGALIZATION IN THE TREE STEP
# The tree step legalizes with the default reach of 100 rows, and clock
# buffers in the crowded gearbox rows at mid-height then leave some of its
# flops with no place (DPL-0036). The step's call gets the placement step's
# reach (DETAIL_PLACEMENT_ARGS, which the tree step does not keep).
if {[info commands stock_detailed_placement] eq ""} {
    rename detailed_placement stock_detailed_placement
    proc detailed_placement {args} {
        stock_detailed_placement -max_displacement {130 130} {*}$args
    }
}
