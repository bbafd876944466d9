set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(SPARE_PREFIX)
set reach $::env(SPARE_REACH)
set dbu [$block getDbUnitsPerMicron]
source $::env(PLAN_TCL_REGIONS)

# CLUSTER CONTENTS
# Kind, master and count. Flops come first, so that the widest cells take the sites nearest
# the grid point.
set contents {
  flop  SDFHx1_ASAP7_75t_L  2
  nand3 NAND3x1_ASAP7_75t_L 2
  nor3  NOR3x1_ASAP7_75t_L  2
  xor2  XOR2x1_ASAP7_75t_L  1
  aoi21 AOI21x1_ASAP7_75t_L 1
  oai21 OAI21x1_ASAP7_75t_L 1
  nand2 NAND2x1_ASAP7_75t_L 2
  nor2  NOR2x1_ASAP7_75t_L  2
  buf   BUFx2_ASAP7_75t_L   2
  inv   INVx2_ASAP7_75t_L   2
  tielo TIELOx1_ASAP7_75t_L 1
  tiehi TIEHIx1_ASAP7_75t_L 1
}
foreach {kind master_name count} $contents {
  if {[$db findMaster $master_name] eq "NULL"} {
    error "spares: no master $master_name"
  }
}

# PLACED CELLS
set placed_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {![[$inst getMaster] isBlock] && $type ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    incr placed_cells
  }
}

# FREE SITES
# Rows stop at the macro halos, so only fixed cells (taps and anything fixed before) take sites
# out of them. Movable cells are not in the way: placement legalizes around the spares later.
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

# Nearest free run of sites for a cell of the given width, as x, y and orientation.
proc nearest_free {target_x target_y width} {
  set best ""
  set best_distance 1e30
  foreach row $::rows {
    lassign $row x0 y0 x1 y1 step orient
    set dy [expr {abs(($y0 + $y1) / 2.0 - $target_y)}]
    if {$dy >= $best_distance || $x1 - $x0 < $width} {
      continue
    }
    set gaps {}
    set start $x0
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
      set x [expr {$target_x - $width / 2.0}]
      set x [expr {$x0 + round(($x - $x0) / double($step)) * $step}]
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

proc place_fixed {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set spot [nearest_free $target_x $target_y $width]
  if {$spot eq ""} {
    error "spares: no free site for [$inst getName]"
  }
  lassign $spot x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend ::taken $y [list $x [expr {$x + $width}]]
}

# GRID
# Two rows of clusters, one in each half of the strip. The columns are as close as the reach
# needs with a fifth of it kept back, because a cluster near a macro is pushed off its grid
# point and spreads over a few microns.
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
set grid_rows 2
set pitch_y [expr {$core_height / $grid_rows}]
set radius [expr {0.8 * $reach}]
if {$radius <= $pitch_y / 2} {
  error "spares: a reach of $reach um cannot cover half the strip's height"
}
set grid_columns [expr {int(ceil($core_width / (2 * sqrt($radius ** 2 - ($pitch_y / 2) ** 2))))}]
set pitch_x [expr {$core_width / $grid_columns}]

# Columns of the floorplan by x, for the table.
set columns {}
foreach name [array names unit_regions] {
  if {[regexp {^(tile\d+)_bus$} $name -> tile] || $name in {west centre east}} {
    lassign [lindex $unit_regions($name) 0] x0 y0 x1 y1
    lappend columns [list [expr {$name in {west centre east} ? $name : $tile}] $x0 $x1]
  }
}

# CLUSTERS
set clock_net [[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet]
set clusters {}
set spare_count 0
set dont_touch {}
set index 0
for {set column 0} {$column < $grid_columns} {incr column} {
  for {set row 0} {$row < $grid_rows} {incr row} {
    set name [format "%sc%02d" $prefix $index]
    set target_x [expr {round(($core_x0 + ($column + 0.5) * $pitch_x) * $dbu)}]
    set target_y [expr {round(($core_y0 + ($row + 0.5) * $pitch_y) * $dbu)}]
    set low_net [odb::dbNet_create $block ${name}_low]
    set cells {}
    set counts {}
    foreach {kind master_name count} $contents {
      dict set counts $kind $count
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${name}_${kind}_$i]
        place_fixed $inst $target_x $target_y
        lappend cells $inst
        incr spare_count
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
            $iterm connect $low_net
          }
        }
        switch $kind {
          flop {
            [$inst findITerm CLK] connect $clock_net
          }
          tielo {
            [$inst findITerm L] connect $low_net
            lappend dont_touch $inst
          }
          default {
            lappend dont_touch $inst
          }
        }
      }
    }

    set x_min 1e30
    set y_min 1e30
    set x_max -1e30
    set y_max -1e30
    foreach inst $cells {
      set box [$inst getBBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
    set centre_x [expr {($x_min + $x_max) / 2.0 / $dbu}]
    set centre_y [expr {($y_min + $y_max) / 2.0 / $dbu}]
    set region ""
    foreach item $columns {
      lassign $item column_name x0 x1
      if {$centre_x >= $x0 && $centre_x < $x1} {
        set region $column_name
      }
    }
    set half [expr {$centre_y >= $core_y0 + $core_height / 2 ? "north" : "south"}]
    lappend clusters [list $name $centre_x $centre_y $region $half $counts [lmap inst $cells {$inst getName}]]
    incr index
  }
}

# Supplies are joined before dont_touch, which refuses any later connection.
global_connect
foreach inst $dont_touch {
  $inst setDoNotTouch 1
}

# COVERAGE
# Every floorplan column needs a cluster in each half.
foreach item $columns {
  set column_name [lindex $item 0]
  foreach half {south north} {
    set found 0
    foreach cluster $clusters {
      if {[lindex $cluster 3] eq $column_name && [lindex $cluster 4] eq $half} {
        set found 1
      }
    }
    if {!$found} {
      error "spares: no cluster in the $half half of $column_name"
    }
  }
}

# The nearest cluster changes only where two clusters are equally far, so along a row the
# distance peaks at the row's ends or at those crossings.
set centres [lmap cluster $clusters {lrange $cluster 1 2}]
set farthest 0.0
set farthest_at ""
foreach row $rows {
  lassign $row x0 y0 x1 y1 step
  set y [expr {($y0 + $y1) / 2.0 / $dbu}]
  set first [expr {($x0 + $step / 2.0) / $dbu}]
  set last [expr {($x1 - $step / 2.0) / $dbu}]
  set points [list $first $last]
  for {set i 0} {$i < [llength $centres]} {incr i} {
    lassign [lindex $centres $i] xi yi
    for {set j [expr {$i + 1}]} {$j < [llength $centres]} {incr j} {
      lassign [lindex $centres $j] xj yj
      if {abs($xj - $xi) < 1e-6} {
        continue
      }
      set x [expr {(($xj ** 2 + ($y - $yj) ** 2) - ($xi ** 2 + ($y - $yi) ** 2)) / (2 * ($xj - $xi))}]
      if {$x > $first && $x < $last} {
        lappend points $x
      }
    }
  }
  foreach x $points {
    set nearest 1e30
    foreach centre $centres {
      lassign $centre cx cy
      set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "(%.2f, %.2f)" $x $y]
    }
  }
}

set percent [expr {100.0 * $spare_count / $placed_cells}]
puts [format "spares: %d clusters, %d cells (%.2f%% of placed cells), farthest site %.1f um from a cluster" \
        [llength $clusters] $spare_count $percent $farthest]
puts [format "spares: grid of %d columns at %.2f um and %d rows at %.2f um, farthest site at %s um" \
        $grid_columns $pitch_x $grid_rows $pitch_y $farthest_at]
if {$farthest > $reach} {
  error "spares: a site at $farthest_at um lies [format %.1f $farthest] um from the nearest cluster, beyond $reach um"
}

# CLUSTER TABLE
set out [open $::env(SPARE_TABLE) w]
puts $out "{"
puts $out "  \"prefix\": \"$prefix\","
puts $out "  \"reach_um\": $reach,"
puts $out [format "  \"farthest_um\": %.2f," $farthest]
puts $out "  \"placed_cells\": $placed_cells,"
puts $out "  \"spare_cells\": $spare_count,"
puts $out "  \"clusters\": \["
set lines {}
foreach cluster $clusters {
  lassign $cluster name x y region half counts cells
  set count_text [join [lmap {kind count} $counts {format "\"%s\": %d" $kind $count}] ", "]
  set cell_text [join [lmap cell $cells {format "\"%s\"" $cell}] ", "]
  lappend lines [format "    {\"name\": \"%s\", \"x\": %.3f, \"y\": %.3f, \"region\": \"%s\", \"half\": \"%s\",\n     \"counts\": {%s},\n     \"cells\": \[%s\]}" \
                   $name $x $y $region $half $count_text $cell_text]
}
puts $out [join $lines ",\n"]
puts $out "  \]"
puts $out "}"
close $out
