source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(FLOW_DIR)/timing_setup.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]

# HOLD IN ONE TEST MODE
# The flow's constraints leave the three clocks unrelated, but the tester shifts all of them
# from one edge, so scan paths that change clock get their hold checked and repaired here, under
# that mode's own constraints.
estimate_parasitics -placement
set mode [file rootname [file tail $::env(MODE_SDC)]]
report_worst_slack -min -digits 1
unset_dont_use $::env(HOLD_DELAY_CELLS)
set cells_before [llength [get_cells *]]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
puts "hold in $mode mode: [expr {[llength [get_cells *]] - $cells_before}] buffers added"
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_verilog $::env(RESULTS_DIR)/4_cts.v
