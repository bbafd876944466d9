set block [ord::get_db_block]

proc plain_name {name} {
  return [string map {\\ {}} $name]
}

# TIES AND CAPTURE FLOPS
# Bit k of VERSION comes from u_version_k, with u_spare_k of the other value beside it, and
# is captured in the data register bit VERSION_CAPTURE_LSB + k.
set ties [dict create]
set captures [dict create]
set tie_count 0
foreach inst [$block getInsts] {
  set name [plain_name [$inst getName]]
  if {[string match $::env(VERSION_TIES) $name]} {
    if {![regexp {_(\d+)$} $name -> bit]} {
      error "version: no bit number in $name"
    }
    dict lappend ties $bit $inst
    incr tie_count
  } elseif {[regexp $::env(VERSION_CAPTURE) $name -> bit]} {
    dict set captures $bit $inst
  }
}
if {$tie_count != $::env(VERSION_COUNT)} {
  error "version: $tie_count cells match $::env(VERSION_TIES), not $::env(VERSION_COUNT)"
}

# FREE SITES
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc nearest_free {target_x target_y width} {
  set best ""
  set best_distance 1e30
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 step orient
    set dy [expr {abs(($y0 + $y1) / 2.0 - $target_y)}]
    if {$dy >= $best_distance || $x1 - $x0 < $width} {
      continue
    }
    set start $x0
    set gaps {}
    set intervals [expr {[dict exists $::taken $y0] ? [lsort -integer -index 0 [dict get $::taken $y0]] : {}}]
    foreach interval $intervals {
      lassign $interval a b
      if {$b <= $x0 || $a >= $x1} {
        continue
      }
      lappend gaps [list $start $a]
      set start [expr {max($start, $b)}]
    }
    lappend gaps [list $start $x1]
    foreach gap $gaps {
      lassign $gap a b
      if {$b - $a < $width} {
        continue
      }
      set x [expr {$x0 + round(($target_x - $width / 2.0 - $x0) / double($step)) * $step}]
      set low [expr {$x0 + int(ceil(($a - $x0) / double($step))) * $step}]
      set x [expr {max($low, min($x, $b - $width))}]
      if {$x < $low} {
        continue
      }
      set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $x $y0 $orient]
      }
    }
  }
  return $best
}

# PLACEMENT BESIDE THE CAPTURE FLOPS
# The ties are fixed now, after the first placement, and the rest of the flow legalizes around
# them. Their nets become dont_touch as well, so that no repair buffers or renames them.
set lsb $::env(VERSION_CAPTURE_LSB)
foreach bit [lsort -integer [dict keys $ties]] {
  set capture_bit [expr {$lsb + $bit}]
  if {![dict exists $captures $capture_bit]} {
    error "version: no capture flop for bit $capture_bit matches $::env(VERSION_CAPTURE)"
  }
  set flop [dict get $captures $capture_bit]
  set box [$flop getBBox]
  set target_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set target_y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [lsort -command {apply {{a b} {string compare [$b getName] [$a getName]}}} [dict get $ties $bit]] {
    set width [[$inst getMaster] getWidth]
    set spot [nearest_free $target_x $target_y $width]
    if {$spot eq ""} {
      error "version: no free site for [$inst getName]"
    }
    lassign $spot x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend taken $y [list $x [expr {$x + $width}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
    $inst setDoNotTouch 1
    puts [format "version: %s at (%.3f, %.3f) beside %s" [plain_name [$inst getName]] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [plain_name [$flop getName]]]
  }
}
