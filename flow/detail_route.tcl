# Detailed route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes grt
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)

set violations [file join $::report_dir route.drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer $::place(min_layer) \
    -top_routing_layer $::place(max_layer) -droute_end_iter $::route(end_iteration) -verbose 1

set count [llength [lsearch -all [split [read_report $violations] \n] {violation type:*}]]
puts "route: $count violations after detailed routing"
if {$count} { fail "$count routing violations, see $violations" }
check_antennas -report_file [file join $::report_dir route.antenna.rpt]
save_stage route
