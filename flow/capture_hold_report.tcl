# Hold between the clock domains in a capture cycle, on a routed layout (report only)
#   CAPTURE_FLOW_DIR, CAPTURE_REPORT, DESIGN_TOP, PDK_ROOT and optionally CAPTURE_CORNER (ff) in the environment

set flow_scripts [file dirname [file normalize [info script]]]
source [file join $flow_scripts settings floorplan.tcl]
source [file join $flow_scripts settings timing.tcl]
# A release's own timing settings (CAPTURE_SETTINGS, a settings folder) follow the base's; the speed
# grade's by default.
set settings_folder [file join $flow_scripts fast settings]
if {[info exists env(CAPTURE_SETTINGS)] && $env(CAPTURE_SETTINGS) ne ""} { set settings_folder $env(CAPTURE_SETTINGS) }
source [file join $settings_folder timing.tcl]
source [file join $flow_scripts scenes.tcl]

proc fail {message} {
    puts stderr "FAIL: capture hold: $message"
    exit 1
}

foreach name {CAPTURE_FLOW_DIR CAPTURE_REPORT DESIGN_TOP PDK_ROOT} {
    if {![info exists env($name)] || $env($name) eq ""} { fail "$name is not set" }
}
set flow_dir $env(CAPTURE_FLOW_DIR)
set report $env(CAPTURE_REPORT)
set top $env(DESIGN_TOP)
set corner ff
if {[info exists env(CAPTURE_CORNER)] && $env(CAPTURE_CORNER) ne ""} { set corner $env(CAPTURE_CORNER) }
if {![dict exists $::timing(corners) $corner]} { fail "no corner $corner in the flow's corners [dict keys $::timing(corners)]" }
set ::kit_cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set ::setup_dir [file join $flow_dir setup]

# Views and layout
set def [file join $flow_dir final $top.def]
set spef [file join $flow_dir final $top.$corner.spef]
set cell_lef [file join $::setup_dir cells sky130_fd_sc_hd.lef]
set macro_lefs [lmap macro $::floorplan(sram_masters) { file join $::setup_dir $macro.lef }]
set macro_views [lmap macro $::floorplan(sram_masters) { file join $::setup_dir $macro.lib }]
foreach file [concat $def $spef $cell_lef $macro_lefs $macro_views] {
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
if {[catch {read_spef $spef} message]} { fail "$spef does not load: $message" }

# Capture constraints
# The shift SDC with scan_en at 0, so that every scan flop loads D, and without the line that drops the
# hold checks from registers to the D pins. Both edits are made on a copy, because unsetting that
# exception in the timer ran out of memory.
set shift_sdc [dict get $::timing(modes) shift]
set channel [open $shift_sdc r]
set text [read $channel]
close $channel
set pattern {(?n)^set_case_analysis 1 \[get_ports scan_en\].*$}
if {[regsub -all $pattern $text {set_case_analysis 0 [get_ports scan_en] ;# capture, flops take D} text] != 1} {
    fail "$shift_sdc has no single line matching {$pattern}"
}
# The base shift constraints keep the hold checks on D, so they have no such line.
set pattern {(?n)^set_false_path -hold -from \[all_registers\] -to \$scan_data_pins.*$}
if {[regsub -all $pattern $text {# capture keeps the hold checks on D} text] > 1} {
    fail "$shift_sdc has more than one line matching {$pattern}"
}
if {![regexp {(?n)^set_case_analysis 1 \[get_ports scan_mode\]} $text]} { fail "$shift_sdc does not hold scan_mode at 1" }

file mkdir [file dirname $report]
set capture_sdc [file rootname $report].sdc
set channel [open $capture_sdc w]
puts $channel "# Capture constraints, written by flow/capture_hold_report.tcl from $shift_sdc"
puts $channel $text
close $channel

set ::clock_tree_built 1
if {[catch {read_sdc $capture_sdc} message]} { fail "$capture_sdc does not load: $message" }

# Clock domains
# A register belongs to the clock port that its clock pin traces back to, which is the source of the
# clock that the timer propagates to it.
set port_of {}
foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || ![[lindex $sources 0] is_top_level_port]} {
        fail "clock [get_name $clock] has no single port as its source"
    }
    dict set port_of [get_name $clock] [get_full_name [lindex $sources 0]]
}
set domain_lines {}
set ports_of_pin {}
dict for {clock port} $port_of {
    set pins [all_registers -clock [get_clocks $clock] -clock_pins]
    foreach pin $pins { dict set ports_of_pin [get_full_name $pin] $port 1 }
    lappend domain_lines [format "%-10s %-10s %10d" $port $clock [llength $pins]]
}
set shared [dict size [dict filter $ports_of_pin script {pin ports} { expr {[dict size $ports] > 1} }]]
lappend domain_lines "register clock pins reached from more than one port: $shared"

# Hold by clock pair
# One path per endpoint, the worst from the launching domain.
set limit 100000
set pair_lines {}
set below_lines {}
set worst_of {}
set found 0
set data_pins 0
dict for {launch launch_port} $port_of {
    dict for {capture capture_port} $port_of {
        if {$launch_port eq $capture_port} continue
        set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay min \
            -group_path_count $limit -endpoint_path_count 1]
        if {[llength $paths] >= $limit} { fail "$launch to $capture reaches the limit of $limit endpoints" }
        if {![llength $paths]} {
            lappend pair_lines [format "%-10s %-10s %9d %8s %9s  %s" $launch_port $capture_port 0 - - "no path"]
            continue
        }
        incr found [llength $paths]
        set below 0
        set pin_names {}
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$slack < 0} {
                incr below
                lappend below_lines [list $slack [format "%-10s %-10s %9.3f  %s (from %s)" $launch_port $capture_port $slack \
                    [get_full_name [get_property $path endpoint]] [get_full_name [get_property $path startpoint]]]]
            }
            set pin_name [get_property [get_property $path endpoint] lib_pin_name]
            dict incr pin_names $pin_name
            if {$pin_name eq "D"} { incr data_pins }
            if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path }
        }
        set slack [get_property $worst slack]
        dict set worst_of $launch_port $capture_port $slack
        set pins [join [lmap {name count} [lsort -stride 2 $pin_names] { list $name $count }] ", "]
        lappend pair_lines [format "%-10s %-10s %9d %8d %9.3f  %s (from %s; %s)" $launch_port $capture_port \
            [llength $paths] $below $slack [get_full_name [get_property $worst endpoint]] \
            [get_full_name [get_property $worst startpoint]] $pins]
    }
}
if {!$found} { fail "no hold path between two clock domains" }
if {!$data_pins} { fail "no hold check on a D pin between two clock domains" }
set below_lines [lmap entry [lsort -real -index 0 $below_lines] { lindex $entry 1 }]
if {![llength $below_lines]} { set below_lines none }

# Skew tolerated
# The capture clock may reach its port as much later than the launch clock as the pair's worst hold
# slack, which already holds the SDC's hold uncertainty. For two ports A and B, B's edge may then come
# from -(worst B to A) to +(worst A to B) ns after A's. A pair whose window leaves out 0 must not be
# pulsed from one source in the same capture.
set skew_lines {}
set ports [lsort -unique [dict values $port_of]]
foreach first $ports {
    foreach second $ports {
        if {[string compare $first $second] >= 0} continue
        set early [expr {[dict exists $worst_of $second $first] ? -[dict get $worst_of $second $first] : "-inf"}]
        set late [expr {[dict exists $worst_of $first $second] ? [dict get $worst_of $first $second] : "inf"}]
        if {$early > $late} {
            set verdict "no, never in the same capture"
        } elseif {$early > 0 || $late < 0} {
            set verdict "no, separate captures"
        } else {
            set verdict yes
        }
        set window [join [lmap bound [list $early $late] {
            if {[string match -nocase *inf $bound]} { string cat any } else { format %.3f $bound }
        }] " .. "]
        lappend skew_lines [format "%-10s %-10s %-18s %s" $first $second $window $verdict]
    }
}

# Report
set sections [dict create \
    "Clock domains" [list [format "%-10s %-10s %10s" port clock registers] {*}$domain_lines] \
    "Hold by clock pair" [list [format "%-10s %-10s %9s %8s %9s  %s" from to endpoints below_0 worst_ns \
        "worst endpoint (startpoint; endpoint pins)"] {*}$pair_lines] \
    "Skew tolerated" [list [format "%-10s %-10s %-18s %s" A B "B after A (ns)" "in phase"] {*}$skew_lines] \
    "Endpoints below 0" [list [format "%-10s %-10s %9s  %s" from to slack_ns "endpoint (startpoint)"] {*}$below_lines]]
set channel [open $report w]
puts $channel "Capture-cycle hold between the clock domains"
puts $channel "layout: $def"
puts $channel "corner: $corner ([file tail [corner_liberty $corner]], [file tail $spef], SRAM views of $::setup_dir)"
puts $channel "constraints: $capture_sdc ($shift_sdc with scan_en 0, scan_mode 1, hold kept on the scan flops' D pins)"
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
puts "capture hold: $found cross-domain endpoints, report in $report"
