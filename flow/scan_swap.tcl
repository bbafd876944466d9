set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no scan_en net"
}

# Plain flops take their scan twins (DFFHQN to SDFH, DFFLQN to SDFL) under the same name, drive,
# flavour and place. Flops with an asynchronous reset (DFFASRHQN) have no scan twin and stay.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFASRHQN} $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QN(x\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    continue
  }
  if {$::env(SCAN_FLOP_FLAVOR) ne ""} {
    set suffix ASAP7_75t_$::env(SCAN_FLOP_FLAVOR)
  }
  set scan_master [$db findMaster "SDF${edge}${drive}_${suffix}"]
  if {$scan_master eq "NULL"} {
    error "scan: no scan twin for $master_name"
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops, $kept asynchronous-reset flops kept"
