read_db $::env(SCAN_DEF_ODB)
set block [ord::get_db_block]

proc fail {message} {
  error "scan def: $message"
}

# The database keeps the escapes of bracketed instance names, as DEF writes them. The chain
# table and the Verilog netlist have them without.
proc plain_name {name} {
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc output_iterm {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend outputs $iterm
    }
  }
  if {[llength $outputs] != 1} {
    fail "[$inst getName] has [llength $outputs] signal outputs"
  }
  return [lindex $outputs 0]
}

# CLOCK OF AN ELEMENT
# Back from the clock pin through the tree's buffers, inverters and clock gates to a port.
proc clock_source {inst} {
  set inverted 0
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inverted]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$driver findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } else {
      break
    }
  }
  fail "no clock port reaches [$inst getName]"
}

# NEXT ELEMENT
# Every chain input reached from a net through buffers and inverters alone: the scan input of a
# scan flop, the data input of a latch, or a scan output port. Functional loads of the same net
# end the search there.
proc chain_loads {start_net} {
  set loads {}
  set queue [list [list $start_net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend loads [list port [$bterm getName] "" $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [$inst findITerm SE] ne "NULL"} {
        lappend loads [list flop $inst SI $inverted]
      } elseif {$pin eq "D" && [regexp {^(DHL|DLL)} $master]} {
        lappend loads [list lockup $inst D $inverted]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|CKBUF)} $master]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next $inverted]
        }
      } elseif {$pin eq "A" && [regexp {^(INV|CKINV)} $master]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} {
          lappend queue [list $next [expr {!$inverted}]]
        }
      }
    }
  }
  return $loads
}

# TRACE
set chains {}
set on_chain [dict create]
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  set from $scan_in
  set elements {}
  while {1} {
    if {$net eq "NULL"} {
      fail "chain $chain is cut after $from"
    }
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      fail "chain $chain is cut after $from"
    }
    if {[llength $loads] > 1} {
      set names [lmap load $loads {expr {[lindex $load 0] eq "port" ? [lindex $load 1] : [plain_name [[lindex $load 1] getName]]}}]
      fail "chain $chain forks after $from into [join $names {, }]"
    }
    lassign [lindex $loads 0] kind target pin inverted
    set name [expr {$kind eq "port" ? $target : [$target getName]}]
    set shown [plain_name $name]
    # A scan DEF has no place for an inverter between elements, so such a chain cannot be handed off.
    if {$inverted} {
      fail "chain $chain inverts between $from and $shown"
    }
    if {$kind eq "port"} {
      if {$name ne $scan_out} {
        fail "chain $chain from $scan_in ends at $name"
      }
      break
    }
    if {[dict exists $on_chain $name]} {
      fail "$shown is reached twice, from chain [dict get $on_chain $name] and from chain $chain"
    }
    dict set on_chain $name $chain
    set output [output_iterm $target]
    lassign [clock_source $target] clock_port clock_inverted
    set falling [expr {[regexp {^(SDFL|DHL)} [[$target getMaster] getName]] != $clock_inverted}]
    lappend elements [list $name $kind $pin [[$output getMTerm] getName] $clock_port $falling]
    set net [$output getNet]
    set from $shown
  }
  lappend chains [list $chain $scan_in $scan_out $elements]
}
if {[llength $chains] == 0} {
  fail "the block has no port scan_in\[0\]"
}

# SCAN FLOPS OFF THE CHAINS
# Every scan flop must be on a chain. The flops without scan are listed for the test protocol.
set unchained {}
set non_scan 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[info exists ::env(SPARE_PREFIX)] && [string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    if {[$inst findITerm SI] ne "NULL" && [dict exists $on_chain [$inst getName]]} {
      fail "spare flop [plain_name [$inst getName]] is on chain [dict get $on_chain [$inst getName]]"
    } elseif {[$inst findITerm SI] ne "NULL"} {
      incr spare_flops
    }
  } elseif {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    if {![dict exists $on_chain [$inst getName]]} {
      lappend unchained [plain_name [$inst getName]]
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![dict exists $on_chain [$inst getName]]} {
    lassign [clock_source $inst] clock_port
    puts "scan def: not on a chain: [plain_name [$inst getName]] ($master, $clock_port)"
    incr non_scan
  }
}
if {[llength $unchained] > 0} {
  fail "[llength $unchained] scan flops are on no chain, first [lindex $unchained 0]"
}
if {$spare_flops > 0} {
  puts "scan def: $spare_flops spare flops ($::env(SPARE_PREFIX)*) on no chain"
}

# CHAIN TABLE
# The table is read with its keys in the order in which the placement stage writes them.
set handle [open $::env(SCAN_DEF_CHAINS)]
set text [read $handle]
close $handle
set header {"name":\s*"([^"]*)",\s*"scan_in":\s*"([^"]*)",\s*"scan_out":\s*"([^"]*)",\s*"length":\s*(\d+)}
set cell_pattern {"instance":\s*"((?:[^"\\]|\\.)*)",\s*"kind":\s*"(\w+)",\s*"clock_port":\s*"([^"]*)"}
set starts [regexp -all -indices -inline $header $text]
set table [dict create]
for {set i 0} {$i < [llength $starts]} {incr i 5} {
  lassign [lrange $starts $i [expr {$i + 4}]] whole name_range in_range out_range length_range
  set end [expr {$i + 5 < [llength $starts] ? [lindex $starts $i+5 0] - 1 : [string length $text]}]
  set cells {}
  foreach {match instance kind port} [regexp -all -inline $cell_pattern [string range $text [lindex $whole 1] $end]] {
    lappend cells [list [string map {\\\\ \\ \\\" \"} $instance] $kind $port]
  }
  set scan_in [string range $text {*}$in_range]
  dict set table $scan_in [list [string range $text {*}$name_range] [string range $text {*}$out_range] \
                             [string range $text {*}$length_range] $cells]
}

set mismatches {}
if {[dict size $table] != [llength $chains]} {
  lappend mismatches "the table lists [dict size $table] chains and the netlist has [llength $chains]"
}
foreach item $chains {
  lassign $item chain scan_in scan_out elements
  if {![dict exists $table $scan_in]} {
    lappend mismatches "chain $chain: the table has no chain from $scan_in"
    continue
  }
  lassign [dict get $table $scan_in] name listed_out listed_length cells
  set flops [llength [lsearch -all -exact -index 1 $elements flop]]
  if {$name ne "chain_$chain" || $listed_out ne $scan_out || $listed_length != $flops} {
    lappend mismatches "chain $chain: the table has $name to $listed_out with $listed_length flops, the trace $flops flops to $scan_out"
  }
  set count [expr {max([llength $cells], [llength $elements])}]
  for {set position 0} {$position < $count} {incr position} {
    lassign [lindex $elements $position] traced traced_kind pin output traced_port falling
    set traced [plain_name $traced]
    lassign [lindex $cells $position] listed listed_kind listed_port
    if {$traced_kind eq "flop"} {
      set traced_kind [expr {$falling ? "falling" : "rising"}]
    }
    if {$traced ne $listed || $traced_kind ne $listed_kind || $traced_port ne $listed_port} {
      lappend mismatches "chain $chain, position $position: the table has {$listed $listed_kind $listed_port}, the trace {$traced $traced_kind $traced_port}"
      break
    }
  }
}
if {[llength $mismatches] > 0} {
  foreach line [lrange $mismatches 0 19] {
    puts "scan def: $line"
  }
  fail "the trace disagrees with $::env(SCAN_DEF_CHAINS)"
}

# SHIFT CYCLES
# BITS is the number of shift cycles that an element adds, so a chain's BITS add up to its shift
# count. The tester changes the scan inputs between the rising and the falling edge, so a
# falling-edge flop at the head of a chain takes its bit in the cycle in which it is applied and
# adds no cycle, like a lockup latch.
set chain_bits {}
set shift_counts {}
foreach item $chains {
  set bits {}
  foreach element [lindex $item 3] {
    lassign $element name kind pin output clock_port falling
    if {$kind eq "lockup"} {
      lappend bits 0
    } elseif {$falling && [llength $bits] == 0} {
      lappend bits 0
    } else {
      lappend bits 1
    }
  }
  lappend chain_bits $bits
  lappend shift_counts [tcl::mathop::+ {*}$bits]
}

# SCAN DEF
# Chains whose flops share one clock and edge form a partition named after them, and a reordering
# tool may swap elements only within a partition. A chain of several clocks is a partition of
# its own, which also keeps OpenROAD's DEF reader from failing on a chain without one. MAXBITS
# keeps a repartition from giving any chain more shift cycles than the longest one of this layout.
set longest [tcl::mathfunc::max {*}$shift_counts]

set out [open $::env(SCAN_DEF) w]
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DESIGN [$block getName] ;"
puts $out "UNITS DISTANCE MICRONS [$block getDefUnits] ;"
puts $out ""
puts $out "SCANCHAINS [llength $chains] ;"
set lockups 0
foreach item $chains bits $chain_bits {
  lassign $item chain scan_in scan_out elements
  puts $out "- chain_$chain"
  set domains [lsort -unique [lmap element $elements {
    if {[lindex $element 1] ne "flop"} continue
    list [lindex $element 4] [expr {[lindex $element 5] ? "falling" : "rising"}]
  }]]
  set partition [expr {[llength $domains] == 1 ? [join [lindex $domains 0] _] : "chain_$chain"}]
  puts $out "  + PARTITION $partition MAXBITS $longest"
  puts $out "  + START PIN $scan_in"
  puts $out "  + ORDERED"
  foreach element $elements element_bits $bits {
    lassign $element name kind pin output
    if {$kind eq "flop" && $element_bits == 0} {
      puts $out "      # falling edge, takes its bit in the cycle in which it is applied"
    }
    set bits_field [expr {$element_bits == 1 ? "" : " ( BITS $element_bits )"}]
    puts $out "      $name ( IN $pin ) ( OUT $output )$bits_field"
    if {$kind eq "lockup"} {
      incr lockups
    }
  }
  puts $out "  + STOP PIN $scan_out ;"
}
puts $out "END SCANCHAINS"
puts $out ""
puts $out "END DESIGN"
close $out

set lengths [lmap item $chains {llength [lsearch -all -exact -index 1 [lindex $item 3] flop]}]
puts "scan def: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops\
  and [tcl::mathfunc::min {*}$shift_counts] to $longest shift cycles, $lockups lockup latches,\
  $non_scan flops without scan, traced chains agree with the table"
foreach item $chains count $shift_counts length $lengths {
  if {$count != $length} {
    puts "scan def: $count shift cycles on chain_[lindex $item 0] of $length flops"
  }
}
