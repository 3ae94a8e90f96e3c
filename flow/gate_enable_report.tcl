# Setup slack at the clock gates' enables, at placement or on the routed layout (report only)
#   GATE_FLOW_DIR, GATE_STAGE (place or final), GATE_REPORT, DESIGN_TOP, PDK_ROOT, and GATE_RC for place

set flow_scripts [file dirname [file normalize [info script]]]
source [file join $flow_scripts settings floorplan.tcl]
source [file join $flow_scripts settings place.tcl]
source [file join $flow_scripts settings timing.tcl]
# A release's own timing settings (GATE_SETTINGS, a settings folder) follow the base's; the speed
# grade's by default.
set settings_folder [file join $flow_scripts fast settings]
if {[info exists env(GATE_SETTINGS)] && $env(GATE_SETTINGS) ne ""} { set settings_folder $env(GATE_SETTINGS) }
source [file join $settings_folder timing.tcl]
source [file join $flow_scripts scenes.tcl]

proc fail {message} {
    puts stderr "FAIL: gate enables: $message"
    exit 1
}

foreach name {GATE_FLOW_DIR GATE_STAGE GATE_REPORT DESIGN_TOP PDK_ROOT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
set flow_dir $env(GATE_FLOW_DIR)
set stage $env(GATE_STAGE)
set report $env(GATE_REPORT)
set top $env(DESIGN_TOP)
if {$stage ni {place final}} { fail "GATE_STAGE is $stage, not place or final" }
set corner ss
set mode func
set ::kit_cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set ::setup_dir [file join $flow_dir setup]

# Views and layout
set def [file join $flow_dir $stage $top.def]
set cell_lef [file join $::setup_dir cells sky130_fd_sc_hd.lef]
set macro_lefs [lmap macro $::floorplan(sram_masters) { file join $::setup_dir $macro.lef }]
set macro_views [lmap macro $::floorplan(sram_masters) { file join $::setup_dir $macro.lib }]
set sdc [dict get $::timing(modes) $mode]
if {$stage eq "final"} {
    set wires [file join $flow_dir final $top.$corner.spef]
} else {
    if {![info exists env(GATE_RC)] || $env(GATE_RC) eq ""} { fail "GATE_RC is not set" }
    set wires $env(GATE_RC)
}
foreach file [concat $def $wires $cell_lef $macro_lefs $macro_views $sdc] {
    if {![file exists $file]} { fail "no $file" }
}

if {[catch {
    read_lef $::kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    read_liberty [corner_liberty $corner]
    foreach view $macro_views { read_liberty $view }
    read_def $def
} message]} {
    fail "the layout does not load: $message"
}
if {[catch {ord::get_db_block} block] || $block eq "NULL" || [$block getName] ne $top} {
    fail "$def holds no block $top"
}

# Wires and constraints
# The wires come before the constraints, because the port budgets pick their reference register from
# the clock arrivals as the SDC is read. At placement the clocks stay ideal with the SDC's insertion
# delay, and the wires are the placement estimate with the speed grade's fitted values, as the flow's
# placed timing has them.
if {$stage eq "final"} {
    if {[catch {read_spef $wires} message]} { fail "$wires does not load: $message" }
    set ::clock_tree_built 1
    set clocks propagated
} else {
    source [file join $::setup_dir layer_rc.tcl]
    set_wire_rc -signal -layers $::place(signal_rc_layers)
    set_wire_rc -clock -layers $::place(clock_rc_layers)
    source $wires
    set ::clock_tree_built 0
    set clocks ideal
}
if {[catch {read_sdc $sdc} message]} { fail "$sdc does not load: $message" }
if {$stage eq "place"} { estimate_parasitics -placement }

# Clock gates
# A gate belongs to the first group whose pattern matches its name, and the copies that the clock tree
# makes (_groupN) go with their original. Any other sdlclkp is listed under other gates.
set groups {
    "SRAM gates" {{^.*\.gen_gate\.u_clock_gate\.u_cell(_group\d+)?$}}
    "unit gates" {
        {^gen_lane\\?\[\d+\\?\]\.u_lane\.u_clock_gate\.u_cell(_group\d+)?$}
        {^u_(correction|histogram|valley_search)\.u_clock_gate\.u_cell(_group\d+)?$}
    }
}
set enables {}
set group_of {}
foreach cell [get_cells -quiet *] {
    if {![string match sky130_fd_sc_hd__sdlclkp_* [get_property $cell ref_name]]} continue
    set name [get_full_name $cell]
    set group "other gates"
    foreach {title patterns} $groups {
        foreach pattern $patterns {
            if {[regexp $pattern $name]} { set group $title; break }
        }
        if {$group ne "other gates"} break
    }
    set pins [lmap pin [get_pins -of_objects $cell] {
        expr {[get_property $pin lib_pin_name] eq "GATE" ? $pin : [continue]}
    }]
    if {[llength $pins] != 1} { fail "$name has no GATE pin" }
    dict set enables [get_full_name [lindex $pins 0]] [lindex $pins 0]
    dict set group_of [get_full_name [lindex $pins 0]] $group
}
if {![dict size $enables]} { fail "no sdlclkp clock gate in $def" }

# Worst setup path to each enable
# A GATE pin without a constrained path means an enable that nothing times, which fails the report.
set paths [find_timing_paths -to [dict values $enables] -path_delay max \
    -group_path_count [expr {2 * [dict size $enables]}] -endpoint_path_count 1]
set path_of {}
foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {![dict exists $path_of $endpoint] || $slack < [get_property [dict get $path_of $endpoint] slack]} {
        dict set path_of $endpoint $path
    }
}
set untimed [lmap pin [dict keys $enables] { expr {[dict exists $path_of $pin] ? [continue] : $pin }}]
if {[llength $untimed]} {
    fail "[llength $untimed] of [dict size $enables] clock gate enables have no timed setup check:\
        [lrange $untimed 0 9]"
}

# Rows by group, worst first
set rows {}
dict for {pin path} $path_of {
    set points [get_property $path points]
    set end [lindex $points end]
    dict lappend rows [dict get $group_of $pin] [list [get_property $path slack] \
        [get_property $end arrival] [get_property $end required] $pin \
        [get_full_name [get_property $path startpoint]] $path]
}
set titles [lmap {title patterns} $groups { set title }]
if {[dict exists $rows "other gates"]} { lappend titles "other gates" }

set summary_lines {}
set gate_lines {}
set worst_paths {}
foreach title $titles {
    if {![dict exists $rows $title]} {
        lappend summary_lines [format "%-12s %6d %8s %9s  %s" $title 0 - - "no gate"]
        continue
    }
    set sorted [lsort -real -index 0 [dict get $rows $title]]
    set below [llength [lmap row $sorted { expr {[lindex $row 0] < 0 ? 1 : [continue]} }]]
    lassign [lindex $sorted 0] slack arrival required pin start path
    lappend summary_lines [format "%-12s %6d %8d %9.3f  %s (from %s)" $title [llength $sorted] $below \
        $slack $pin $start]
    lappend worst_paths $title $pin
    lappend gate_lines "$title:"
    foreach row $sorted {
        lassign $row slack arrival required pin start
        lappend gate_lines [format "  %9.3f %9.3f %9.3f  %s (from %s)" $slack $arrival $required $pin $start]
    }
}

# Flag port budget
set flag_paths [find_timing_paths -from [get_ports flag_ready] -to [all_registers -data_pins] -path_delay max \
    -group_path_count 1 -endpoint_path_count 1]
if {![llength $flag_paths]} { fail "no timed path from flag_ready to a register" }
set flag_path [lindex [lsort -real -index 0 [lmap path $flag_paths { list [get_property $path slack] $path }]] 0 1]
set flag_end [get_property $flag_path endpoint]
set flag_line [format "%-12s %9.3f  %s" flag_ready [get_property $flag_path slack] [get_full_name $flag_end]]

# Report
proc path_lines {args} {
    with_output_to_variable text [concat report_checks -path_delay max $args \
        -format full_clock_expanded -fields {{slew cap fanout input_pins}} -digits 3]
    split [string trimright $text] \n
}
set sections [dict create \
    "Gates by group" [list [format "%-12s %6s %8s %9s  %s" group gates below_0 worst_ns \
        "worst enable (startpoint)"] {*}$summary_lines] \
    "Enables" [list [format "  %9s %9s %9s  %s" slack_ns arrival required "enable (startpoint)"] {*}$gate_lines] \
    "Flag port budget" [list [format "%-12s %9s  %s" port slack_ns "worst register endpoint"] $flag_line]]
foreach {title pin} $worst_paths {
    dict set sections "Worst path, $title" [path_lines -to [dict get $enables $pin]]
}
dict set sections "Worst path, flag_ready" [path_lines -from [get_ports flag_ready] -to $flag_end]

set described [dict create \
    place "placement, wires estimated from placement with $wires" \
    final "routed, wires from $wires"]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Setup at the clock gates' enables"
puts $channel "layout: $def"
puts $channel "stage: [dict get $described $stage]"
puts $channel "corner: $corner ([file tail [corner_liberty $corner]], SRAM views of $::setup_dir)"
puts $channel "constraints: $sdc (mode $mode, $clocks clocks)"
dict for {title lines} $sections {
    puts $channel "\n== $title"
    puts $channel [join $lines \n]
}
close $channel

# Every section must be there with at least one line below its heading.
set channel [open $report r]
set written [read $channel]
close $channel
dict for {title lines} $sections {
    if {![regexp "== $title\n\[^\n\]*\n\[^\n=\]" $written]} { fail "$report has no section $title" }
}
puts $written
puts "gate enables: [dict size $path_of] gates timed at $stage, report in $report"
