# Timing repair behind the clock tree: setup at the slow corner, hold at the fast one, in both modes

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes cts
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)
estimate_parasitics -placement
report_scenes cts

# The clock gate copies share their enable and test enable nets, which need buffers now.
repair_electrical_scenes -slew_margin $::timing(slew_margin) -cap_margin $::timing(cap_margin) \
    -max_wire_length $::place(max_wire_length)
estimate_parasitics -placement

repair_timing -setup -skip_pin_swap -setup_margin $::timing(setup_margin)

# Delay cells are free for hold repair alone.
unset_dont_use $::cells(hold_cells)
repair_timing -hold -hold_margin $::timing(hold_margin) {*}[hold_padding repair]
set_dont_use $::cells(hold_cells)

detailed_placement
check_placement -verbose -report_file_name [file join $::report_dir repair.placement.rpt]
global_connect
check_supplies
estimate_parasitics -placement
report_scenes repair
check_timing_after_tree repair
save_stage repair 1
