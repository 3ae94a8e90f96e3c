# Reference register of the port budgets
# Budgets count from the register nearest the mean clock arrival. Sign-off times one corner per session,
# where that is at_mean_arrival's register. The flow's stages load both corners of both modes at once,
# and there at_mean_arrival settles on one register for all of them, which at 10.0 ns put the scan
# ports' setup 0.2 ns and their hold 0.1 ns on the wrong side of sign-off's view. Setup binds at the
# slow corner and hold at the fast one, so with several corners loaded the late budgets count from the
# register nearest the slowest corner's mean and the early budgets from the one nearest the fastest's.
proc port_reference {clock side} {
    if {[info commands ::clock_arrival::sinks] eq ""} { return [at_mean_arrival $clock] }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] < 2} { return [at_mean_arrival $clock] }
    set means {}
    dict for {corner pins} $found { lappend means [list $corner [::clock_arrival::mean $pins]] }
    set order [lsort -real -index 1 $means]
    lassign [lindex $order [expr {$side eq "max" ? "end" : 0}]] corner mean
    set best ""
    dict for {pin time} [dict get $found $corner] {
        set off [expr {abs($time - $mean)}]
        if {$best eq "" || $off < [lindex $best 0]} { set best [list $off $pin] }
    }
    list -clock [get_name [lindex [get_clocks $clock] 0]] -reference_pin [lindex $best 1]
}
