foreach lef [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Cells, macros and pins show. The supply straps would cover them, and signal wires, fill and
# taps add nothing at placement.
set hidden {
  {Nets/Power false} {Nets/Ground false} {Nets/Signal false} {Nets/Clock false}
  {Instances/Physical/*} {Misc/Instances/Names false}
}
set options {}
foreach option $hidden {
  if {[llength $option] == 1} {
    lappend option false
  }
  lappend options -display_option $option
}
# An ECO's picture shows its wires too, over the area that it names.
if {[info exists ::env(IMAGE_WIRES)]} {
  set options [lreplace $options [lsearch -exact $options {Nets/Signal false}] [lsearch -exact $options {Nets/Signal false}] {Nets/Signal true}]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
set area [expr {[info exists ::env(IMAGE_AREA)] ? [list -area $::env(IMAGE_AREA)] : {}}]
save_image -resolution $resolution {*}$area {*}$options $::env(IMAGE)
