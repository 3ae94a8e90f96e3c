# Electrical repair and detailed placement, then placed timing at the slow corner

source [file join [file dirname [info script]] common.tcl]

load_stage stitch

set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock met3-$::place(max_layer)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)

# Sign-off wants a buffer between every port that switches and the logic.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_electrical -slew_margin $::place(slew_margin) -cap_margin $::place(cap_margin) \
    -max_wire_length $::place(max_wire_length)

detailed_placement
check_placement -verbose -report_file_name [file join $::report_dir place.placement.rpt]

global_connect
check_supplies
check_macros
check_grid place
check_timing_setup place
report_design_area > [file join $::report_dir place.area.rpt]
save_stage place 1
