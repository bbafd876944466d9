# PORT REGISTERS
# Registers on port paths must land within the limit of their clock's mean arrival at every
# corner. Clocks, resets, scan enable and test mode carry no budget and are left out.
set budget_ports [lmap port [get_ports *] {
  if {[lsearch -exact $::env(UNBUDGETED_PORTS) [get_full_name $port]] >= 0} continue
  set port
}]
set budget_inputs [lmap port $budget_ports {expr {[get_property $port direction] eq "input" ? $port : [continue]}}]
set budget_outputs [lmap port $budget_ports {expr {[get_property $port direction] eq "output" ? $port : [continue]}}]
set port_cells {}
foreach cell [concat [get_fanout -from $budget_inputs -endpoints_only -only_cells] \
                     [get_fanin -to $budget_outputs -startpoints_only -only_cells]] {
  dict set port_cells [get_full_name $cell] 1
}

# ARRIVALS BY CLOCK AND CORNER
set report [open $::env(REPORTS_DIR)/clock_arrivals.rpt w]
puts $report [format "%-11s %-5s %9s %9s %9s %6s %9s %9s %11s" \
  clock corner "mean ps" "min ps" "max ps" ports "early ps" "late ps" "macro lead"]
set misses 0
foreach clock $::env(CLOCK_NAMES) {
  set pins [clock_register_pins $clock]
  foreach scene $::env(CORNERS) {
    set latencies {}
    set port_latencies {}
    foreach pin $pins {
      set latency [clock_pin_latency $pin $clock $scene]
      if {$latency eq ""} {
        continue
      }
      lappend latencies $latency
      if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
        lappend port_latencies $latency
      }
    }
    set mean [mean $latencies]
    set early [expr {[tcl::mathfunc::min {*}$port_latencies] - $mean}]
    set late [expr {[tcl::mathfunc::max {*}$port_latencies] - $mean}]
    set leads {}
    if {$clock eq $::env(CORE_CLOCK)} {
      foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
          continue
        }
        set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
        lappend leads [expr {$mean - [clock_pin_latency [sta::db_to_sta_pin $iterm] $clock $scene]}]
      }
    }
    set lead [expr {[llength $leads] ? [format "%.1f..%.1f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] : "-"}]
    puts $report [format "%-11s %-5s %9.1f %9.1f %9.1f %6d %9.1f %9.1f %11s" $clock $scene $mean \
      [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $port_latencies] $early $late $lead]
    set worst [expr {max(-$early, $late)}]
    set verdict [expr {$worst <= $::env(PORT_SKEW_LIMIT) ? "within" : "OUTSIDE"}]
    if {$worst > $::env(PORT_SKEW_LIMIT)} {
      incr misses
    }
    puts [format "clock: %s %s insertion %.1f ps (%.1f to %.1f), port registers %+.1f to %+.1f ps of the mean, %s %d ps, macro lead %s ps" \
      $clock $scene $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $early $late $verdict $::env(PORT_SKEW_LIMIT) $lead]
  }
}
close $report
