source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(RELEASE_ODB)

# The constraints pick the reference register of each port budget as they are read, so the
# release's parasitics come first. They are read again for the port loads.
read_spef $::env(RELEASE_SPEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RELEASE_SPEF)
set reports $::env(REPORTS_DIR)
set db [ord::get_db]
set block [ord::get_db_block]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# RELEASE STATE
# Flops are found by their RTL names: the cell name up to the synthesis suffix after '$',
# without the escapes of the bus brackets.
array set registers {}
foreach inst [$block getInsts] {
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    continue
  }
  set key [lindex [split [string map {\\ ""} [$inst getName]] "$"] 0]
  lappend registers($key) $inst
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

# Fill gives way to the new cells and returns after routing.
remove_fillers
set release_insts [$block getInsts]

# Global routing keeps the release's reserve on each layer, and its changes are tracked from here.
foreach {layers adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

array set release_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set release_pins([$net getName]) [net_pins $net]
}

# QUERIES
proc register {name} {
  if {![info exists ::registers($name)] || [llength $::registers($name)] != 1} {
    error "eco: no single cell for $name"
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

# Follows a net up through buffers and inverters; returns its first other driver and the parity.
proc net_root {net} {
  set inversions 0
  while {1} {
    set iterm [driver $net]
    if {$iterm eq ""} {
      return [list "" $inversions]
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set net [pin_net $inst A]
  }
}

# The core reset as a unit's own reset register sees it: an input of the gate at its D pin that
# comes from the reset bypass without inversion.
proc unit_reset {register} {
  set gate [[driver [pin_net $register D]] getInst]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [net_root [$iterm getNet]] root inversions
    if {$root eq "u_rst_core.u_bypass" && $inversions % 2 == 0} {
      return [$iterm getNet]
    }
  }
  error "eco: no core reset at the D gate of [$register getName]"
}

# EDITS
set eco_cells {}
array set anchor_of {}
set cell_count 0

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A new cell with its output on a new net of its number. It is placed next to the anchor cell
# if one is named, else amid the cells on its nets.
proc gate {master inputs {anchor ""}} {
  set number [incr ::cell_count]
  set name "eco_rev2_$number"
  set inst [odb::dbInst_create $::block [$::db findMaster ${master}_ASAP7_75t_L] $name]
  set output [odb::dbNet_create $::block "eco_rev2_net_$number"]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  connect $inst Y $output
  lappend ::eco_cells $inst
  if {$anchor ne ""} {
    set ::anchor_of($name) $anchor
  }
  return $output
}

# AND of literals {net polarity}, where polarity 0 means the net is the complement. Complements
# of register outputs are the flops' QN nets, so positive terms are built from them by NOR.
proc and_of {literals} {
  set terms {}
  set complements {}
  foreach literal $literals {
    lassign $literal net polarity
    if {$polarity} {
      lappend terms $net
    } else {
      lappend complements $net
    }
  }
  while {[llength $complements] > 0} {
    set group [lrange $complements 0 2]
    set complements [lrange $complements 3 end]
    switch [llength $group] {
      1 { lappend terms [gate INVx1 [list A [lindex $group 0]]] }
      2 { lappend terms [gate NOR2x1 [list A [lindex $group 0] B [lindex $group 1]]] }
      3 { lappend terms [gate NOR3x1 [list A [lindex $group 0] B [lindex $group 1] C [lindex $group 2]]] }
    }
  }
  while {[llength $terms] > 1} {
    set group [lrange $terms 0 3]
    set terms [lrange $terms 4 end]
    set pins {A B C D}
    set inputs {}
    foreach net $group pin [lrange $pins 0 [expr {[llength $group] - 1}]] {
      lappend inputs $pin $net
    }
    switch [llength $group] {
      1 { lappend terms [lindex $group 0]; continue }
      2 { lappend terms [gate AND2x2 $inputs] }
      3 { lappend terms [gate AND3x1 $inputs] }
      4 { lappend terms [gate AND4x1 $inputs] }
    }
  }
  return [lindex $terms 0]
}

# Register output as a literal: the flop's QN is its complement.
proc bit {register value} {
  return [list [pin_net [register $register] QN] [expr {!$value}]]
}

# New D of a register: its old D ORed (or ANDed) with a term.
proc merge_d {register master term} {
  set flop [register $register]
  set old [pin_net $flop D]
  set new [gate $master [list A $old B $term] $flop]
  connect $flop D $new
}

# REGISTER BANK
# LT_SIGNATURE k decodes in BANK_DECODE (state 4) from byte offsets 0xA0 to 0xBC of block 0, as
# a fail-log window word (kind 11) of store 10 + k. The old decode gives 0 to kind and store there.
set literals {}
foreach {index value} {3 0 2 1 1 0 0 0} {
  lappend literals [bit u_regs.state\[$index\] $value]
}
foreach {index value} {15 0 14 0 13 0 12 0 11 0 10 0 9 0 8 0 7 1 6 0 5 1} {
  lappend literals [bit u_regs.request_addr\[$index\] $value]
}
set signature_decode [and_of $literals]
foreach index {0 1 3} {
  merge_d u_regs.kind\[$index\] OR2x2 $signature_decode
}
merge_d u_regs.store\[3\] OR2x2 $signature_decode
merge_d u_regs.store\[2\] OR2x2 [and_of [list [list $signature_decode 1] [bit u_regs.request_addr\[4\] 1]]]
merge_d u_regs.store\[1\] OR2x2 [and_of [list [list $signature_decode 1] [bit u_regs.request_addr\[4\] 0]]]
merge_d u_regs.store\[0\] OR2x2 [and_of [list [list $signature_decode 1] [bit u_regs.request_addr\[3\] 1]]]
puts "eco: register bank decode, [llength $eco_cells] cells"

# TAP
# IDCODE version 2: bits 31:28 capture 0x2 in place of 0x1 (Capture-DR is state 3, IDCODE is 0001).
set literals {}
foreach {index value} {3 0 2 0 1 1 0 1} {
  lappend literals [bit u_tap.tap_state\[$index\] $value]
}
foreach {index value} {3 0 2 0 1 0 0 1} {
  lappend literals [bit u_tap.instruction\[$index\] $value]
}
set capture_idcode [and_of $literals]
merge_d u_tap.dr_shift\[29\] OR2x2 $capture_idcode
merge_d u_tap.dr_shift\[28\] AND2x2 [gate INVx1 [list A $capture_idcode]]
puts "eco: IDCODE capture, [llength $eco_cells] cells"

# TILES
# Store code 10 + k on the tile's access bus (valid is bit 77, store bits 76 to 73) sets the
# seed store's answer and its new signature-read flag, which holds LT_STATUS.DONE. The response
# register then ORs in the MISR while the flag is set.
set flags {}
for {set tile 0} {$tile < 4} {incr tile} {
  set seed "g_tile\[$tile\].u_seed"
  set access "g_tile\[$tile\].u_tile.access_out"
  set answer [register $seed.answer_q]
  set code [expr {10 + $tile}]

  set literals [list [list [unit_reset $answer] 1] [bit $access\[77\] 1]]
  for {set index 0} {$index < 4} {incr index} {
    lappend literals [bit $access\[[expr {73 + $index}]\] [expr {($code >> $index) & 1}]]
  }
  set hit [and_of $literals]
  merge_d $seed.answer_q OR2x2 $hit

  # Flag flop: the release's answer flop, renamed, on the same leaf clock net.
  set flag_name [string map {answer_q signature_read_q} [$answer getName]]
  set flag [odb::dbInst_create $block [$answer getMaster] $flag_name]
  lappend eco_cells $flag
  lappend flags $flag
  $flag setLocation {*}[$answer getLocation]
  connect $flag CLK [pin_net $answer CLK]
  connect $flag D [and_of [list [list $hit 1] [bit g_tile\[$tile\].u_lbist.status_done_q 1]]]
  set flag_output [odb::dbNet_create $block "eco_rev2_net_flag_$tile"]
  connect $flag QN $flag_output

  for {set index 0} {$index < 64} {incr index} {
    set misr [register g_tile\[$tile\].u_lbist.misr_q\[$index\]]
    set term [gate NOR2x1 [list A $flag_output B [pin_net $misr QN]] $misr]
    merge_d $seed.response_data_q\[$index\] OR2x2 $term
  }
  puts "eco: tile $tile, [llength $eco_cells] cells"
}

# SCAN
# Each flag enters the chain ahead of the nearest scan flop on its leaf clock net, which takes
# the flag's QN as its scan input. The chain table is rewritten from these lines.
set insertions [open $::env(RESULTS_DIR)/scan_insertions.txt w]
foreach flag $flags {
  lassign [$flag getLocation] fx fy
  set best ""
  set best_distance 1e12
  foreach iterm [[pin_net $flag CLK] getITerms] {
    set sink [$iterm getInst]
    if {$sink eq $flag || ![string match SDFH* [[$sink getMaster] getName]]} {
      continue
    }
    if {[[$sink findITerm SI] getNet] eq "NULL"} {
      continue
    }
    lassign [$sink getLocation] x y
    set distance [expr {abs($x - $fx) + abs($y - $fy)}]
    if {$distance < $best_distance} {
      set best $sink
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no scan flop on the clock net of [$flag getName]"
  }
  connect $flag SI [pin_net $best SI]
  connect $flag SE [pin_net $best SE]
  connect $best SI [pin_net $flag QN]
  puts $insertions "[string map {\\ ""} [$flag getName]] [string map {\\ ""} [$best getName]]"
  puts "eco: scan [$flag getName] ahead of [$best getName], [expr {$best_distance / 1000.0}] um"
}
close $insertions

# PLACEMENT
# Each new cell starts at its anchor or at the mean of the placed cells on its nets, the flags at
# their tile's answer flop, and is legalized with every release cell locked. Gates that join a
# MISR bit sit at the MISR flop and the ORs at the response flop, so that one wire a bit crosses
# from the controller to the seed store, and none gathers at the midpoint between them.
foreach inst $release_insts {
  set status([$inst getName]) [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "NONE"} {
    $inst setPlacementStatus LOCKED
  }
}

proc anchor {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [dict exists $placed [$neighbour getName]]} {
        lassign [$neighbour getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs] == 0} {
    return ""
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

set placed [dict create]
foreach inst $release_insts {
  dict set placed [$inst getName] 1
}
for {set tile 0} {$tile < 4} {incr tile} {
  set answer [register "g_tile\[$tile\].u_seed.answer_q"]
  set flag [lindex $flags $tile]
  $flag setLocation {*}[$answer getLocation]
  $flag setPlacementStatus PLACED
  dict set placed [$flag getName] 1
}
foreach inst $eco_cells {
  if {[info exists anchor_of([$inst getName])]} {
    $inst setLocation {*}[$anchor_of([$inst getName]) getLocation]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $eco_cells {
    if {[dict exists $placed [$inst getName]]} {
      continue
    }
    set location [anchor $inst $placed]
    if {$location ne ""} {
      $inst setLocation {*}$location
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $eco_cells {
  if {![dict exists $placed [$inst getName]]} {
    error "eco: no place for [$inst getName]"
  }
}
global_connect
detailed_placement
check_placement -verbose -report_file_name $reports/eco_placement.rpt

# REPAIR
# Release cells keep their size, so repair buffers nets only. Hold is judged at the new and
# changed registers after extraction (below): a hold repair here, with placement parasitics on the
# new nets, buffered 900 release paths that met hold in the release's own extraction.
set_dont_touch [get_cells *]
unset_dont_touch [get_cells eco_rev2_*]
repair_design
detailed_placement
check_placement -verbose -report_file_name $reports/eco_placement.rpt

# NETS TO ROUTE
# Every net whose pins changed loses its wires and is routed again.
set touched 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {![info exists release_pins($name)]} {
    incr new_nets
  } elseif {$release_pins($name) ne [net_pins $net]} {
    incr touched
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set added [expr {[llength [$block getInsts]] - [llength $release_insts]}]
puts "eco: $added cells added, $new_nets new nets, $touched release nets with new pins"
foreach inst $release_insts {
  $inst setPlacementStatus $status([$inst getName])
}
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Tracks by which the gcells exceed their adjusted capacity, over all routing layers.
proc overflow_count {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set tech [ord::get_db_tech]
  set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
  set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
  set columns [llength [$grid getGridX]]
  set rows [llength [$grid getGridY]]
  set count 0
  for {set level $low} {$level <= $high} {incr level} {
    set layer [$tech findRoutingLayer $level]
    for {set x 0} {$x < $columns} {incr x} {
      for {set y 0} {$y < $rows} {incr y} {
        set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
        if {$excess > 0} {
          set count [expr {$count + $excess}]
        }
      }
    }
  }
  return [format %.0f $count]
}

set overflow [overflow_count]
puts "global route overflow: $overflow tracks before detailed routing"
if {$overflow > 0} {
  error "eco: global route overflows by $overflow tracks, so detailed routing does not start"
}
write_db $::env(RESULTS_DIR)/eco_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt

# FILL AND VIEWS
# Written before extraction, which drops the router's patches from the database.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $reports/check_placement.rpt
write_db $::env(RESULTS_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(RESULTS_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(RESULTS_DIR)/$::env(DESIGN_NAME).v

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
read_spef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).spef
source $::env(FLOW_DIR)/stage_report.tcl
source $::env(FLOW_DIR)/clock_report.tcl

# CHANGED REGISTERS
# Worst setup and hold at each register whose D input the ECO changed, the flags included.
set changed 0
set worst_setup 1e9
set worst_hold 1e9
foreach iterm [$block getITerms] {
  if {[[$iterm getMTerm] getName] ne "D" || [$iterm getNet] eq "NULL"
      || ![regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set net [[$iterm getNet] getName]
  if {![string match eco_rev2_* $net]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_nets $net]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin lib_pin_name] eq "D"} {
      incr changed
      set worst_setup [expr {min($worst_setup, [get_property $pin slack_max])}]
      set worst_hold [expr {min($worst_hold, [get_property $pin slack_min])}]
    }
  }
}
puts [format "eco registers: %d with a new D input, worst setup %.1f ps, worst hold %.1f ps" \
  $changed $worst_setup $worst_hold]
if {$changed == 0 || $worst_hold < $::env(ECO_HOLD_MARGIN)} {
  error "eco: hold at the changed registers is below $::env(ECO_HOLD_MARGIN) ps"
}
