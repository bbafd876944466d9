# Latency of a clock pin at one scene, midway between its early and late arrival of the rising
# edge; empty where that edge does not reach it.
proc clock_pin_latency {pin clock scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

# Clock pins of the registers on the rising edge of a clock: no macros and no clock gates.
proc clock_register_pins {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [string match $::env(CLOCK_GATE_CELLS) [$master getName]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock pins that a net reaches through the buffers of the tree.
proc tree_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match $::env(CLOCK_BUFFER_CELLS) [[$inst getMaster] getName]]} {
      set found [concat $found [tree_sinks [[$inst findITerm Y] getNet]]]
    } else {
      lappend found $iterm
    }
  }
  return $found
}
