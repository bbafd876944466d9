source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(CTS_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
set reports $::env(REPORTS_DIR)

# Tracks by which the gcells exceed their adjusted capacity, over all routing layers.
proc overflow_count {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set count 0
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
        if {$excess > 0} {
          set count [expr {$count + $excess}]
        }
      }
    }
  }
  return [format %.0f $count]
}

# GLOBAL ROUTE
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt -verbose
set first_overflow [overflow_count]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
if {$::env(CONSTRAINTS_AFTER_PARASITICS) eq "1"} {
  source $::env(FLOW_DIR)/read_constraints.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -global_routing
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
source $::env(FLOW_DIR)/vt_recover.tcl
detailed_placement
check_placement -verbose -report_file_name $reports/check_placement.rpt
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
puts "global route overflow: $first_overflow tracks at first, [overflow_count] after repair"
estimate_parasitics -global_routing

# REPORTS
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clock_report.tcl
write_guides $::env(RESULTS_DIR)/route.guide
write_db $::env(RESULTS_DIR)/5_1_grt.odb
write_def $::env(RESULTS_DIR)/5_1_grt.def
