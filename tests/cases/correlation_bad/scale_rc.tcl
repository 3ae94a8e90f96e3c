# Bad case for the correlation check: every value of the fitted wire file raised by half, as if the fit
# had been taken from a block with half as much wire again. The estimate then overstates the wire
# capacitance by 50% and the delay of the long nets, so every figure of the check moves.

set fitted [file join $::settings_dir rc_fitted.tcl]
if {![file exists $fitted]} { error "no $fitted to scale" }

rename ::set_layer_rc ::unscaled_set_layer_rc
rename ::set_wire_rc ::unscaled_set_wire_rc
foreach command {set_layer_rc set_wire_rc} {
    proc ::$command {args} [string map [list COMMAND $command] {
        foreach option {-resistance -capacitance} {
            set index [lsearch -exact $args $option]
            if {$index >= 0} { lset args $index+1 [expr {1.5 * [lindex $args $index+1]}] }
        }
        ::unscaled_COMMAND {*}$args
    }]
}
source $fitted
foreach command {set_layer_rc set_wire_rc} {
    rename ::$command {}
    rename ::unscaled_$command ::$command
}

# The flow takes the placement wires from the layers after the fitted file, and so does the bad case.
set_wire_rc -signal -layers $::place(signal_rc_layers)
set_wire_rc -clock -layers $::place(clock_rc_layers)
puts "note: fitted wire values raised by half"
