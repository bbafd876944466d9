set block [ord::get_db_block]
set db [ord::get_db]
set fanout $::env(SCAN_ENABLE_FANOUT)
set leaf_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set port_net [[$block findBTerm scan_en] getNet]

proc iterm_place {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# GROUPS
# The sinks (scan flops and clock gates) are split along the longer side until no group holds
# more than the fanout. Each group gets a buffer at its centre, and the buffers are grouped
# again until one buffer at the port drives the top level.
proc split_groups {nodes fanout} {
  if {[llength $nodes] <= $fanout} {
    return [list $nodes]
  }
  set xs [lmap node $nodes {lindex $node 1}]
  set ys [lmap node $nodes {lindex $node 2}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $nodes]
  set groups [expr {int(ceil([llength $nodes] / double($fanout)))}]
  set half [expr {int(ceil($groups / 2.0)) * $fanout}]
  if {$half >= [llength $nodes]} {
    set half [expr {[llength $nodes] / 2}]
  }
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $fanout] \
                 [split_groups [lrange $sorted $half end] $fanout]]
}

# Sinks are collected through any buffers and inverter pairs that an earlier repair put on the
# net, and those cells go.
set stale_cells {}
set nodes {}
set pending [list [list $port_net 0]]
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net inverted
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|CKINV|HB)} $master -> kind]} {
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL"} {
        lappend pending [list $out_net [expr {$kind in {INV CKINV} ? !$inverted : $inverted}]]
      }
      lappend stale_cells $inst
      continue
    }
    if {$inverted} {
      error "scan: [$inst getName] takes scan_en inverted"
    }
    lassign [iterm_place $iterm] x y
    lappend nodes [list $iterm $x $y]
  }
}
foreach inst $stale_cells {
  set out_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$out_net ne "NULL" && $out_net ne $port_net} {
    odb::dbNet_destroy $out_net
  }
}
set sink_count [llength $nodes]
foreach node $nodes {
  [lindex $node 0] disconnect
}

set level 0
set buffers 0
while {1} {
  set groups [split_groups $nodes $fanout]
  set last_level [expr {[llength $groups] == 1}]
  set next_nodes {}
  set index 0
  foreach group $groups {
    set name [expr {$last_level ? "scan_enable_root" : "scan_enable_${level}_$index"}]
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach node $group {
      [lindex $node 0] connect $net
      incr sum_x [lindex $node 1]
      incr sum_y [lindex $node 2]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next_nodes [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set nodes $next_nodes
  incr level
  if {$last_level} {
    break
  }
}
# The root sits by the port.
set root [[lindex $nodes 0 0] getInst]
set pin_box [[$block findBTerm scan_en] getBBox]
$root setLocation [expr {[$pin_box xMin] - 2000}] [$pin_box yMin]
[lindex $nodes 0 0] connect $port_net
puts "scan: scan_en drives $sink_count pins through $buffers buffers in $level levels"
