source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(FINAL_ODB)
# The constraints pick the reference register of each port budget as they are read, so the
# parasitics come first. They are read again for the port loads.
read_spef $::env(FINAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
source $::env(FLOW_DIR)/timing_setup.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)
set mode [file rootname [file tail $::env(MODE_SDC)]]
set corner $::env(CORNERS)
set check [expr {$corner eq "slow" ? "setup" : "hold"}]
set min_max [expr {$corner eq "slow" ? "max" : "min"}]

proc scan_port {pin} {
  return [regexp {^scan_(in|out)\[[0-9]+\]$} [get_full_name $pin]]
}

proc clock_of {clock} {
  return [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
}

proc path_line {label end} {
  set start [[$end startpoint] pin]
  set slack [format %+.1f [expr {[$end slack] * 1e12}]]
  return "$label $slack ps from [get_full_name $start] ([clock_of [$end startpoint_clock]]) to [get_full_name [$end pin]] ([clock_of [$end target_clk]])"
}

# WORST PATHS
# The worst path of the mode, and the worst whose start and end are not scan ports. Scan ports
# carry no data outside shift, so the second is the mode's own figure.
set ends [find_timing_paths -path_delay $min_max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "mode paths: no timed path in $mode"
}
puts "mode paths: $mode $corner $check: [path_line worst [lindex $ends 0]]"
set found 0
foreach end $ends {
  if {![scan_port [[$end startpoint] pin]] && ![scan_port [$end pin]]} {
    puts "mode paths: $mode $corner $check: [path_line {worst without scan ports} $end]"
    set found 1
    break
  }
}
if {!$found} {
  error "mode paths: the first [llength $ends] paths of $mode all start or end at a scan port"
}

# LOCKUP BOUNDARIES
# Each lockup latch and the scan flop that it feeds, and the falling-edge flops at a chain's head.
if {$mode eq "shift" && $check eq "hold"} {
  foreach latch [get_cells scan_lockup_*] {
    set name [get_full_name $latch]
    foreach {label ends} [list "into $name" [find_timing_paths -to [get_pins $name/D] -path_delay min] \
                               "out of $name" [find_timing_paths -through [get_pins $name/Q] -path_delay min]] {
      if {[llength $ends] == 0} {
        error "mode paths: no hold path $label"
      }
      puts "mode paths: shift fast lockup: [path_line "hold $label" [lindex $ends 0]]"
    }
  }
  foreach flop [get_cells -filter "ref_name =~ SDFL*"] {
    set ends [find_timing_paths -to [get_pins [get_full_name $flop]/SI] -path_delay min]
    puts "mode paths: shift fast falling-edge: [path_line "hold into [get_full_name $flop]" [lindex $ends 0]]"
  }
}
