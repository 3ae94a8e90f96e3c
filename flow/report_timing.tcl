# Timing of a saved stage at the slow corner, functional mode, ideal clocks
#   make place runs it with REPORT_STAGE=place

source [file join [file dirname [info script]] common.tcl]

set stage $env(REPORT_STAGE)
load_stage $stage
estimate_parasitics -placement

set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
set paths [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -real -index 0 [lmap path $paths { list [get_property $path slack] $path }]] 0 9]

set summary [file join $::report_dir $stage.timing.summary]
set channel [open $summary w]
puts $channel [format "wns_ns %.3f\ntns_ns %.3f\n" $worst $total]
puts $channel [format "%-8s %-9s %-9s %-56s %s" slack launch capture endpoint startpoint]
foreach entry $paths {
    set path [lindex $entry 1]
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    puts $channel [format "%-8.3f %-9s %-9s %-56s %s" [lindex $entry 0] \
        [expr {$launch eq "" ? "-" : [get_name $launch]}] [expr {$capture eq "" ? "-" : [get_name $capture]}] \
        [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]
}
close $channel

set detail [file join $::report_dir $stage.timing.rpt]
file delete $detail
foreach entry $paths {
    set endpoint [get_property [lindex $entry 1] endpoint]
    report_checks -path_delay max -to $endpoint -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $detail
}
report_checks -path_delay max -group_path_count 20 -format end >> $detail
puts [format "%s: wns %.3f ns, tns %.3f ns" $stage $worst $total]
