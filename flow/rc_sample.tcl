# Wire capacitance of every net of the routed block: extracted, and the pre-route estimates split by layer
#   RC_SAMPLE_OUT  table to write (one line a net)
#   RC_SAMPLE_SPEF extraction of the slow corner

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

foreach name {RC_SAMPLE_OUT RC_SAMPLE_SPEF} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
if {![file exists $env(RC_SAMPLE_SPEF)]} { fail "missing $env(RC_SAMPLE_SPEF)" }

load_scenes final
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)
set scene [sta::find_scene func_ss]

set nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    lappend nets [$net getName] [$net getSigType] [llength [$net getITerms]] [sta::db_net_to_sta $net]
}

proc wire_caps {} {
    lmap {name type pins net} $::nets { sta::Net_wire_capacitance $net $::scene max }
}

proc difference {after before} {
    lmap a $after b $before { expr {($a - $b) * 1e15} }
}

# Unit values
# Every layer and both wire kinds start at 1 fF/um. Each estimate is linear in these values, so raising
# one of them to 2 fF/um gives the length of each net that it prices, in um.
set layers {li1 met1 met2 met3 met4 met5}
foreach layer $layers { set_layer_rc -layer $layer -resistance 1e-3 -capacitance 1e-3 }
set_wire_rc -signal -resistance 1e-3 -capacitance 1e-3
set_wire_rc -clock -resistance 1e-3 -capacitance 1e-3

set columns {}
set lengths {}
foreach method {global_routing placement} {
    estimate_parasitics -$method
    set base [wire_caps]
    foreach layer $layers {
        set_layer_rc -layer $layer -capacitance 2e-3
        estimate_parasitics -$method
        lappend columns ${method}_$layer
        lappend lengths [difference [wire_caps] $base]
        set_layer_rc -layer $layer -capacitance 1e-3
    }
    foreach kind {signal clock} {
        set_wire_rc -$kind -resistance 1e-3 -capacitance 2e-3
        estimate_parasitics -$method
        lappend columns ${method}_$kind
        lappend lengths [difference [wire_caps] $base]
        set_wire_rc -$kind -resistance 1e-3 -capacitance 1e-3
    }
}

# Extraction
read_spef -corner func_ss $env(RC_SAMPLE_SPEF)
set extracted [lmap cap [wire_caps] { expr {$cap * 1e15} }]

# Table
set channel [open $env(RC_SAMPLE_OUT) w]
puts $channel [join [concat net type pins extracted_ff $columns] \t]
set index 0
foreach {name type pins net} $nets {
    set row [list $name $type $pins [format %.4f [lindex $extracted $index]]]
    foreach column $lengths { lappend row [format %.3f [lindex $column $index]] }
    puts $channel [join $row \t]
    incr index
}
close $channel
puts "rc_sample: [llength $extracted] nets, [llength $columns] estimate columns"
