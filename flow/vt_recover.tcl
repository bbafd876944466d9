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
# margin for setup and the flow's hold margin for hold. A path below the margin never gets slower.
proc vt_swap_holds {before after setup_floor hold_floor} {
  foreach old $before new $after {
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

# Each step (FROM:TO, e.g. SL:L) runs in a scope of its own, so that the stage script's
# variables stay as they are.
foreach vt_step $::env(VT_RECOVER_STEPS) {
apply {{from to} {
  set margin [string trim $::env(VT_RECOVER_MARGIN)]
  set hold_margin $::env(HOLD_SLACK_MARGIN)
  set start [clock milliseconds]
  set db [ord::get_db]
  set hold_pattern "[lindex [split $::env(HOLD_DELAY_CELLS) _] 0]_*"

  # TIMING BEFORE
  set setup_before [sta::worst_slack -max]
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
    if {$slack eq "INF" || $slack > $margin} {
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
    set before [vt_pin_slacks $pins]
    if {![replace_cell $name $twin]} {
      error "vt recovery: $name could not take $twin"
    }
    set after [vt_pin_slacks $pins]
    if {[vt_swap_holds $before $after $margin $hold_margin]} {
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
  set taken_back 0
  for {set round 0} {$round < 20} {incr round} {
    set setup_after [sta::worst_slack -max]
    set hold_after [sta::worst_slack -min]
    if {$setup_after >= $setup_floor - 1e-3 && $hold_after >= $hold_floor - 1e-3} {
      break
    }
    set kind [expr {$setup_after < $setup_floor - 1e-3 ? "max" : "min"}]
    set path [lindex [find_timing_paths -path_delay $kind -group_path_count 1 -sort_by_slack] 0]
    set on_path {}
    foreach pin [[$path path] pins] {
      set inst_name [get_full_name [$pin instance]]
      lappend on_path $inst_name
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        foreach load [get_pins -quiet -of_objects $net] {
          lappend on_path [get_full_name [$load instance]]
        }
      }
    }
    set kept {}
    foreach swap $swapped {
      lassign $swap name master
      if {$name in $on_path} {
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

  # SUMMARY
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
  puts [format "vt recovery: %d of %d %s cells to %s above %s ps, %d kept at or below it, %d refused, %d taken back,\
    %d clock, %d hold, %d fixed; setup %.1f to %.1f ps, hold %.1f to %.1f ps, %.1f s" \
    [llength $swapped] $slvt $from $to $margin $tight $refused $taken_back $clock_cells $hold_cells $fixed_cells \
    $setup_before $setup_after $hold_before $hold_after $seconds]
}} {*}[split $vt_step :]
}
