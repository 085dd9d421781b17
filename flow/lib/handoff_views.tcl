source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 960 "Hand-off views are written one corner a session, got CORNERS = $::env(CORNERS)."
}
set view_corner $::env(CORNERS)

# LIBRARIES
# Neither level lists a typical corner. It takes the level's Vt mix at TT, and
# make adds the SRAM and partition views that the level needs.
if {$view_corner eq "typ"} {
    set ::env(TYP_LIB_FILES) [lsort -unique [concat $::env(TC_NLDM_LIB_FILES) \
        [string map {PLACEHOLDER SL} $::env(TC_NLDM_LIB_FILES_T)]]]
    lappend ::env(TYP_LIB_FILES) {*}$::env(HANDOFF_TYP_EXTRA_LIBS)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# As for the partition's routed views: no set_driving_cell, because
# write_timing_model would count the clock port's driver into every arc, and
# clocks propagated, so that port delays count from the built tree. Lines that
# match HANDOFF_MODEL_LEAVE_OUT are left out as well.
set leave_out ""
if {[info exists ::env(HANDOFF_MODEL_LEAVE_OUT)]} {
    set leave_out $::env(HANDOFF_MODEL_LEAVE_OUT)
}
set sdc_in [open $::env(SDC_FILE)]
set sdc_out [open $::env(OBJECTS_DIR)/handoff_$view_corner.sdc w]
foreach line [split [read $sdc_in] \n] {
    set text [string trim $line]
    if {[string match set_driving_cell* $text]} {
        continue
    }
    if {$leave_out ne "" && ![string match "#*" $text] && [regexp $leave_out $text]} {
        continue
    }
    puts $sdc_out $line
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/handoff_$view_corner.sdc

# VIEWS
set name $::env(DESIGN_NAME)
set label [dict get {slow ss typ tt fast ff} $view_corner]
write_timing_model -library_name ${name}_$label -cell_name $name $::env(VIEW_DIR)/${name}_$label.lib
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
