set top        $::env(DESIGN_TOP)
set out_dir    $::env(SYNTH_DIR)
set rtl_files  $::env(RTL_FILES)
set sdc_file   $::env(SYNTH_SDC)
set lib_files  $::env(SYNTH_LIBS)
set macro_libs $::env(MACRO_LIBS)

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first file sets the units, so the kit's cells come first and the macros' views last.
foreach lib [concat $lib_files $macro_libs] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}

# DFFHQx4 and DFFLQx4 have no scan twin, and scan cells are put in after the floorplan.
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN
set read_args [list -top $top]
foreach include_dir $::env(RTL_INCLUDES) {
  lappend read_args -include $include_dir
}
foreach parameter $::env(RTL_PARAMETERS) {
  lappend read_args -parameter $parameter
}
read_rtl {*}$read_args {*}$rtl_files

# HIERARCHY
# Logic is optimized across module borders and then grouped back into its modules, so that the
# flat netlist's names tell which unit each cell serves.
set_keep_hierarchy -all -across

# REGISTERS
# Registers keep their names and polarity so that sign-off can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET_PORTS)

# CONSTRAINTS
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $sdc_file

# BUILD
# The inner stages guide the equivalence check, and the netlist is the same with or without them.
synthesize -stages $out_dir/stages
report_results
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 5 > $out_dir/timing.rpt
write_netlist -flat -paths $out_dir/$top.v
