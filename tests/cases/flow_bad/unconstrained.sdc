# Functional constraints in which the core reset loses its bound
source constraints/func.sdc
# core reset left untimed
set_false_path -from [get_ports rst_core_n]
