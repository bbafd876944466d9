source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(PLACE_ODB)
source $::env(FLOW_DIR)/read_constraints.tcl
source $::env(FLOW_DIR)/timing_setup.tcl
source $::env(FLOW_DIR)/clock_arrivals.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, far ahead of the registers, so
# they come off the clock now and go on the trunk with the registers. A macro behind a clock
# gate of its own stays on the gate, and the gate's clock input goes on the trunk instead.
set core_clock_net [[$block findBTerm $::env(CORE_CLOCK_PORT)] getNet]
set macro_clock_pins {}
set macro_entries {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $::env(MACRO_CLOCK_PIN)]
    set entry $iterm
    foreach driver [[$iterm getNet] getITerms] {
      set gate [$driver getInst]
      if {[$driver isOutputSignal] && [string match $::env(CLOCK_GATE_CELLS) [[$gate getMaster] getName]]} {
        set entry [$gate findITerm CLK]
        if {[llength [[$iterm getNet] getITerms]] != 2 || [$entry getNet] ne $core_clock_net} {
          error "clock: [$gate getName] must take the core clock and drive the clock pin of [$inst getName] alone"
        }
      }
    }
    lappend macro_clock_pins $iterm
    lappend macro_entries $entry
    $entry disconnect
  }
}

# CORE TRUNK
source $::env(FLOW_DIR)/clock_trunk.tcl
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
}

# LEAF TREES
# The trunk is built; the tree builder grows a tree below each tap's free buffer, below each
# gate, and on the two small clocks.
set gated_nets {}
foreach net $tap_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match $::env(CLOCK_GATE_CELLS) [[$inst getMaster] getName]]} {
      lappend gated_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set tree_nets [lmap net [concat $free_nets $gated_nets] {$net getName}]
foreach port $::env(SMALL_CLOCK_PORTS) {
  lappend tree_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $tree_nets -buf_list $::env(CLOCK_LEAF_BUFFERS) \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER)
detailed_placement

# BALANCE AND MACROS
source $::env(FLOW_DIR)/clock_balance.tcl

# PORT BUFFERS
# Every switching port must meet a buffer. The placement's port buffering leaves out a few
# (an asynchronous reset among them), and those get one at their pin now.
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $::env(CLOCK_PORTS)} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match $::env(CLOCK_BUFFER_CELLS) [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer \
      -net_name port_buffer -location [list $x $y]
    incr port_buffers
  }
}
detailed_placement
puts "ports: $port_buffers more ports buffered"

# FIXED CLOCK CELLS
# Repairs must leave the trunk and the delay buffers as they are, since the balance rests on them.
foreach inst [concat $trunk_cells $pad_cells] {
  set_dont_touch [sta::db_to_sta_inst $inst]
}

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# TIMING REPAIR
# Setup at the slow corner, hold at both. The hold margin covers the gap between estimated
# and extracted wires: 10 ps at placement left 8 ps on the routed block.
estimate_parasitics -placement
if {$::env(CONSTRAINTS_AFTER_PARASITICS) eq "1"} {
  # The budgets follow the clock arrivals as the constraints are read, so they are read again
  # with the tree's wires estimated, and the wires again for the port loads that they set.
  source $::env(FLOW_DIR)/read_constraints.tcl
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
repair_design
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)

# POWER RECOVERY
# Cells on paths with slack above the setup margin are sized down and take slower flavours.
if {$::env(POWER_RECOVER_PERCENT) ne ""} {
  repair_timing -recover_power $::env(POWER_RECOVER_PERCENT) -setup_margin $::env(CTS_SETUP_MARGIN)
  report_worst_slack -max -digits 1
}

# HOLD
proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  return [expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}]
}

# The delay cells are barred with the other small cells for synthesis, but they are the
# cheapest hold fix.
unset_dont_use $::env(HOLD_DELAY_CELLS)
set cells_before [llength [get_cells *]]
set area_before [cell_area]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells [expr {[llength [get_cells *]] - $cells_before}]
set hold_area [expr {[cell_area] - $area_before}]

# VT RECOVERY
source $::env(FLOW_DIR)/vt_recover.tcl
detailed_placement
estimate_parasitics -placement

# REPORTS
source $::env(FLOW_DIR)/stage_report.tcl
puts [format "hold buffers %d, %.1f um2 (%.2f%% of cell area)" $hold_cells $hold_area [expr {100 * $hold_area / [cell_area]}]]
source $::env(FLOW_DIR)/clock_report.tcl

write_db $::env(RESULTS_DIR)/4_cts.odb
write_def $::env(RESULTS_DIR)/4_cts.def
write_verilog $::env(RESULTS_DIR)/4_cts.v
