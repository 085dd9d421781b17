source $::env(PROJECT_ROOT)/flow/jaslo_cfr/setup.tcl

signal_wire_rc

# ROW SLICES
# Fixed for global placement only (slices.tcl), so repair and legalization
# may move them.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[$inst getPlacementStatus] eq "FIRM" && [regexp {/(g_row\[[0-9]\]\.u_row|u_mailbox_(north|south))/} $name]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
utl::info FLW 945 "Released $released slice cells."
