source $::env(FLOW_DIR)/load.tcl
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_ODB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
set_propagated_clock [all_clocks]
if {[file exists $::env(STAGE_PARASITICS)]} {
  read_spef $::env(STAGE_PARASITICS)
} else {
  estimate_parasitics -$::env(STAGE_PARASITICS)
}

# ACTIVITY
# Pin activities of a sign-off power run, by name. Cells that the run did not have take the
# activity that the timer propagates.
# The file sets densities in toggles a second, which go in as toggles a core clock period.
namespace eval ::so {}

set period_s [expr {[get_property [get_clocks $::env(CORE_CLOCK)] period] * 1e-12}]
# Sign-off's file applies its list twice, so pins are counted by name.
array set annotated {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set ::annotated([get_full_name $pin]) 1
  set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty -clock $::env(CORE_CLOCK)
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set ::annotated([get_full_name $port]) 1
  set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty -clock $::env(CORE_CLOCK)
}
source $::env(POWER_ACTIVITY)
puts "power estimate: activity of [array size annotated] pins and ports from $::env(POWER_ACTIVITY)"

# CLOCK NETWORK
# Buffers and inverters reached from the clock ports, through clock gates too.
set clock_cells [dict create]
set nets {}
foreach port $::env(CLOCK_PORTS) {
  lappend nets [[[ord::get_db_block] findBTerm $port] getNet]
}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach load [$net getITerms] {
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[$load isOutputSignal] || [dict exists $clock_cells [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} $master]} {
      continue
    }
    dict set clock_cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
}

# POWER BY CATEGORY
set totals [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set category macro
  } elseif {[string match ICG* $master]} {
    set category clock_gate
  } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
    set category flop
  } elseif {[dict exists $clock_cells [$inst getName]]} {
    set category clock_buffer
  } elseif {[string match hold* [$inst getName]] || [string match HB* $master]} {
    set category hold
  } elseif {[regexp {^(input|output|port_buffer|scan_out_buffer)} [$inst getName]]} {
    set category port
  } else {
    set category logic
  }
  set power [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]]
  set old [expr {[dict exists $totals $category] ? [dict get $totals $category] : {0 0 0 0}}]
  dict set totals $category [list [expr {[lindex $old 0] + [lindex $power 0]}] [expr {[lindex $old 1] + [lindex $power 1]}] \
    [expr {[lindex $old 2] + [lindex $power 2]}] [expr {[lindex $old 3] + 1}]]
}
set cells {0 0 0}
foreach category {clock_buffer clock_gate flop hold port logic macro} {
  if {![dict exists $totals $category]} {
    continue
  }
  lassign [dict get $totals $category] internal switching leakage count
  puts [format "power estimate: %-12s %6d cells, internal %7.3f, switching %7.3f, leakage %6.3f, total %7.3f mW" \
    $category $count [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] \
    [expr {($internal + $switching + $leakage) * 1e3}]]
  if {$category ne "macro"} {
    set cells [list [expr {[lindex $cells 0] + $internal}] [expr {[lindex $cells 1] + $switching}] [expr {[lindex $cells 2] + $leakage}]]
  }
}
# DELAY BUFFERS OF THE CLOCK BALANCE
# Those ahead of a gate or of a free tap buffer run at the full rate, and those behind a gate only
# while it is open.
foreach {label patterns} {"ahead of the gates" {core_clock_pad* core_clock_macro_pad*} "behind the gates" {core_clock_gated_pad*}} {
  set count 0
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set power [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]]
    set total [expr {$total + [lindex $power 0] + [lindex $power 1] + [lindex $power 2]}]
    incr count
  }
  puts [format "power estimate: delay buffers %s %d, %.3f mW" $label $count [expr {$total * 1e3}]]
}
puts [format "power estimate: standard cells %.3f mW (internal %.3f, switching %.3f, leakage %.3f)" \
  [expr {([lindex $cells 0] + [lindex $cells 1] + [lindex $cells 2]) * 1e3}] [expr {[lindex $cells 0] * 1e3}] \
  [expr {[lindex $cells 1] * 1e3}] [expr {[lindex $cells 2] * 1e3}]]
