source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

signal_wire_rc

# PARTITION OUTPUT BUFFERS
# A partition's outputs leave through its own port buffers, whose slew reads
# 270 ps into 46 fF at SS. On run 26's global routes the ctx_save_data pins
# drove 48 to 70 fF of spine wire at 320 to 460 ps of slew, and that pin alone
# took 360 to 400 ps of the write lanes' clk_core cycle. The repair on the
# placement estimate sees about half that wire and left them, and the repair
# on the first route put their buffers over the partitions, where they were
# taken out again. Each output whose loads stand more than 20 um from its pin
# gets a buffer at the pin, on the spine side, which the resizer may size.
set pin_buffer_cell BUFx4_ASAP7_75t_R
set pin_buffer_reach 20.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set pin_buffers 0
foreach partition [insts_of_master $::partition_master] {
    set box [$partition getBBox]
    set west [expr {[$box xMax] <= $middle}]
    set x [expr {($west ? [$box xMax] + $dbu : [$box xMin] - $dbu) / double($dbu)}]
    foreach pin [get_pins -of_objects [get_cells [$partition getName]] -filter "direction == output"] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set pin_box [$iterm getBBox]
        set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set far [expr {[llength [$net getBTerms]] > 0}]
        foreach load [$net getITerms] {
            if {$load eq $iterm} {
                continue
            }
            lassign [[$load getInst] getLocation] load_x load_y
            if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $pin_buffer_reach * $dbu} {
                set far 1
                break
            }
        }
        if {!$far} {
            continue
        }
        insert_buffer -buffer_cell $pin_buffer_cell -net [get_nets -of_objects $pin] \
            -location [list $x [expr {$pin_y / double($dbu)}]] \
            -buffer_name partition_pin_buffer -net_name partition_pin_net
        incr pin_buffers
    }
}
utl::info FLW 905 "Buffered $pin_buffers partition outputs at their pins."
