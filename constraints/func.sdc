# MODE
set_case_analysis 0 [get_ports test_mode] ;# reset synchronizers in use
set_case_analysis 0 [get_ports scan_en] ;# flops take their functional inputs

source constraints/grackle_bist.sdc
