# PORT TIMING OF THE BLOCK OR OF ITS VIEW
# One corner in a session, the block routed and extracted, the view as its Liberty cell alone.
# Both take the 5% derates of the block's constraints, since the view's arcs carry none, and
# propagated clocks, since its arcs carry the tree.
set corner $::env(CORNERS)
set side $::env(VIEW_CHECK_SIDE)
if {$side eq "block"} {
  source $::env(FLOW_DIR)/load_corners.tcl
  read_db $::env(FINAL_ODB)
  set ::clock_tree_built 1
  read_sdc flow/view_check.sdc
  set macros [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64 */fakeram7_256x32}]
  set_timing_derate -early -cell_delay 0.90 $macros
  set_timing_derate -late -cell_delay 1.10 $macros
  source $::env(FLOW_DIR)/timing_setup.tcl
  read_spef $::env(FINAL_SPEF)
} else {
  define_corners $corner
  read_liberty -corner $corner $::env(VIEW_LIB)
  read_verilog $::env(VIEW_WRAPPER)
  link_design $::env(DESIGN_NAME)_view
  read_sdc flow/view_check.sdc
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_propagated_clock [all_clocks]

# WORST SLACK AT EACH PORT
set out [open $::env(VIEW_CHECK_OUT) w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach min_max {max min} {
    set ends [find_timing_paths $option $port -path_delay $min_max -group_path_count 1]
    if {[llength $ends] == 0} {
      continue
    }
    puts $out [format "%s %s %.2f" $name [expr {$min_max eq "max" ? "setup" : "hold"}] \
                 [expr {[[lindex $ends 0] slack] * 1e12}]]
  }
}
close $out
puts "view check: $side $corner: [llength [get_ports *]] ports read"
