# Fill, layout checks, extraction and timing of the routed block, ahead of the ECO round

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

load_scenes route

filler_placement $::route(fill_cells)
global_connect
check_supplies
check_placement -verbose -report_file_name [file join $::report_dir extract.placement.rpt]

# Layout checks with the fill in place
set violations [file join $::report_dir extract.drc.rpt]
drt::check_drc -output_file $violations
set drc_count [llength [lsearch -all [split [read_report $violations] \n] {violation type:*}]]
set antenna_count [check_antennas -report_file [file join $::report_dir extract.antenna.rpt]]
puts "extract: $drc_count routing violations, $antenna_count antenna violations"

foreach check {drc_count antenna_count} {
    if {[set $check]} { fail "$check is [set $check] on the filled layout" }
}
save_stage extract 1

# Extraction
# Each corner's SPEF is written beside the DEF, and every scene of that corner reads it.
dict for {corner rules} $::route(rc_rules) {
    extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane $rules]
    write_spef [stage_file extract $corner.spef]
}
foreach scene [scenes] {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene [stage_file extract $corner.spef]
}
report_scenes extract
