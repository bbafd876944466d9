source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1

# PARASITICS, THEN CONSTRAINTS
# The constraints pick each port budget's reference register, the one nearest the mean clock
# arrival, when they are read. Read before the parasitics, they pick it on a layout without
# wires. The parasitics are read again after them, since a load set by the constraints is
# otherwise timed without its wire. SDC_BEFORE_SPEF=1 gives the order of release 1.1.
set constraints_first [expr {[info exists ::env(SDC_BEFORE_SPEF)] && $::env(SDC_BEFORE_SPEF) eq "1"}]
if {!$constraints_first} {
  read_spef $::env(FINAL_SPEF)
}
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
read_spef $::env(FINAL_SPEF)

set mode $::env(CORRELATION_MODE)
set scene slow
set stem $::env(CORRELATION_OUT)

# REFERENCE REGISTERS
# Each port budget's register against the mean arrival of its clock, at the slow corner.
foreach {variable clock} {core_reference core_clk fabric_reference fabric_clk tap_reference tck} {
  if {![info exists ::$variable]} {
    continue
  }
  set at [lsearch -exact [set ::$variable] -reference_pin]
  if {$at < 0} {
    puts "correlation: $mode reference $clock: none, ports count from the clock edge"
    continue
  }
  set pin [lindex [set ::$variable] [expr {$at + 1}]]
  set latency [clock_pin_latency $pin $clock $scene]
  set latencies {}
  foreach register [clock_register_pins $clock] {
    set value [clock_pin_latency $register $clock $scene]
    if {$value ne ""} {
      lappend latencies $value
    }
  }
  set mean [mean $latencies]
  puts [format "correlation: %s reference %s: %s %.1f ps, mean %.1f ps, %+.1f ps from the mean" \
    $mode $clock [get_full_name $pin] $latency $mean [expr {$latency - $mean}]]
}

# SIGN-OFF ENDPOINTS
# The worst setup endpoints of the sign-off run, each with the startpoint of its worst path.
set count $::env(CORRELATION_COUNT)
set ends {}
set facts [open $::env(CORRELATION_SIGNOFF_TSV)]
while {[gets $facts line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max"} {
    lappend ends [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 6]]
  }
}
close $facts
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]]
if {[llength $ends] == 0} {
  error "correlation: no setup endpoint in $::env(CORRELATION_SIGNOFF_TSV)"
}

proc pin_or_port {name} {
  set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $port] == 1} {
    return $port
  }
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "correlation: no pin or port $name"
  }
  return $pin
}

# A register's output or a macro's pin is a point of the path, a port or a clock pin its start.
proc path_selection {start end} {
  set from [pin_or_port $start]
  set to [list -to [pin_or_port $end]]
  if {[get_property $from is_port] || [get_property $from is_register_clock]} {
    return [concat [list -from $from] $to]
  }
  return [concat [list -through $from] $to]
}

# FLOW SLACK PER PATH
set table [open $stem.tsv w]
puts $table [join {mode signoff_ps flow_ps difference_ps startpoint endpoint} \t]
set report $stem.rpt
file delete $report
foreach end $ends {
  lassign $end signoff endpoint startpoint
  set selection [path_selection $startpoint $endpoint]
  set found [find_timing_paths -path_delay max -scenes $scene {*}$selection]
  if {[llength $found] == 0} {
    puts "correlation: $mode no flow path from $startpoint to $endpoint"
    puts $table [join [list $mode [format %.1f [expr {$signoff * 1e3}]] - - $startpoint $endpoint] \t]
    continue
  }
  set flow [expr {[[lindex $found 0] slack] * 1e12}]
  set signoff_ps [expr {$signoff * 1e3}]
  puts [format "correlation: %s sign-off %7.1f ps, flow %7.1f ps, %+6.1f ps  %s -> %s" \
    $mode $signoff_ps $flow [expr {$flow - $signoff_ps}] $startpoint $endpoint]
  puts $table [join [list $mode [format %.1f $signoff_ps] [format %.1f $flow] \
    [format %+.1f [expr {$flow - $signoff_ps}]] $startpoint $endpoint] \t]
  report_checks -path_delay max -scene $scene {*}$selection -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 2 >> $report
}
close $table
