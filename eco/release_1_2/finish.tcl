# Release 1.2: extraction, timing, limits and checks of the spliced layout
# Environment: as every stage, and REPORT (the stage's summary). Nothing here changes the layout.

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow scenes.tcl]

load_scenes final
set block [ord::get_db_block]

# Extraction at each corner
dict for {corner rules} $::route(rc_rules) {
    extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane $rules]
    write_spef [stage_file final $corner.spef]
}
foreach scene [scenes] {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene [stage_file final $corner.spef]
}
report_scenes final

set faults {}
foreach scene [scenes] {
    if {[sta::worst_slack -max -scene $scene] < 0 || [sta::worst_slack -min -scene $scene] < 0} {
        lappend faults "negative slack in $scene"
    }
}

# Electrical limits on the extracted wires
set limits [file join $::report_dir final.limits.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $limits
if {[regexp {\(VIOLATED\)} [read_report $limits]]} { lappend faults "electrical limits broken, see $limits" }

# Routing and antennas of the whole block
set violations [file join $::report_dir final.drc.rpt]
drt::check_drc -output_file $violations
set drc_count [llength [lsearch -all [split [read_report $violations] \n] {violation type:*}]]
if {$drc_count} { lappend faults "$drc_count routing violations, see $violations" }
set antenna_count [check_antennas -report_file [file join $::report_dir final.antenna.rpt]]
if {$antenna_count} { lappend faults "$antenna_count antenna violations" }

# Paths through the new logic
set channel [open $::env(REPORT) w]
puts $channel "routing violations: $drc_count, antenna violations: $antenna_count"
puts $channel [read_report [file join $::report_dir final.scenes.rpt]]
foreach scene {func_ss func_ff} delay {max min} {
    puts $channel "$scene $delay, read data registers of u_regs:"
    puts $channel [report_checks -scene $scene -path_delay $delay -format end \
        -to [get_pins -quiet {u_regs.rsp_rdata*/D}] -group_path_count 8]
}
close $channel
if {[llength $faults]} { fail [join $faults "\n"] }
puts "finish: routing violations $drc_count, antenna violations $antenna_count"
