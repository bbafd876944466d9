source constraints/func.sdc

# BROKEN ON PURPOSE
# Chain 0's scan input timed from the core clock as well, so that the scan-clock check must fail
# on that port alone.
set_input_delay -clock core_clk -max 330 -add_delay [get_ports {scan_in[0]}]
