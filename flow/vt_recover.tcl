# MARGIN
# An empty VT_RECOVER_MARGIN turns the recovery off. An unset one is an error, so that a grade
# whose settings forgot it does not pass silently.
if {![info exists ::env(VT_RECOVER_MARGIN)]} {
  error "vt recovery: VT_RECOVER_MARGIN is not set (set it empty to turn the recovery off)"
}
if {[string trim $::env(VT_RECOVER_MARGIN)] eq ""} {
  puts "vt recovery: off"
  return
}
if {![string is double -strict [string trim $::env(VT_RECOVER_MARGIN)]]} {
  error "vt recovery: VT_RECOVER_MARGIN '$::env(VT_RECOVER_MARGIN)' is no number of ps"
}
if {![info exists ::env(VT_RECOVER_UNTIMED_MARGIN)]} {
  error "vt recovery: VT_RECOVER_UNTIMED_MARGIN is not set (set it empty to give every path the margin)"
}
set vt_untimed_margin [string trim $::env(VT_RECOVER_UNTIMED_MARGIN)]
if {$vt_untimed_margin ne ""} {
  if {![string is double -strict $vt_untimed_margin]} {
    error "vt recovery: VT_RECOVER_UNTIMED_MARGIN '$vt_untimed_margin' is no number of ps"
  }
  if {[llength $::env(VT_MODE_SDCS)] == 0} {
    error "vt recovery: VT_RECOVER_UNTIMED_MARGIN needs the modes of VT_MODE_SDCS"
  }
}

# Worst slack through the output pins of an instance, in ps; an untimed pin counts as INF.
proc vt_instance_slack {inst kind} {
  set worst INF
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set slack [get_property $pin $kind]
    if {$slack in {INF -INF}} {
      set slack [expr {$slack eq "INF" ? "INF" : -1e30}]
    } elseif {![string is double -strict $slack]} {
      error "vt recovery: no $kind on [get_full_name $pin] ($slack)"
    }
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_slack_below {slack limit} {
  expr {$slack ne "INF" && $slack < $limit}
}

proc vt_all_untimed {pins untimed_names} {
  foreach pin $pins {
    if {![dict exists $untimed_names [get_full_name $pin]]} {
      return 0
    }
  }
  return [expr {[llength $pins] > 0}]
}

# Pins whose slack a swap can change: the cell's outputs, and the drivers of its inputs, whose
# load and so every other fanout path moves with the input capacitance.
proc vt_watched_pins {inst} {
  set pins [get_pins -of_objects $inst -filter "direction == output"]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $input]
    if {$net eq ""} {
      continue
    }
    set pins [concat $pins [get_pins -quiet -of_objects $net -filter "direction == output"]]
    set pins [concat $pins [get_ports -quiet -of_objects $net -filter "direction == input"]]
  }
  return $pins
}

proc vt_pin_slacks {pins} {
  set slacks {}
  foreach pin $pins {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    foreach value [list $setup $hold] {
      if {$value ni {INF -INF} && ![string is double -strict $value]} {
        error "vt recovery: no slack on [get_full_name $pin] ($value)"
      }
    }
    lappend slacks [list $setup $hold]
  }
  return $slacks
}

# A swap holds when no watched pin falls below both its own slack and the floor, which is the
# pin's setup floor for setup and the flow's hold margin for hold. A path below the margin never
# gets slower.
proc vt_swap_holds {before after setup_floors hold_floor} {
  foreach old $before new $after setup_floor $setup_floors {
    lassign $old old_setup old_hold
    lassign $new new_setup new_hold
    if {[vt_slack_below $new_setup $setup_floor] && ($old_setup eq "INF" || $new_setup < $old_setup)} {
      return 0
    }
    if {[vt_slack_below $new_hold $hold_floor] && ($old_hold eq "INF" || $new_hold < $old_hold)} {
      return 0
    }
  }
  return 1
}

# Instances on a path and on the nets that its pins drive.
proc vt_path_instances {path} {
  set names {}
  foreach pin [[$path path] pins] {
    lappend names [get_full_name [$pin instance]]
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      foreach load [get_pins -quiet -of_objects $net] {
        lappend names [get_full_name [$load instance]]
      }
    }
  }
  return $names
}

proc vt_worst_path {kind args} {
  lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack {*}$args] 0
}

proc vt_path_slack {path} {
  expr {$path eq "" ? 1e30 : [get_property $path slack]}
}

# PINS THAT NO MODE TIMES
# Every mode holds scan_en constant, but the flow's constraints time its tree into the TAP and
# AHB registers against the one-period crossing bound, where it sets the worst setup slack. With
# VT_RECOVER_UNTIMED_MARGIN set, the pins that no mode of VT_MODE_SDCS times under its own case
# analysis take that margin as their setup floor instead of VT_RECOVER_MARGIN.
proc vt_mode_cases {sdc} {
  set channel [open $sdc]
  set lines [split [read $channel] \n]
  close $channel
  set cases {}
  foreach line $lines {
    set command [string trim [regsub {;\s*#.*$} $line ""]]
    if {![string match set_case_analysis* $command]} {
      continue
    }
    if {![regexp {^set_case_analysis\s+([01])\s+(\[[^]]+\])$} $command -> value query]} {
      error "vt recovery: '$command' in $sdc is no case analysis of one query"
    }
    set objects [subst $query]
    if {[llength $objects] == 0} {
      error "vt recovery: $query in $sdc matches nothing"
    }
    lappend cases $value $objects
  }
  return $cases
}

proc vt_untimed_pins {sdcs} {
  set pins [get_ports -filter "direction == input"]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      lappend pins {*}[get_pins -of_objects [sta::db_to_sta_inst $inst] -filter "direction == output"]
    }
  }
  foreach sdc $sdcs {
    set cases [vt_mode_cases $sdc]
    foreach {value objects} $cases {
      set_case_analysis $value $objects
    }
    set pins [lmap pin $pins {
      if {[get_property $pin slack_max] ne "INF" || [get_property $pin slack_min] ne "INF"} {
        continue
      }
      set pin
    }]
    foreach {value objects} $cases {
      unset_case_analysis $objects
    }
  }
  return $pins
}

# Paths through the untimed pins are cut out by their nets, which a swap leaves in place.
set vt_untimed_names {}
set vt_untimed_nets {}
if {$vt_untimed_margin ne ""} {
  foreach pin [vt_untimed_pins $::env(VT_MODE_SDCS)] {
    dict set vt_untimed_names [get_full_name $pin] 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend vt_untimed_nets $net
    }
  }
  puts [format "vt recovery: %d pins that no mode of %s times, setup floor %s ps" \
    [dict size $vt_untimed_names] [join [lmap sdc $::env(VT_MODE_SDCS) {file rootname [file tail $sdc]}] ", "] \
    $vt_untimed_margin]
}

# Each step (FROM:TO, e.g. SL:L) runs in a scope of its own, so that the stage script's
# variables stay as they are.
foreach vt_step $::env(VT_RECOVER_STEPS) {
apply {{from to untimed_margin untimed_names untimed_nets} {
  set margin [string trim $::env(VT_RECOVER_MARGIN)]
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set start [clock milliseconds]
  set db [ord::get_db]
  set hold_pattern "[lindex [split $::env(HOLD_DELAY_CELLS) _] 0]_*"

  # TIMING BEFORE
  # Paths through the untimed pins are left out of the setup figure and kept above a floor of
  # their own.
  set untimed [expr {[llength $untimed_nets] > 0}]
  if {$untimed} {
    set_false_path -setup -through $untimed_nets
  }
  set setup_before [sta::worst_slack -max]
  if {$untimed} {
    unset_path_exceptions -setup -through $untimed_nets
    set untimed_before [vt_path_slack [vt_worst_path max -through $untimed_nets]]
    set untimed_floor [expr {min($untimed_before, $untimed_margin)}]
  }
  set hold_before [sta::worst_slack -min]
  set setup_floor [expr {min($setup_before, $margin)}]
  set hold_floor [expr {min($hold_before, $hold_margin)}]

  # CANDIDATES
  set slvt 0
  set clock_cells 0
  set hold_cells 0
  set fixed_cells 0
  set tight 0
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_$from $master] || [string match $::env(TAP_CELL) $master] || $master in $::env(FILL_CELLS)} {
      continue
    }
    incr slvt
    if {[$inst isDoNotTouch]} {
      incr fixed_cells
      continue
    }
    if {[string match $hold_pattern $master]} {
      incr hold_cells
      continue
    }

    # A cell that drives a clock net moves the arrival of every register behind it, which no
    # watched pin shows, so clock buffers, inverters and gates stay. Registers may change: their
    # clock pins differ by a fraction of a femtofarad between the two flavours.
    set sta_inst [sta::db_to_sta_inst $inst]
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
    foreach pin [get_pins -of_objects $sta_inst -filter "direction == output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        set clocked 1
      }
    }
    if {$clocked} {
      incr clock_cells
      continue
    }
    set twin [regsub "_${from}\$" $master "_$to"]
    if {[$db findMaster $twin] eq "NULL"} {
      error "vt recovery: no $to twin $twin for [$inst getName]"
    }
    set slack [vt_instance_slack $sta_inst slack_max]
    set floor $margin
    if {$untimed && [vt_all_untimed [get_pins -of_objects $sta_inst -filter "direction == output"] $untimed_names]} {
      set floor $untimed_margin
    }
    if {$slack eq "INF" || $slack > $floor} {
      lappend candidates [list $sta_inst $master $twin [expr {$slack eq "INF" ? 1e30 : $slack}]]
    } else {
      incr tight
    }
  }

  # SWAPS IN SLACK ORDER
  # The cells with most slack go first. Each swap is timed at once and taken back if a watched
  # pin drops below its floor, so later cells see the slack that the earlier swaps left.
  set swapped {}
  set refused 0
  foreach candidate [lsort -real -decreasing -index 3 $candidates] {
    lassign $candidate sta_inst master twin
    set name [get_full_name $sta_inst]
    set pins [vt_watched_pins $sta_inst]
    set floors [lmap pin $pins {
      expr {$untimed && [vt_all_untimed [list $pin] $untimed_names] ? $untimed_margin : $margin}
    }]
    set before [vt_pin_slacks $pins]
    if {![replace_cell $name $twin]} {
      error "vt recovery: $name could not take $twin"
    }
    set after [vt_pin_slacks $pins]
    if {[vt_swap_holds $before $after $floors $hold_margin]} {
      lappend swapped [list $name $master]
    } else {
      replace_cell $name $master
      incr refused
    }
  }

  # WHOLE-DESIGN CHECK
  # Paths two cells away from a swap are not watched. Where the worst slack still fell below
  # its floor, the swaps on the failing path and on the nets that feed it are taken back.
  # Setup may lose up to VT_RECOVER_TOLERANCE ps for shifts that no watched pin shows. A
  # register's clock pin, for one, differs by 0.014 fF between the flavours and moves the clock
  # arrival of its neighbours.
  set setup_floor [expr {$setup_floor - $::env(VT_RECOVER_TOLERANCE)}]
  set untimed_after INF
  if {$untimed} {
    set untimed_floor [expr {$untimed_floor - $::env(VT_RECOVER_TOLERANCE)}]
  }
  set taken_back 0
  for {set round 0} {$round < 20} {incr round} {
    set failing {}
    if {$untimed} {
      set_false_path -setup -through $untimed_nets
    }
    set setup_after [sta::worst_slack -max]
    if {$setup_after < $setup_floor - 1e-3} {
      set failing [vt_path_instances [vt_worst_path max]]
    }
    if {$untimed} {
      unset_path_exceptions -setup -through $untimed_nets
      set path [vt_worst_path max -through $untimed_nets]
      set untimed_after [vt_path_slack $path]
      if {$failing eq "" && $untimed_after < $untimed_floor - 1e-3} {
        set failing [vt_path_instances $path]
      }
    }
    set hold_after [sta::worst_slack -min]
    if {$failing eq "" && $hold_after < $hold_floor - 1e-3} {
      set failing [vt_path_instances [vt_worst_path min]]
    }
    if {$failing eq ""} {
      break
    }
    set kept {}
    foreach swap $swapped {
      lassign $swap name master
      if {$name in $failing} {
        replace_cell $name $master
        incr taken_back
      } else {
        lappend kept $swap
      }
    }
    if {[llength $kept] == [llength $swapped]} {
      break
    }
    set swapped $kept
  }
  if {$setup_after < $setup_floor - 1e-3 || $hold_after < $hold_floor - 1e-3} {
    error [format "vt recovery: worst slack fell below its floor (setup %.3f against %.3f, hold %.3f against %.3f ps)" \
      $setup_after $setup_floor $hold_after $hold_floor]
  }
  if {$untimed && $untimed_after < $untimed_floor - 1e-3} {
    error [format "vt recovery: paths that no mode times fell below their floor (%.3f against %.3f ps)" \
      $untimed_after $untimed_floor]
  }

  # SUMMARY
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "vt recovery: %d of %d %s cells to %s above %s ps, %d kept at or below it, %d refused, %d taken back,\
    %d clock, %d hold, %d fixed; setup %.1f to %.1f ps, hold %.1f to %.1f ps, %.1f s" \
    [llength $swapped] $slvt $from $to $margin $tight $refused $taken_back $clock_cells $hold_cells $fixed_cells \
    $setup_before $setup_after $hold_before $hold_after $seconds]
  if {$untimed} {
    puts [format "vt recovery: paths that no mode times %.1f to %.1f ps" $untimed_before $untimed_after]
  }
}} {*}[split $vt_step :] $vt_untimed_margin $vt_untimed_names $vt_untimed_nets
}
