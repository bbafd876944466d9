set block [ord::get_db_block]
set db [ord::get_db]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_BUFFER)]
set core [$block getCoreArea]
set x_min [ord::dbu_to_microns [$core xMin]]
set x_max [ord::dbu_to_microns [$core xMax]]
set y_mid [expr {([ord::dbu_to_microns [$core yMin]] + [ord::dbu_to_microns [$core yMax]]) / 2}]
set width [expr {$x_max - $x_min}]

# Macro outlines with their halo and two rows more, where no trunk cell may stand.
set clearance [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight] / double([$block getDbUnitsPerMicron])}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $::env(MACRO_HALO_X)}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $::env(MACRO_HALO_Y) - $clearance}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $::env(MACRO_HALO_X)}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $::env(MACRO_HALO_Y) + $clearance}]]
  }
}

# A trunk cell stands on the strip's middle row, or just clear of the macro that covers it.
proc free_spot {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set y [expr {$y - $y0 < $y1 - $y ? $y0 : $y1}]
    }
  }
  return [list $x $y]
}

# A net never takes its driver's name: the parasitics file maps names of nets and
# cells into one table, and a shared name leaves the net without parasitics.
proc add_trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  lassign [free_spot $x $y] x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  return $net
}

# SINKS OFF THE PORT
set port_net [[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# FEED
# The feed runs from the port to the strip's centre and drives nothing else, so every tap
# sees the same path up to the root.
set trunk_cells {}
set port_box [[$block findBTerm $::env(CORE_CLOCK_PORT)] getBBox]
set port_x [ord::dbu_to_microns [$port_box xMin]]
set port_y [ord::dbu_to_microns [$port_box yMin]]
set x_root [expr {$x_min + $width / 2}]
set feed_x [expr {min($port_x, $x_max) - 2.0}]
set segments [expr {int(ceil(($feed_x - $x_root) / $::env(CLOCK_FEED_STEP)))}]
set net [add_trunk_buffer core_clock_feed_0 $feed_x $port_y $port_net]
for {set index 1} {$index < $segments} {incr index} {
  set x [expr {$feed_x - ($feed_x - $x_root) * $index / $segments}]
  set net [add_trunk_buffer core_clock_feed_$index $x $y_mid $net]
}

# BALANCED TRUNK
# Each level halves the span of the one above, so every tap sits at the same wire length and
# buffer depth from the root: taps at the odd sixteenths of the strip for three levels.
set level_nets [list [add_trunk_buffer core_clock_root $x_root $y_mid $net]]
set level_xs [list $x_root]
for {set level 1} {$level <= $::env(CLOCK_TRUNK_LEVELS)} {incr level} {
  set offset [expr {$width / pow(2, $level + 1)}]
  set next_nets {}
  set next_xs {}
  set tap_parents {}
  foreach parent $level_nets x $level_xs {
    foreach side {-1 1} {
      set index [llength $next_nets]
      set name [expr {$level == $::env(CLOCK_TRUNK_LEVELS) ? "core_clock_tap_$index" : "core_clock_branch_${level}_$index"}]
      set child_x [expr {$x + $side * $offset}]
      lappend next_nets [add_trunk_buffer $name $child_x $y_mid $parent]
      lappend next_xs $child_x
      lappend tap_parents $parent
    }
  }
  set level_nets $next_nets
  set level_xs $next_xs
}
set tap_nets $level_nets
set tap_xs $level_xs

# GATE COPIES BY TAP
# A unit's registers can stray far from its gate (an engine's drop counter sits by the
# sequencer), and one tree over them all grows deep. Each tap that holds enough of a gate's
# registers gets its own copy of the gate, with the same enables, and the stragglers stay
# with the original.
proc nearest_tap {inst} {
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set nearest 0
  for {set index 1} {$index < [llength $::tap_xs]} {incr index} {
    if {abs([lindex $::tap_xs $index] - $x) < abs([lindex $::tap_xs $nearest] - $x)} {
      set nearest $index
    }
  }
  return $nearest
}

set copies 0
foreach gate [lmap iterm $sinks {$iterm getInst}] {
  if {![string match $::env(CLOCK_GATE_CELLS) [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  array unset by_tap
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend by_tap([nearest_tap [$iterm getInst]]) $iterm
    }
  }
  set main_tap [lindex [lsort -integer -decreasing -stride 2 -index 1 \
    [concat {*}[lmap tap [array names by_tap] {list $tap [llength $by_tap($tap)]}]]] 0]
  foreach tap [array names by_tap] {
    if {$tap == $main_tap || [llength $by_tap($tap)] < $::env(CLOCK_GATE_MIN_SINKS)} {
      continue
    }
    set name "[$gate getName]_tap$tap"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_gclk]
    $copy_net setSigType CLOCK
    foreach pin {ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach iterm $by_tap($tap) {
      $iterm disconnect
      $iterm connect $copy_net
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $by_tap($tap)]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    lappend sinks [$copy findITerm CLK]
    incr copies
  }
}

# SINKS TO TAPS
# Clock gates hang on the tap itself, and the free registers on a buffer of their own beside it,
# so that the gated branches, which are one gate deeper, start earlier.
set free_nets {}
foreach tap_net $tap_nets tap_x $tap_xs {
  set index [llength $free_nets]
  lappend free_nets [add_trunk_buffer core_clock_free_$index $tap_x $y_mid $tap_net]
}
set gate_count 0
foreach iterm $sinks {
  set inst [$iterm getInst]
  set nearest [nearest_tap $inst]
  if {[string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
    $iterm connect [lindex $tap_nets $nearest]
    incr gate_count
  } else {
    $iterm connect [lindex $free_nets $nearest]
  }
}

# MACROS
# Each macro hangs one level above its tap, through a buffer of its own beside its clock pin,
# so that it can be brought to its lead ahead of the registers by delay alone and its pin load
# stays off the trunk. A macro's own clock gate takes the pin's place on that buffer and
# stands beside it.
set macro_buffers {}
set macro_gates 0
foreach iterm $::macro_clock_pins entry $::macro_entries {
  set tap [nearest_tap [$iterm getInst]]
  set index [lsearch -exact $::macro_clock_pins $iterm]
  set box [$iterm getBBox]
  set pin_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set net [add_trunk_buffer core_clock_macro_$index $pin_x $pin_y [lindex $tap_parents $tap]]
  set buffer [lindex $trunk_cells end]
  lappend macro_buffers $buffer
  $entry connect $net
  if {$entry ne $iterm} {
    set gate [$entry getInst]
    set box [$buffer getBBox]
    lassign [free_spot [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMin]]] x y
    $gate setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $gate setPlacementStatus PLACED
    lappend trunk_cells $gate
    incr macro_gates
  }
}
global_connect
puts "clock: feed of $segments buffers, [llength $tap_nets] taps at [join [lmap x $tap_xs {format %.1f $x}] {, }] um, $gate_count gates on the taps, $copies of them copies"
puts "clock: [llength $macro_buffers] macros on buffers of their own, $macro_gates of them through their own gate"
