# MODE
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use
set_case_analysis 0 [get_ports scan_en] ;# flops take their functional inputs

# COLLAR SELECT
# Every collar drives its macro from its own March generator for the whole run,
# so only the BIST side of the collar multiplexers is timed. The select
# register is held through its inverted output.
set_case_analysis 0 [get_pins -hierarchical *u_collar*bist_active*/QN]

source constraints/grackle_bist.sdc
