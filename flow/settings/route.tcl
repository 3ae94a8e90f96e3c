# Routing settings

# Layers
# Clock nets that reach no register or macro pin (the trunk, the gate feeds and the upper levels of the
# trees) route on met3 and met4.
set ::route(clock_layers) met3-met4

# Global route
# No capacity is taken off the layers. Cuts of 0.2 to 0.5 on met1 and met2 left overflow in the lane
# corridor below the west end of W1, where the full capacity routes without any.
set ::route(layer_adjustments) {}

# Antennas
# The margin keeps each net 30% below the ratio that the technology LEF allows.
set ::route(diode_cell) sky130_fd_sc_hd__diode_2
set ::route(antenna_iterations) 5
set ::route(antenna_margin) 30

# Detailed route
set ::route(end_iteration) 64

# Fill
set ::route(fill_cells) {sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__fill_*}

# Extraction rules of the kit, by corner
set ::route(rc_rules) {
    ss rules.openrcx.sky130A.max.calibre
    tt rules.openrcx.sky130A.nom.calibre
    ff rules.openrcx.sky130A.min.calibre
}
