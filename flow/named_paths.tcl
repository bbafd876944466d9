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

# PATHS OF THE PLAN
# The engines' address counter, read data into an engine's read register, and the boot record.
set engine_addresses [get_cells g_engine*.u_engine.mt_addr*]
set read_registers [get_cells g_engine*.u_engine.read_data*]
set paths [list \
  "address counter" [list -from $engine_addresses -to $engine_addresses] \
  "read data" [list -from [get_ports mt_rdata*] -to $read_registers] \
  "boot record" [list -from [get_ports sys_boot_valid] -to [get_cells u_boot.record*]] \
  "worst" {}]
foreach {name selection} $paths {
  set found [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1 {*}$selection]
  if {[llength $found] == 0} {
    error "named paths: no $name path"
  }
  set path [lindex $found 0]
  puts [format "named path: %-16s %8.1f ps  %s -> %s" $name [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}
