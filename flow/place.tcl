source $::env(FLOW_DIR)/load.tcl
read_db $::env(FLOORPLAN_ODB)
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl

# UNIT COLUMNS
source $::env(FLOW_DIR)/seed_units.tcl

# FIRST PLACEMENT
# The placer's repairs buffer scan_en for now; its own tree replaces that after stitching.
global_placement -skip_initial_place -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# VERSION TIES
if {$::env(SPARE_CELLS) eq "1"} {
  source $::env(FLOW_DIR)/version_ties.tcl
}

# SCAN CHAINS AND SCAN ENABLE
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/scan_enable_tree.tcl

# SPARE CELLS
if {$::env(SPARE_CELLS) eq "1"} {
  source $::env(FLOW_DIR)/spare_cells.tcl
}
global_connect

# FINAL PLACEMENT
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
# Every switching port gets a buffer of its own at the pin.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
# Port registers that also feed their unit's logic carry the pin's wire; sizing and buffering
# here keeps such paths from reaching the tree stage late.
estimate_parasitics -placement
repair_timing -setup -skip_vt_swap
detailed_placement
estimate_parasitics -placement

# REPORTS
set reports $::env(REPORTS_DIR)
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

write_db $::env(RESULTS_DIR)/3_place.odb
write_def $::env(RESULTS_DIR)/3_place.def
write_verilog $::env(RESULTS_DIR)/3_place.v
source $::env(FLOW_DIR)/write_scan_chains.tcl

# GATES
source $::env(FLOW_DIR)/checks.tcl
