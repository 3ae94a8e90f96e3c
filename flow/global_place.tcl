# Global placement, with the pins placed again once the cells have settled

source [file join [file dirname [info script]] common.tcl]

load_stage power

set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock met3-$::place(max_layer)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)

global_placement -skip_io -density $::place(density)
constrain_pins
lassign $::floorplan(pin_layers) horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance $::floorplan(macro_clearance)

# Timing-driven placement leaves the netlist alone. Its own repair buffered long nets with inverter
# pairs over the macros, which legalization then carried up to 340 um away; repair_design runs on the
# stitched design instead.
global_placement -timing_driven -routability_driven -density $::place(density) -overflow $::place(overflow) \
    -keep_resize_below_overflow 0

check_timing_setup gpl
save_stage gpl
