set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The full check_setup goes to a report; the gate is on endpoints that nothing times and on
# registers that no clock reaches.
check_setup -verbose > $::env(REPORTS_DIR)/check_setup_all.rpt
set setup_report $::env(REPORTS_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set handle [open $setup_report]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
  lappend failures "check_setup: see $setup_report"
}
if {[llength $::sdc_unmatched] > 0} {
  lappend failures "constraints that match nothing: [join $::sdc_unmatched {; }]"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  # Flush within one M4 pitch, where the macro's pins meet their tracks.
  set pitch [ord::microns_to_dbu 0.048]
  if {[$core yMax] - [$box yMax] >= $pitch && [$box yMin] - [$core yMin] >= $pitch} {
    lappend failures "macro $name is not flush with the core's north or south edge"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other_name overlap"
    }
  }
  lappend macros [list $name $box]
}
if {[llength $macros] != 10} {
  lappend failures "[llength $macros] macros, not 10"
}

# CELLS
if {[catch {check_placement -verbose -report_file_name $::env(REPORTS_DIR)/check_placement.rpt} message]} {
  lappend failures "check_placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $::env(REPORTS_DIR)/power_grid_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "GATE FAILED: $failure"
  }
  error "[llength $failures] placement gates failed"
}
puts "placement gates passed"
