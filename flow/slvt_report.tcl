source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(FINAL_ODB)
# The constraints pick the reference register of each port budget as they are read, so the
# parasitics come first. They are read again for the port loads.
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)
report_worst_slack -max -digits 1
source $::env(FLOW_DIR)/slvt_slack.tcl
