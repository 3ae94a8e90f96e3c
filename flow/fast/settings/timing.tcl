# Modes at 10.0 ns
set ::timing(modes) {
    func  constraints/fast/func.sdc
    shift constraints/fast/shift.sdc
}

# ECO on the routed block
# The scan inputs take their hold delay in this round alone, and sign-off's extraction read them
# 0.03 ns below the flow's at ff, so the round repairs hold up to 0.04 ns.
set ::timing(eco_hold_margin) 0.04
