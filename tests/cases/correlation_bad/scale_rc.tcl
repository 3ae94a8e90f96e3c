# Bad case for the correlation check: every value of the fitted wire file halved, as if the fit had been
# taken from a block with half as much wire. The estimate then understates the wire capacitance by half
# and the delay of the long nets, so every stage looks faster than the routed block and every figure of
# the check moves.

set fitted [file join $::settings_dir rc_fitted.tcl]
if {![file exists $fitted]} { error "no $fitted to scale" }

rename ::set_layer_rc ::unscaled_set_layer_rc
rename ::set_wire_rc ::unscaled_set_wire_rc
foreach command {set_layer_rc set_wire_rc} {
    proc ::$command {args} [string map [list COMMAND $command] {
        foreach option {-resistance -capacitance} {
            set index [lsearch -exact $args $option]
            if {$index >= 0} { lset args $index+1 [expr {0.5 * [lindex $args $index+1]}] }
        }
        ::unscaled_COMMAND {*}$args
    }]
}
source $fitted
foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::unscaled_$command ::$command
}

# As in the flow, the fitted file comes last, so its scaled placement wire values stand.
puts "note: fitted wire values halved"
