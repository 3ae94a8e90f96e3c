# Modes at 10.0 ns
set ::timing(modes) {
    func  constraints/fast/func.sdc
    shift constraints/fast/shift.sdc
}

# ECO on the routed block
# The scan inputs take their hold delay in this round alone, and sign-off's extraction read them
# 0.03 ns below the flow's at ff, so the round repairs hold up to 0.04 ns.
set ::timing(eco_hold_margin) 0.04

# Hold repair on the global routes
# There the repair also padded endpoints that met the hold margin narrowly, and where their only cell is
# the one before the D pin the padding lands on the setup path too: on the first 1.4 closing layout it
# put a 1.1 ns delay cell (0.35 ns at ff) before each u_decision.table_p0_wdata register, whose hold path
# from u_valley_search.write_threshold met at +0.069 ns on the global routes, which took their setup
# slack from 1.5 to 0.4 ns. Global route now repairs only the endpoints below the margin; the ECO round
# on the extracted block repairs what routing leaves below its own margin.
set ::timing(hold_padding_off) {grt}
