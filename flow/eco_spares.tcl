source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# REVISION 3 TIMING
# Taps for the new gates are chosen by their setup slack at the slow corner.
source $::env(FLOW_DIR)/timing_setup.tcl
read_spef $::env(BASE_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
read_spef $::env(BASE_SPEF)

# REGISTERS BY RTL NAME
# The cell name up to the synthesis suffix after '$', without the escapes of the brackets.
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

array set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend registers([lindex [split [plain_name [$inst getName]] "$"] 0]) $inst
  }
}

proc register {name} {
  if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} {
    error "eco: no single register $name"
  }
  return [lindex $::registers($name) 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# First driver up a net that is not a buffer or inverter, and the number of inversions.
proc net_root {net} {
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list "" $inversions]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      return [list [plain_name [$inst getName]] $inversions]
    }
    if {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

array set base_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    set base_pins([$net getName]) [net_pins $net]
  }
}

# WIRING LAYERS
# A net wired above the ECO's top layer would cut another mask if it were routed again.
set top_level [[[ord::get_db_tech] findLayer $::env(ECO_TOP_LAYER)] getRoutingLevel]
proc wire_layers {net} {
  set layers {}
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [[$shape getVia] getTechVia]
      }
      lappend layers [[$via getTopLayer] getName]
    } else {
      lappend layers [[$shape getTechLayer] getName]
    }
  }
  return [lsort -unique $layers]
}

proc wire_layers_above {net} {
  return [lmap layer [wire_layers $net] {
    expr {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $::top_level ? $layer : [continue]}
  }]
}

# FAULT REGISTER
# The fault's D gate ANDs the core reset into both of its terms, and the nets of those terms
# and of the reset tree near it run on M5. The refused write is ORed in at the D pin, with the
# reset from a leaf of the reset tree that stays below the ECO's top layer.
set fault [register u_regs.cfg_fault]
set clock_root [lindex [net_root [pin_net $fault CLK]] 0]
if {$clock_root ne "" && [string match ICG* [[[$block findInst $clock_root] getMaster] getName]]} {
  error "eco: u_regs.cfg_fault is clocked behind the gate $clock_root"
}
puts "eco: u_regs.cfg_fault on the free core clock (tree root [expr {$clock_root eq "" ? "the clock port" : $clock_root}])"
set fault_d [pin_net $fault D]

# SPARE CLUSTERS
set prefix $::env(SPARE_PREFIX)
array set cluster_cells {}
foreach inst [$block getInsts] {
  if {[regexp "^(${prefix}c\\d+)_(\[a-z0-9\]+)_(\\d+)\$" [$inst getName] -> cluster kind index]} {
    lappend cluster_cells($cluster) $inst
  }
}
array set cluster_centre {}
foreach cluster [array names cluster_cells] {
  set xs 0
  set ys 0
  foreach inst $cluster_cells($cluster) {
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $cluster_cells($cluster)]
  set cluster_centre($cluster) [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc centre_of {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  return [list [expr {$xs / double([llength $insts])}] [expr {$ys / double([llength $insts])}]]
}

# The nearest free spare of a kind to a point.
set used {}
proc take_spare {kind point} {
  lassign $point px py
  set best ""
  set best_distance 1e30
  foreach cluster [array names ::cluster_cells] {
    foreach inst $::cluster_cells($cluster) {
      if {![string match "${cluster}_${kind}_*" [$inst getName]] || [$inst getName] in $::used} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {hypot($x - $px, $y - $py)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $kind is left"
  }
  lappend ::used [$best getName]
  return $best
}

# A spare gate takes its inputs off the cluster's tie net, and drives a new net.
set spare_log [open $results/eco_spares.txt w]
proc spare_gate {kind point function inputs} {
  set inst [take_spare $kind $point]
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set output [odb::dbNet_create $::block "eco_rev4_$function"]
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  lassign [$inst getLocation] x y
  regexp "^(${::prefix}c\\d+)_" [$inst getName] -> cluster
  puts $::spare_log [format "%s %s %s %s %.3f %.3f" [$inst getName] $cluster [[$inst getMaster] getName] \
    $function [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  return $output
}

# A register's value at the driver with the most setup slack among its QN net and the
# buffers and inverters after it. The flops drive about 1 fF, and the wire to a cluster adds
# 3 to 5 fF, which took 60 ps from a SDFHx1 output. Each use already taken counts 30 ps.
# Parity 0 gives the complement, as QN does, and 1 the value itself.
array set taps {}
set tap_log {}
proc literal {name parity} {
  set best ""
  set best_score -1e30
  set queue [list [list [pin_net [register $name] QN] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net inversions
    if {$inversions % 2 == $parity && ([$net getWire] eq "NULL" || [wire_layers_above $net] eq "")} {
      set pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"]
      set uses [expr {[info exists ::taps([$net getName])] ? $::taps([$net getName]) : 0}]
      set score [expr {[get_property $pin slack_max] - 30.0 * $uses}]
      lappend ::tap_log [format "%s %d %s %.1f" $name $parity [$net getName] $score]
      if {$score > $best_score} {
        set best $net
        set best_score $score
      }
    }
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)x} $master]} {
        lappend queue [list [pin_net [$iterm getInst] Y] [expr {$inversions + [string match INV* $master]}]]
      }
    }
  }
  if {$best ne ""} {
    incr ::taps([$best getName])
    lappend ::tap_log "-> [$best getName]"
  }
  return $best
}

proc qn {name} {
  set net [literal $name 0]
  if {$net eq ""} {
    error "eco: no net below $::env(ECO_TOP_LAYER) gives the complement of $name"
  }
  return $net
}

# REFUSED WRITE
# The flops give their complements on QN. The kind decodes to CTRL (3), CFG (4) or a store
# window (10), and the state to BANK_EXECUTE (5).
set bank_west [centre_of [lmap name {u_regs.kind[0] u_regs.kind[1] u_regs.kind[2] u_regs.kind[3]
  u_regs.request_write u_regs.unlocked} {register $name}]]
set bank_east [centre_of [concat [lmap name {u_regs.state[0] u_regs.state[1] u_regs.state[2] u_regs.state[3]} \
  {register $name}] [list $fault]]]

# CTRL and the store window have bit 1 set, bit 2 clear and bits 3 and 0 unequal. CFG has
# bit 2 alone, so with bit 3 clear and the two equal, bit 0 is clear as well. Bits 0 and 3
# have the least slack, so each enters through a spare buffer, whose input is the lightest.
set kind_0_n   [spare_gate buf $bank_west kind_0_n [list A [qn u_regs.kind\[0\]]]]
set kind_3_n   [spare_gate buf $bank_west kind_3_n [list A [qn u_regs.kind\[3\]]]]
set kind_odd   [spare_gate xor2 $bank_west kind_odd [list A $kind_3_n B $kind_0_n]]
set kind_1     [literal u_regs.kind\[1\] 1]
if {$kind_1 eq ""} {
  set kind_1   [spare_gate inv $bank_west kind_1 [list A [qn u_regs.kind\[1\]]]]
}
set not_3_10   [spare_gate nand3 $bank_west not_3_10 [list A [qn u_regs.kind\[2\]] B $kind_1 C $kind_odd]]
set kind_4_low [spare_gate nor3 $bank_west kind_4_low [list A [qn u_regs.kind\[2\]] B $kind_1 C $kind_odd]]
set not_4      [spare_gate nand2 $bank_west not_4 [list A $kind_3_n B $kind_4_low]]
set key_kind   [spare_gate nand2 $bank_west key_kind [list A $not_3_10 B $not_4]]
set not_locked [spare_gate nand2 $bank_west not_locked [list A $key_kind B [qn u_regs.unlocked]]]
set locked_write [spare_gate nor2 $bank_west locked_write [list A $not_locked B [qn u_regs.request_write]]]

# The reset leaf nearest the state register, with the core reset's polarity.
set reset_net ""
set best_distance 1e30
set tree [list [list [pin_net [$block findInst u_rst_core.u_bypass] Y] 0]]
while {[llength $tree] > 0} {
  set tree [lassign $tree item]
  lassign $item net inversions
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
      lappend tree [list [pin_net $inst Y] [expr {$inversions + [string match INV* $master]}]]
    }
  }
  if {$inversions % 2 != 0 || [$net getWire] eq "NULL" || [wire_layers_above $net] ne ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {hypot($x - [lindex $bank_east 0], $y - [lindex $bank_east 1])}]
    if {$distance < $best_distance} {
      set reset_net $net
      set best_distance $distance
    }
  }
}
if {$reset_net eq ""} {
  error "eco: no leaf of the core reset below $::env(ECO_TOP_LAYER)"
}
puts [format "eco: core reset from %s, %.1f um from the state register" [$reset_net getName] [expr {$best_distance / 1000.0}]]

set not_state  [spare_gate nand3 $bank_east not_state [list A [qn u_regs.state\[3\]] B [qn u_regs.state\[1\]] C $reset_net]]
set execute    [spare_gate nor3 $bank_east execute [list A [qn u_regs.state\[2\]] B [qn u_regs.state\[0\]] C $not_state]]
set fault_set_n [spare_gate aoi21 $bank_east fault_set_n [list A1 $locked_write A2 $execute B $fault_d]]
set fault_set  [spare_gate inv $bank_east fault_set [list A $fault_set_n]]
[$fault findITerm D] disconnect
[$fault findITerm D] connect $fault_set
puts "eco: refused write, [llength $used] spare gates"
set log [open $results/eco_taps.txt w]
puts $log [join $tap_log "\n"]
close $log

# VERSION TIES
# VERSION 4: bits 0 and 1 move to the tie-low spare beside them, bit 2 to the tie-high one.
foreach {bit value} {0 0 1 0 2 1} {
  set tie [$block findInst u_tap.u_version.u_version_$bit]
  set spare [$block findInst u_tap.u_version.u_spare_$bit]
  if {$tie eq "NULL" || $spare eq "NULL"} {
    error "eco: no version tie pair for bit $bit"
  }
  set tie_pin [expr {$value ? "L" : "H"}]
  set spare_pin [expr {$value ? "H" : "L"}]
  if {[$spare findITerm $spare_pin] eq "NULL" || [$tie findITerm $tie_pin] eq "NULL"} {
    error "eco: the ties of bit $bit are not a pair of [expr {$value ? "low and high" : "high and low"}]"
  }
  # The two cells trade nets, so that the tie left over drives the open net that its spare had.
  set net [pin_net $tie $tie_pin]
  set open_net [pin_net $spare $spare_pin]
  foreach object [list $tie $spare $net $open_net] {
    $object setDoNotTouch 0
  }
  [$tie findITerm $tie_pin] disconnect
  [$spare findITerm $spare_pin] disconnect
  [$spare findITerm $spare_pin] connect $net
  [$tie findITerm $tie_pin] connect $open_net
  foreach object [list $tie $spare $net $open_net] {
    $object setDoNotTouch 1
  }
  puts $spare_log [format "%s version %s version_%d %.3f %.3f" [$spare getName] [[$spare getMaster] getName] \
    $bit {*}[lmap value [$spare getLocation] {expr {$value / 1000.0}}]]
}
close $spare_log

# NETS WHOSE PINS CHANGED
# They lose their wires. A net wired above the ECO's top layer would cut another mask, so the
# stage stops on one.
set changed [open $results/eco_nets.txt w]
set new_nets 0
set old_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[info exists base_pins($name)] && $base_pins($name) eq [net_pins $net]} {
    continue
  }
  if {![info exists base_pins($name)]} {
    incr new_nets
    puts $changed "$name new"
    continue
  }
  incr old_nets
  if {[$net getWire] ne "NULL"} {
    set layers [wire_layers $net]
    if {[wire_layers_above $net] ne ""} {
      error "eco: $name is wired on [join [wire_layers_above $net] ,], above $::env(ECO_TOP_LAYER)"
    }
    odb::dbWire_destroy [$net getWire]
    puts $changed "$name [join $layers ,]"
  } else {
    puts $changed "$name unrouted"
  }
}
close $changed
puts "eco: [expr {$new_nets + $old_nets}] nets with new pins ($new_nets new, $old_nets of revision 3)"

write_db $results/eco_edit.odb
write_def $results/eco_edit.def
