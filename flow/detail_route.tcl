source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(GRT_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# DETAILED ROUTE
# Signals stay on M1 to M7; M8 and M9 belong to the supply grid.
read_guides $::env(GRT_GUIDES)
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# ANTENNAS
check_antennas -report_file $reports/antenna.rpt

write_db $::env(RESULTS_DIR)/5_route.odb
write_def $::env(RESULTS_DIR)/5_route.def
