source $::env(FLOW_DIR)/load_corners.tcl
read_def $::env(ECO_ROUTED_DEF)
source $::env(FLOW_DIR)/timing_setup.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# FINAL VIEWS
# Fill and every cell stay as revision 3 placed them.
check_placement -verbose -report_file_name $reports/check_placement.rpt
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES) -max_res $::env(RCX_MAX_RES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# NEW PATHS
# Setup and hold at every pin that the change wired, the fault register's D pin among them.
set pins {}
foreach net [get_nets eco_rev4_*] {
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      lappend pins $pin
    }
  }
}
set worst_setup 1e9
set worst_hold 1e9
set report [open $reports/eco_paths.rpt w]
foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  puts $report [format "%-40s setup %8.1f ps  hold %8.1f ps" [get_full_name $pin] $setup $hold]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
}
close $report
report_checks -path_delay max -scene slow -through [get_nets eco_rev4_fault_set] -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -scene fast -through [get_nets eco_rev4_fault_set] -format full_clock_expanded \
  -fields {slew capacitance fanout} > $reports/eco_hold.rpt
puts [format "eco paths: %d pins, worst setup %.1f ps, worst hold %.1f ps" [llength $pins] $worst_setup $worst_hold]
if {[llength $pins] == 0 || $worst_hold < 0 || $worst_setup < 0} {
  error "eco: the new paths miss setup or hold"
}
