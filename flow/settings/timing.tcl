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

# Stages whose hold repair pads no endpoint that already meets the hold margin. Elsewhere the repair
# also pads endpoints that meet it narrowly.
set ::timing(hold_padding_off) {}

# Electrical repair behind the tree
# The margins cover the step from the estimates to the extracted wires.
set ::timing(slew_margin) 20
set ::timing(cap_margin) 20

# ECO on the routed block
# The final stage repairs only endpoints below these margins on the extracted wires, and copies the
# extracted block unchanged when there are none. ECO_SETUP_MARGIN and ECO_HOLD_MARGIN in the
# environment replace them for a trial round.
set ::timing(eco_setup_margin) 0.0
set ::timing(eco_hold_margin) 0.0

# The repair aims this far past each margin, because the rerouted nets are extracted a little
# differently from the estimates that it works with.
set ::timing(eco_repair_aim) 0.02

foreach {name variable} {eco_setup_margin ECO_SETUP_MARGIN eco_hold_margin ECO_HOLD_MARGIN} {
    if {[info exists ::env($variable)] && $::env($variable) ne ""} {
        if {![string is double -strict $::env($variable)]} { error "$variable is not a number: $::env($variable)" }
        set ::timing($name) $::env($variable)
    }
}
