# LIBRARIES
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT RVT SLVT} {
    foreach kind {AO_%_TT_nldm_211120.lib.gz INVBUF_%_TT_nldm_220122.lib.gz OA_%_TT_nldm_211120.lib.gz
                  SEQ_%_TT_nldm_220123.lib SIMPLE_%_TT_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[string map [list % $vt] $kind]
    }
}
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}

# LAYOUT AND PARASITICS
set record $::env(SIGNOFF_RECORD)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(POWER_DEF)
read_spef $record/parasitics/TT.spef

# CONSTRAINTS
set ::clock_tree_built 1
source constraints/func.sdc
set_propagated_clock [all_clocks]

# ACTIVITY
# The file sets densities in toggles a second, which go in as toggles a core clock period.
namespace eval ::so {}
set period_s [expr {[get_property [get_clocks core_clk] period] * 1e-12}]
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -activity [expr {$density * $::period_s}] -duty $duty -clock core_clk
}
source $record/activity/activity.tcl

# FLOPS AS SIMULATED
set flops {}
foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[string match SDF* $cell] || [string match DFF* $cell] || [string match DLL* $cell] || [string match DHL* $cell]} {
        lappend flops $inst
    }
}
set measured {}
foreach inst $flops {
    dict set measured [get_full_name $inst] [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
}

# FLOPS WITH QUIET DATA
# Every pin but the clock is held still at its own duty cycle, so that state-dependent tables
# read as in the workload. All duties are read before the first change, because each change
# makes the next read propagate every activity again.
set quiet {}
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq "CLK" || [$pin net] eq "NULL"} continue
        lappend quiet $pin [lindex [get_property $pin activity] 1]
    }
}
foreach {pin duty} $quiet {
    sta::set_power_pin_activity $pin 0 $duty
}
set out [open $::env(SPLIT_TSV) w]
puts $out "instance\tcell\tinternal_w\tclock_internal_w"
foreach inst $flops {
    set name [get_full_name $inst]
    set clock [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]
    puts $out [join [list [string map {\\ {}} $name] [get_property $inst ref_name] [dict get $measured $name] $clock] \t]
}
close $out
puts "FLOPS [llength $flops]"
