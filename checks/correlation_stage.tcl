# Setup slack of the worst endpoints and total wire capacitance of one stage, at func_ss
#   CORRELATION_STAGE  final, grt, repair or place
#   CORRELATION_OUT    table to write
#   CORRELATION_ENDPOINTS  endpoints to time (not for final, which picks them)
#   CORRELATION_SPEF   slow-corner extraction (final only)
#   CORRELATION_MUTATE script run on the pre-route wire values (the bad case)
# final writes the extracted and the global-route estimate of the routed block. Every error exits with 1.

set flow_scripts [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source [file join $flow_scripts common.tcl]
source [file join $flow_scripts scenes.tcl]

proc need {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
    return $::env($name)
}
set stage [need CORRELATION_STAGE]
set out [need CORRELATION_OUT]
set endpoint_count 200

proc apply_mutation {} {
    if {[info exists ::env(CORRELATION_MUTATE)] && $::env(CORRELATION_MUTATE) ne ""} {
        source $::env(CORRELATION_MUTATE)
    }
}

# The placement stage times one scene with ideal clocks, as its own timing report does.
if {$stage eq "place"} {
    load_stage place
    set scene [lindex [sta::scenes] 0]
    set scene_name [$scene name]
    set method placement
} else {
    load_scenes $stage
    set scene_name func_ss
    set scene [sta::find_scene $scene_name]
    set method [expr {$stage eq "repair" ? "placement" : "global_routing"}]
}
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)

set wire_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} { lappend wire_nets [sta::db_net_to_sta $net] }
}
proc total_wire_pf {} {
    set sum 0.0
    foreach net $::wire_nets { set sum [expr {$sum + [sta::Net_wire_capacitance $net $::scene max]}] }
    expr {$sum * 1e12}
}

proc endpoint_slack {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { return missing }
    set paths [find_timing_paths -to $pin -path_delay max -scenes $::scene_name -endpoint_path_count 1 -group_path_count 1]
    if {![llength $paths]} { return unconstrained }
    set worst [lindex [lsort -real [lmap path $paths { get_property $path slack }]] 0]
    format %.4f $worst
}

apply_mutation
estimate_parasitics -$method
set estimate_pf [total_wire_pf]

if {$stage eq "final"} {
    # Worst endpoints by extracted slack, then the estimate on the same endpoints
    set spef [need CORRELATION_SPEF]
    if {![file exists $spef]} { fail "missing $spef" }
    set estimated {}
    read_spef -corner $scene_name $spef
    set extracted_pf [total_wire_pf]
    set paths [find_timing_paths -path_delay max -scenes $scene_name -endpoint_path_count 1 \
        -group_path_count $endpoint_count -sort_by_slack]
    set ranked [lsort -real -index 1 [lmap path $paths {
        list [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }]]
    set endpoints {}
    set extracted {}
    foreach entry $ranked {
        lassign $entry name slack
        if {[dict exists $extracted $name]} continue
        dict set extracted $name [format %.4f $slack]
        lappend endpoints $name
        if {[llength $endpoints] == $endpoint_count} break
    }
    if {[llength $endpoints] < $endpoint_count} { fail "only [llength $endpoints] setup endpoints found" }

    # A new estimate replaces the extraction on every net.
    apply_mutation
    estimate_parasitics -global_routing
    foreach name $endpoints { dict set estimated $name [endpoint_slack $name] }

    set channel [open $out w]
    puts $channel [format "# wire_pf estimated %.3f extracted %.3f" $estimate_pf $extracted_pf]
    puts $channel "endpoint\textracted_ns\testimated_ns"
    foreach name $endpoints { puts $channel "$name\t[dict get $extracted $name]\t[dict get $estimated $name]" }
    close $channel
} else {
    set channel [open [need CORRELATION_ENDPOINTS] r]
    gets $channel
    gets $channel
    set endpoints [lmap line [split [string trim [read $channel]] \n] { lindex [split $line \t] 0 }]
    close $channel
    set channel [open $out w]
    puts $channel [format "# wire_pf estimated %.3f" $estimate_pf]
    puts $channel "endpoint\t${stage}_ns"
    foreach name $endpoints { puts $channel "$name\t[endpoint_slack $name]" }
    close $channel
}
puts "correlation: $stage, [llength $endpoints] endpoints written to $out"
