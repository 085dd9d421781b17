source $::env(SCRIPTS_DIR)/load.tcl

# The partition's configuration lists the slow and fast libraries only. The
# typical view, which sign-off reads too, takes the same Vt mix at TT.
if {$::env(CORNERS) eq "typ"} {
    set ::env(TYP_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) \
        [string map {PLACEHOLDER SL} $::env(TC_NLDM_LIB_FILES_T)]]
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)

# CONSTRAINTS
# The view is written without set_driving_cell, because write_timing_model
# counts the clock port's driver into every arc and the top would then read
# hold across the boundary about 25 ps too optimistic.
set sdc_in [open $::env(SDC_FILE)]
set sdc_out [open $::env(OBJECTS_DIR)/views.sdc w]
foreach line [split [read $sdc_in] \n] {
    if {![string match set_driving_cell* [string trim $line]]} {
        puts $sdc_out $line
    }
}
close $sdc_in
close $sdc_out
read_sdc $::env(OBJECTS_DIR)/views.sdc

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# VIEWS
if {[llength $::env(CORNERS)] != 1} {
    utl::error FLW 940 "Views are written one corner a session, got CORNERS = $::env(CORNERS)."
}
set corner $::env(CORNERS)
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$::env(VIEW_LEF)} {
    write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
