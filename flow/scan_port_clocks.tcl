source $::env(FLOW_DIR)/load.tcl
read_db $::env(CHECK_ODB)
read_sdc $::env(MODE_SDC)
source $::env(FLOW_DIR)/timing_setup.tcl
set mode [file rootname [file tail $::env(MODE_SDC)]]

# SCAN PORT CLOCKS
# A scan input must be timed on the clock of the flop that it feeds, and a scan output on that of
# the flop that drives it, so every path from or to a scan port keeps one clock.
set misses 0
set checked 0
foreach direction {from to} pattern {scan_in* scan_out*} {
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    set ends [find_timing_paths -$direction $port -path_delay max -group_path_count 100 -endpoint_path_count 4 \
                -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
      puts "scan clocks: FAIL $mode $name has no timed path"
      incr misses
      continue
    }
    foreach end $ends {
      set launch [$end startpoint_clock]
      set capture [$end target_clk]
      set launch_name [expr {$launch eq "NULL" ? "none" : [get_name $launch]}]
      set capture_name [expr {$capture eq "NULL" ? "none" : [get_name $capture]}]
      incr checked
      if {$launch_name ne $capture_name || $launch_name eq "none"} {
        puts "scan clocks: FAIL $mode $name: [get_full_name [[$end startpoint] pin]] on $launch_name to [get_full_name [$end pin]] on $capture_name"
        incr misses
      }
    }
  }
}
puts "scan clocks: $mode: $checked paths from or to [llength [get_ports {scan_in* scan_out*}]] scan ports, $misses on two clocks or none"
if {$misses > 0} {
  error "scan clocks: $misses scan port paths in $mode change clock"
}
