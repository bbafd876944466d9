set scene [lindex $::env(CORNERS) 0]

# GROUP BALANCE
# Each root that the tree builder grew from (a tap's free buffer, or a gate) is a group. Groups
# that reach their registers early get delay buffers in front of their root, each driving that
# one pin, until every group is within the tolerance of the latest one. The target stays where
# the first round put it, since a group that overshoots by part of a buffer would otherwise
# drag all the others after it. CLOCK_BALANCE_AFTER_GATES puts a gated group's delay buffers
# between its gate and the tree below it.
proc group_latency {net} {
  set latencies {}
  foreach iterm [tree_sinks $net] {
    set latency [clock_pin_latency [sta::db_to_sta_pin $iterm] $::env(CORE_CLOCK) $::scene]
    if {$latency ne ""} {
      lappend latencies $latency
    }
  }
  mean $latencies
}

proc location {inst} {
  set box [$inst getBBox]
  list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]
}

# A group is named by its root net; its entry pin is the input of the cell that drives it.
set roots {}
set entries {}
foreach net [concat $free_nets $gated_nets] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      set entry [expr {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]] ? "CLK" : "A"}]
      dict set roots [$net getName] $net
      dict set entries [$net getName] [$inst findITerm $entry]
    }
  }
}

set pad_cells {}
set pads 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set latency {}
  dict for {group net} $roots {
    dict set latency $group [group_latency $net]
  }
  if {$round == 1} {
    set target [tcl::mathfunc::max {*}[dict values $latency]]
  }
  set added 0
  dict for {group net} $roots {
    if {$target - [dict get $latency $group] <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      continue
    }
    set entry [dict get $entries $group]
    if {$::env(CLOCK_BALANCE_AFTER_GATES) && [[$entry getMTerm] getName] eq "CLK"} {
      # Behind the gate the delay buffer switches only while the gate is open, where ahead of
      # it it runs at the full rate.
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [sta::db_to_sta_pin $iterm]}}]
      set pad [insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_PAD_BUFFER) \
        -buffer_name core_clock_gated_pad -net_name core_clock_gated_pad -location [location [$entry getInst]]]
    } else {
      set pad [insert_buffer -load_pins [list [sta::db_to_sta_pin $entry]] -buffer_cell $::env(CLOCK_PAD_BUFFER) \
        -buffer_name core_clock_pad -net_name core_clock_pad -location [location [$entry getInst]]]
    }
    lappend pad_cells [sta::sta_to_db_inst $pad]
    incr added
  }
  puts [format "clock: balance round %d, groups %.1f to %.1f ps, %d delay buffers added" $round \
    [tcl::mathfunc::min {*}[dict values $latency]] [tcl::mathfunc::max {*}[dict values $latency]] $added]
  incr pads $added
  if {$added == 0} {
    break
  }
}
puts "clock: $pads delay buffers balance [dict size $roots] groups"

# MACRO CLOCK PINS
# Each macro's own buffer gets delay buffers in front of it, until the macro's edge comes the
# lead ahead of the registers, so that its input hold is met without buffers on its data pins.
# The lead is set at the fast corner, where hold binds: the macros' 50 ps hold time is the same
# at every corner, while the lead grows with the slow corner's delays. It is measured at the
# macro pin, so a macro's own clock gate counts in it.
set macro_scene $::env(MACRO_CLOCK_CORNER)
set register_latency [mean [lmap pin [clock_register_pins $::env(CORE_CLOCK)] {
  clock_pin_latency $pin $::env(CORE_CLOCK) $macro_scene
}]]
set wanted [expr {$register_latency - $::env(MACRO_CLOCK_LEAD)}]
set macro_pads 0
for {set round 1} {$round <= $::env(CLOCK_BALANCE_ROUNDS)} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set added 0
  foreach iterm $macro_clock_pins buffer $macro_buffers {
    if {$wanted - [clock_pin_latency [sta::db_to_sta_pin $iterm] $::env(CORE_CLOCK) $macro_scene] <= $::env(MACRO_CLOCK_TOLERANCE)} {
      continue
    }
    set entry [$buffer findITerm A]
    set pad [insert_buffer -load_pins [list [sta::db_to_sta_pin $entry]] -buffer_cell $::env(CLOCK_PAD_BUFFER) \
      -buffer_name core_clock_macro_pad -net_name core_clock_macro_pad -location [location [$entry getInst]]]
    lappend pad_cells [sta::sta_to_db_inst $pad]
    incr added
  }
  incr macro_pads $added
  if {$added == 0} {
    break
  }
}
puts [format "clock: %d delay buffers bring the macros to %.1f ps at the %s corner, %.0f ps ahead of the registers" \
  $macro_pads $wanted $macro_scene $::env(MACRO_CLOCK_LEAD)]
