# Global placement with the pins held at release 1.2's places

source [file join [file dirname [info script]] .. common.tcl]

load_stage power

set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock met3-$::place(max_layer)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)

# Timing-driven placement leaves the netlist alone; repair_design runs on the stitched design.
global_placement -timing_driven -routability_driven -density $::place(density) -overflow $::place(overflow) \
    -keep_resize_below_overflow 0

check_timing_setup gpl
save_stage gpl
