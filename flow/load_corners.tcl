# LIBRARIES BY CORNER
# The macros have one typical view, which serves both corners.
define_corners {*}$::env(CORNERS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach corner $::env(CORNERS) {
  foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

set_thread_count $::env(THREADS)
