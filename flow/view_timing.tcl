source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1

# TIMING VIEW OF ONE CORNER
# The session holds one corner, or the fast view would take the slow clock-to-output. Drivers
# on the inputs are left out, since the model would count the driving cell into every arc.
proc set_driving_cell {args} {}
if {$::env(CONSTRAINTS_AFTER_PARASITICS) eq "1"} {
  read_spef $::env(FINAL_SPEF)
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
source $::env(FLOW_DIR)/timing_setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)
set corner $::env(CORNERS)
write_timing_model -corner $corner -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
