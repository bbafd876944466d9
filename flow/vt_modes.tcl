source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(FLOW_DIR)/timing_setup.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_propagated_clock [all_clocks]
estimate_parasitics -$::env(STAGE_PARASITICS)

# SLACK OF ONE MODE AFTER THE VT RECOVERY
# The recovery swaps under the flow's constraints, so each mode is timed at both corners
# and must keep its setup and hold at or above zero.
set mode [file rootname [file tail $::env(MODE_SDC)]]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "vt modes: %s setup %.1f ps, hold %.1f ps" $mode $setup $hold]
if {$setup < 0 || $hold < 0} {
  report_checks -path_delay [expr {$setup < 0 ? "max" : "min"}] -format full_clock_expanded
  error "vt modes: $mode falls below zero after the Vt recovery"
}
