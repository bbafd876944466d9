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
# The RVT cells join the layout's own flavours.
set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lef [concat $::env(CELL_LEFS) [expr {$rvt_lef in $::env(CELL_LEFS) ? {} : $rvt_lef}] $::env(MACRO_LEFS)] {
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

# CELLS BY FLAVOUR
# Sign-off's power of the standard cells on the same wires, as the flops, then the clock
# buffers, then every cell take their RVT twins.
proc cell_power {} {
    set total 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set power [sta::instance_power [sta::db_to_sta_inst $inst] [sta::cmd_scene]]
        set total [expr {$total + [lindex $power 3]}]
    }
    return [expr {$total * 1e3}]
}

proc to_rvt {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_L $master] && [uplevel 1 [list apply $pattern $inst $master]]} {
            set twin [[ord::get_db] findMaster [string range $master 0 end-1]R]
            if {$twin ne "NULL"} {
                $inst swapMaster $twin
                incr count
            }
        }
    }
    return $count
}

puts [format "vt swap: as routed, cells %.3f mW" [cell_power]]
set flops [to_rvt {{inst master} {regexp {^(SDF|DFF|DLL|ICG)} $master}}]
puts [format "vt swap: flops and clock gates to RVT (%d), cells %.3f mW" $flops [cell_power]]
set clock [to_rvt {{inst master} {regexp {^(clkbuf|core_clock)} [$inst getName]}}]
puts [format "vt swap: clock buffers too (%d), cells %.3f mW" $clock [cell_power]]
set rest [to_rvt {{inst master} {expr {![string match FILLER* $master] && ![string match TAPCELL* $master]}}}]
puts [format "vt swap: every cell (%d more), cells %.3f mW" $rest [cell_power]]
