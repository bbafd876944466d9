read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_EDIT_DEF)
set_thread_count $::env(THREADS)
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# HELD NETS
# The router rewires neighbouring nets and clock trunks to make room, whatever their wire type.
# Every net outside the change becomes a special net with its wires as special shapes, which
# the router keeps as they are. Only the nets on the list are routed.
set changed [dict create]
set list [open $::env(ECO_NETS) r]
foreach line [split [read $list] "\n"] {
  if {[llength $line] > 0} {
    dict set changed [lindex $line 0] 1
  }
}
close $list

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  set shape [odb::dbShape]
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco route: $held nets held as special wiring, $shapes shapes"

# ROUTE THE CHANGED NETS
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(ECO_TOP_LAYER)
global_route -congestion_report_file $reports/eco_congestion.rpt -verbose
detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(ECO_TOP_LAYER) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
