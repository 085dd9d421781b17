# The extraction rules' sheet figures for M8 and M9, in kohm per um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# SUPPLIES OF KEPT CELLS
# global_connect skips dont_touch cells (ODB-0383), which left the clock
# generator's and the forwarding buffers' supply pins on no net in sign-off's
# grid check. Their pins are joined here with dont_touch lifted for the call.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}
utl::info FLW 982 "Joined the supply pins of [llength $kept] kept cells."
