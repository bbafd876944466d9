source $::env(PLAN_TCL_REGIONS)
set block [ord::get_db_block]
set seeded 0
set step 0
foreach region_name [lsort [array names unit_regions]] {
  lassign $unit_regions($region_name) box patterns
  lassign $box x0 y0 x1 y1
  set members {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach pattern $patterns {
      if {[regexp -- $pattern [$inst getName]]} {
        lappend members $inst
        break
      }
    }
  }
  # Units start spread evenly over their column, and the placer goes on from there. A region
  # would hold them harder, but the placer closes a region to every other cell, buffers and
  # clock tree included. The low-discrepancy walk keeps the start free of heaps.
  foreach inst $members {
    incr step
    set u [expr {fmod($step * 0.6180339887, 1.0)}]
    set v [expr {fmod($step * 0.7548776662, 1.0)}]
    set x [expr {$x0 + 1.0 + $u * ($x1 - $x0 - 2.0)}]
    set y [expr {$y0 + 1.0 + $v * ($y1 - $y0 - 2.0)}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr seeded
  }
  puts "place: $region_name starts with [llength $members] cells"
}
