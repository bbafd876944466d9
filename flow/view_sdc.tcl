source $::env(FLOW_DIR)/load_corners.tcl
read_db $::env(FINAL_ODB)
set ::clock_tree_built 1

# CONSTRAINTS OF ONE MODE
# Written flat from the routed block, so that the port budgets stand against the tree's own
# mean arrival and need no helper to be read again.
if {$::env(CONSTRAINTS_AFTER_PARASITICS) eq "1"} {
  read_spef $::env(FINAL_SPEF)
}
read_sdc $::env(MODE_SDC)
read_spef $::env(FINAL_SPEF)
set mode [file rootname [file tail $::env(MODE_SDC)]]
write_sdc -map_hpins $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$mode.sdc
