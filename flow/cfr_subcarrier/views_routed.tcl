source $::env(SCRIPTS_DIR)/load.tcl

if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 943 "Views are written one corner a session, got CORNERS = $::env(CORNERS)."
}
if {$::env(CORNERS) eq "typ"} {
    set ::env(TYP_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) \
        [string map {PLACEHOLDER SL} $::env(TC_NLDM_LIB_FILES_T)]]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)

# CONSTRAINTS
# As for the placed views, set_driving_cell is left out, because
# write_timing_model counts the clock port's driver into every arc. The tree is
# built, so the clock is propagated and the port delays count from the
# registers' mean arrival.
set sdc_in [open $::env(SDC_FILE)]
set sdc_out [open $::env(OBJECTS_DIR)/views_routed.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
set ::clock_tree_built 1
read_sdc $::env(OBJECTS_DIR)/views_routed.sdc

# VIEWS
file mkdir $::env(VIEW_DIR)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
