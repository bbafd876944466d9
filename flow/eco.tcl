source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)
set reports $::env(REPORTS_DIR)

# EDITS
# Fillers give way to the new cells and return after routing. The routes of every net whose
# pins change are redone; the rest of the wiring stays.
remove_fillers
global_route -start_incremental
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_timing -setup -setup_margin 0
foreach script $::env(ECO_SCRIPTS) {
  source $script
}
detailed_placement
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/check_placement.rpt

write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
