# Every object query is watched while the constraints are read, and one that finds nothing is
# recorded for the placement gates.
set ::sdc_unmatched {}
set watched {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach command $watched {
  rename $command ::flow_unwatched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set result [uplevel 1 [list ::flow_unwatched_COMMAND {*}$args]]
    if {[llength $result] == 0} {
      lappend ::sdc_unmatched "COMMAND $args"
    }
    return $result
  }]
}
read_sdc $::env(FLOW_SDC)
foreach command $watched {
  rename $command {}
  rename ::flow_unwatched_$command $command
}
if {[llength $::sdc_unmatched] > 0} {
  puts "constraints that match nothing: [join $::sdc_unmatched {; }]"
}
