source $::env(FLOW_DIR)/load.tcl
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(FLOW_DIR)/read_constraints.tcl

proc place_macro_by_query {master pattern x y orient} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "floorplan: $master $pattern matches [llength $found] instances"
  }
  set inst [lindex $found 0]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# OUTLINE, MACROS AND PINS
source $::env(PLAN_TCL)
source $::env(FLOW_DIR)/timing_setup.tcl

# ROWS AND TAPS
# Rows keep a halo from the macros, and a row piece under 14 um gets no tap, so none is left.
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO_X) -halo_width_y $::env(MACRO_HALO_Y) -row_min_width $::env(MIN_ROW_WIDTH)

# SCAN CELLS
source $::env(FLOW_DIR)/scan_swap.tcl

# POWER GRID
source $::env(FLOW_DIR)/pdn.tcl

report_design_area
write_db $::env(RESULTS_DIR)/2_floorplan.odb
write_def $::env(RESULTS_DIR)/2_floorplan.def
