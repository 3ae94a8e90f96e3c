# Functional constraints with a misspelled port
source constraints/func.sdc
set_input_delay -clock clk_core -max 6.0 [get_ports flag_redy]
