# SCAN PORTS BY CLOCK
# The clock of the first flop of each chain times its scan input, and that of the last flop its
# scan output. The placement stage orders the TAP's flops, which include falling-edge ones, at
# the head of chain 0, then the fabric's and then the core's; the core's fill the rest of chain 0
# and all other chains. The scan-clock check times each scan port in every mode and fails where a path from or to one
# changes clock.
set tap_scan_inputs [get_ports {scan_in[0]}]
set core_scan_input_names {}
for {set chain 1} {$chain < 32} {incr chain} {
  lappend core_scan_input_names "scan_in\[$chain\]"
}
set core_scan_inputs [get_ports $core_scan_input_names]
set core_scan_outputs [get_ports scan_out*]
