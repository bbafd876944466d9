proc json_string {text} {
  return "\"[string map {\\\[ \[ \\\] \] \\ \\\\ \" \\\"} $text]\""
}

# Cells are listed from the scan input. Every scan flop drives the next from QN, so the value
# inverts at each flop, and lockup latches do not invert.
set out [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $out "{"
puts $out "  \"design\": [json_string $::env(DESIGN_NAME)],"
puts $out "  \"scan_enable\": \"scan_en\","
puts $out "  \"test_mode\": \"test_mode\","
puts $out "  \"shift_value\": 1,"
puts $out "  \"chains\": \["
set chain_lines {}
foreach item $::scan_chain_report {
  lassign $item chain length cells
  set cell_lines {}
  foreach cell $cells {
    lassign $cell name kind port
    set inverting [expr {$kind eq "lockup" ? "false" : "true"}]
    lappend cell_lines "      {\"instance\": [json_string $name], \"kind\": [json_string $kind], \"clock_port\": [json_string $port], \"inverting\": $inverting}"
  }
  lappend chain_lines "    {\"name\": \"chain_$chain\", \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"length\": $length, \"cells\": \[\n[join $cell_lines ",\n"]\n    \]}"
}
puts $out [join $chain_lines ",\n"]
puts $out "  \]"
puts $out "}"
close $out
