# Global route, timing repair on the global routes, antenna repair

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes repair
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)
foreach {layer adjustment} $::route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The route stops the stage on any overflow.
global_route -congestion_report_file [file join $::report_dir grt.congestion.rpt] -verbose
estimate_parasitics -global_routing
report_scenes grt

# Repair on the global routes
global_route -start_incremental
repair_electrical_scenes -slew_margin $::timing(slew_margin) -cap_margin $::timing(cap_margin) \
    -max_wire_length $::place(max_wire_length)
repair_timing -setup -skip_pin_swap -setup_margin $::timing(setup_margin)
unset_dont_use $::cells(hold_cells)
repair_timing -hold -hold_margin $::timing(hold_margin) {*}[hold_padding grt]
set_dont_use $::cells(hold_cells)
detailed_placement
global_route -end_incremental

# Diodes only: the repair would otherwise hang load gates with an open output on clock nets, which
# puts cells other than clock buffers into the tree.
repair_antennas $::route(diode_cell) -iterations $::route(antenna_iterations) -ratio_margin $::route(antenna_margin) -diode_only
check_antennas -report_file [file join $::report_dir grt.antenna.rpt]

check_placement -verbose -report_file_name [file join $::report_dir grt.placement.rpt]
global_connect
check_supplies
estimate_parasitics -global_routing
report_scenes grt_repair
check_timing_after_tree grt
save_stage grt
