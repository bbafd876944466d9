set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(SCAN_CHAINS)

proc micron {dbu} {
  return [expr {$dbu / 1000.0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# CLOCK DOMAINS
# Walk back from a clock pin through buffers, inverters and clock gates to the clock port.
proc clock_source {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])} $master -> edge]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  if {$source eq ""} {
    error "scan: no clock port reaches [$inst getName]"
  }
  lassign $source port inverted
  set falling [expr {($edge eq "L") != $inverted}]
  set box [$inst getBBox]
  set x [micron [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
  # A synchronizer's first stage, and a flop that a mode's case analysis holds constant, may not
  # end a chain: the scan output would then take a metastable bit, or have no timed path.
  set no_tail [string match $::env(SYNC_FIRST_STAGE) [$inst getName]]
  if {[info exists ::env(SCAN_TAIL_HELD)] && [string match $::env(SCAN_TAIL_HELD) [$inst getName]]} {
    set no_tail 1
  }
  lappend flops [list $inst $port $falling $x $y $no_tail]
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "scan: $flop_count scan flops for $chain_count chains"
}

# DOMAIN ORDER
# Domains with falling-edge flops come first, so that those flops follow the scan input or a flop
# of their own domain and never a lockup latch, which would give them no half cycle of hold. The
# smaller domains come next and fill chains of their own as far as they go. The largest follows
# by x, so that each chain takes up a stretch of the strip.
set domain_sum [dict create]
set domain_count [dict create]
set domain_falling [dict create]
foreach flop $flops {
  lassign $flop inst port falling x y
  dict incr domain_count $port
  if {![dict exists $domain_sum $port]} {
    dict set domain_sum $port 0.0
    dict set domain_falling $port 0
  }
  dict set domain_sum $port [expr {[dict get $domain_sum $port] + $x}]
  if {$falling} {
    dict incr domain_falling $port
  }
}
set domains {}
dict for {port count} $domain_count {
  lappend domains [list $port [expr {[dict get $domain_sum $port] / $count}] $count \
                     [expr {[dict get $domain_falling $port] > 0 ? 0 : 1}]]
}
set domains [lsort -integer -index 2 $domains]
set domains [lsort -integer -index 3 $domains]
set domain_rank [dict create]
set rank 0
foreach domain $domains {
  dict set domain_rank [lindex $domain 0] $rank
  puts "scan: domain [lindex $domain 0]: [lindex $domain 2] flops ([dict get $domain_falling [lindex $domain 0]] falling-edge), mean x [format %.1f [lindex $domain 1]] um"
  incr rank
}
set keyed {}
foreach flop $flops {
  lappend keyed [list [dict get $domain_rank [lindex $flop 1]] [lindex $flop 3] $flop]
}
set keyed [lsort -real -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]

# CHAIN LENGTHS
# Lengths differ by one flop at most, well inside the 1% balance.
set base [expr {$flop_count / $chain_count}]
set extra [expr {$flop_count % $chain_count}]
set chains {}
set position 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra ? 1 : 0)}]
  set members {}
  foreach item [lrange $keyed $position [expr {$position + $length - 1}]] {
    lappend members [lindex $item 2]
  }
  lappend chains $members
  incr position $length
}

# ORDER WITHIN A CHAIN
# Each domain's part of a chain runs in a serpentine over columns about 3 um wide. Falling-edge
# flops lead their part, since a rising-edge flop ahead of one would pass its bit on twice.
proc serpentine {members} {
  if {[llength $members] == 0} {
    return {}
  }
  set xs [lmap flop $members {lindex $flop 3}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set x_max [tcl::mathfunc::max {*}$xs]
  set columns [expr {max(1, int(round(($x_max - $x_min) / 3.0)))}]
  set width [expr {max(1e-3, ($x_max - $x_min) / $columns)}]
  set keyed {}
  foreach flop $members {
    set column [expr {min($columns - 1, int(([lindex $flop 3] - $x_min) / $width))}]
    set y [lindex $flop 4]
    lappend keyed [list [lindex $flop 2] $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set keyed [lsort -real -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -decreasing -index 0 $keyed]
  return [lmap item $keyed {lindex $item 3}]
}

set ordered_chains {}
foreach members $chains {
  set parts [dict create]
  foreach flop $members {
    dict lappend parts [dict get $domain_rank [lindex $flop 1]] $flop
  }
  set ordered {}
  foreach rank [lsort -integer [dict keys $parts]] {
    set ordered [concat $ordered [serpentine [dict get $parts $rank]]]
  }
  # A chain never ends on a flop that may not end it: swap that flop with the nearest earlier one
  # of the same domain and edge.
  set last [expr {[llength $ordered] - 1}]
  if {[lindex $ordered $last 5]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      set candidate [lindex $ordered $i]
      if {![lindex $candidate 5] && [lindex $candidate 1] eq [lindex $ordered $last 1] \
            && [lindex $candidate 2] == [lindex $ordered $last 2]} {
        set tail [lindex $ordered $last]
        lset ordered $last $candidate
        lset ordered $i $tail
        break
      }
    }
    if {[lindex $ordered $last 5]} {
      error "scan: chain ends on [[lindex $ordered $last 0] getName], which may not end a chain"
    }
  }
  lappend ordered_chains $ordered
}

# STITCHING
set lockup_master [$db findMaster $::env(LOCKUP_CELL)]
set lockup_falling_master [$db findMaster [string map {DLL DHL} $::env(LOCKUP_CELL)]]
set buffer_master [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$lockup_master eq "NULL" || $lockup_falling_master eq "NULL" || $buffer_master eq "NULL"} {
  error "scan: lockup or buffer cell missing"
}

proc place_near {inst x y} {
  $inst setLocation [expr {int($x * 1000)}] [expr {int($y * 1000)}]
  $inst setPlacementStatus PLACED
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

set lockups 0
set chain_report {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set ordered [lindex $ordered_chains $chain]

  # Scan input through a buffer at the port.
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    error "scan: ports of chain $chain missing"
  }
  set in_net [$in_term getNet]
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_chain_${chain}_in"]
  [$in_buffer findITerm Y] connect $previous
  set pin_box [$in_term getBBox]
  place_near $in_buffer [micron [expr {[$pin_box xMin] - 2000}]] [micron [$pin_box yMin]]

  set previous_flop ""
  set cells {}
  set index 0
  foreach flop $ordered {
    lassign $flop inst port falling x y
    if {$previous_flop ne "" && [lindex $previous_flop 1] ne $port && [lindex $previous_flop 2] != $falling} {
      # Where the chain changes clock between flops of opposite edges, the capturing edge comes
      # half a shift cycle after the launching one and no latch is needed. A rising-edge flop
      # ahead of a falling-edge one would pass its bit on twice; the domain order rules it out.
      if {!$falling} {
        puts "scan: chain $chain changes clock from a falling-edge flop to a rising-edge one without a latch"
      } else {
        error "scan: chain $chain changes clock from a rising-edge flop to a falling-edge one ([$inst getName])"
      }
    } elseif {$previous_flop ne "" && [lindex $previous_flop 1] ne $port} {
      # Lockup latch on the launching flop's clock, open while that clock is in its second half.
      # Both flops take the same edge, so the capturing flop has half a cycle of hold after the
      # latch closes.
      set launch [lindex $previous_flop 0]
      set master $lockup_master
      if {[lindex $previous_flop 2]} {
        set master $lockup_falling_master
      }
      set latch [odb::dbInst_create $block $master "scan_lockup_${chain}_$index"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_chain_${chain}_lockup_$index"]
      [$latch findITerm Q] connect $previous
      place_near $latch [lindex $previous_flop 3] [lindex $previous_flop 4]
      lappend cells [list [$latch getName] lockup [lindex $previous_flop 1]]
      incr lockups
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net [$inst findITerm QN] "scan_chain_${chain}_q_$index"]
    lappend cells [list [$inst getName] [expr {$falling ? "falling" : "rising"}] $port]
    set previous_flop $flop
    incr index
  }

  # Scan output: the port buffer that synthesis tied low takes the last flop instead.
  set out_net [$out_term getNet]
  set driver [net_driver $out_net]
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set out_buffer [$driver getInst]
    set tie_net [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set tie_inst [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie_inst
      odb::dbNet_destroy $tie_net
    }
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$out_buffer findITerm Y] connect $out_net
  }
  [$out_buffer findITerm A] connect $previous
  set pin_box [$out_term getBBox]
  place_near $out_buffer [micron [expr {[$pin_box xMin] - 2000}]] [micron [$pin_box yMin]]

  lappend chain_report [list $chain [llength $ordered] $cells]
}

# Tie cells left without a load after the rewiring go too, but for dont_touch ones, such as the
# VERSION ties and their spares.
foreach inst [$block getInsts] {
  if {[regexp {^TIE} [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

set lengths [lmap item $chain_report {lindex $item 1}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan: $chain_count chains of $shortest to $longest flops, $lockups lockup latches"
if {$longest > $shortest * (1.0 + $::env(SCAN_BALANCE_PCT) / 100.0)} {
  error "scan: chains out of balance ($shortest to $longest)"
}
set ::scan_chain_report $chain_report
