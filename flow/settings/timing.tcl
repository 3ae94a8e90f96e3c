# Timing settings for the stages after the clock tree

# Corners and modes
# The SRAMs have a typical view only, which serves both corners.
set ::timing(corners) {
    ss sky130_fd_sc_hd__ss_100C_1v60
    ff sky130_fd_sc_hd__ff_n40C_1v95
}
set ::timing(modes) {
    func  constraints/func.sdc
    shift constraints/shift.sdc
}

# Repair margins
# The pre-route wire values come from the kit's max RC rules at both corners, which makes fast-corner
# hold look better than it will once extracted with the min rules, so hold repair keeps a margin.
set ::timing(setup_margin) 0.0
set ::timing(hold_margin) 0.05

# Electrical repair behind the tree
# The margins cover the step from the estimates to the extracted wires.
set ::timing(slew_margin) 20
set ::timing(cap_margin) 20
