source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(ROUTE_ODB)
source $::env(FLOW_DIR)/timing_setup.tcl
set reports $::env(REPORTS_DIR)

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/check_placement.rpt

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# EXTRACTED TIMING
# ASAP7 has one set of extraction rules, so both corners read the same parasitics. The
# constraints are read after them, because they pick the register nearest the mean clock
# arrival for every port budget as they are read. Read on the database without wires, they
# picked one 12 ps early at 769 ps. The parasitics are read again for the port loads.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
