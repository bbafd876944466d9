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
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.1}]
save_image -resolution $resolution {*}$options $::env(IMAGE)
