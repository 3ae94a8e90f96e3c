# Both corners and both modes in one session, for the stages after the clock tree

proc corner_liberty {corner} {
    file join $::kit_cells lib [dict get $::timing(corners) $corner].lib
}

# A stage reads the database of the stage before it, with one scene for each mode and corner.
proc load_scenes {name} {
    read_lef $::kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef [file join $::setup_dir cells sky130_fd_sc_hd.lef]
    foreach macro $::floorplan(sram_masters) { read_lef [file join $::setup_dir $macro.lef] }
    foreach corner [dict keys $::timing(corners)] { read_liberty [corner_liberty $corner] }
    set macro_views [lmap macro $::floorplan(sram_masters) { file join $::setup_dir $macro.lib }]
    foreach view $macro_views { read_liberty $view }
    set database [stage_file $name odb]
    if {![file exists $database]} { fail "missing $database" }
    read_db $database

    set ::clock_tree_built 1
    set flow_sdc $::env(SDC_FILE)
    dict for {mode sdc} $::timing(modes) {
        set_mode $mode
        foreach corner [dict keys $::timing(corners)] {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_liberty $corner] $macro_views]
        }
        set ::env(SDC_FILE) $sdc
        read_constraints
    }
    set ::env(SDC_FILE) $flow_sdc
    set_mode [lindex [dict keys $::timing(modes)] 0]
}

# Electrical repair in every mode at once, with the case analysis lifted as in repair_electrical
proc repair_electrical_scenes {args} {
    dict for {mode sdc} $::timing(modes) {
        set_mode $mode
        foreach port [case_analysis_ports $sdc] { unset_case_analysis $port }
    }
    repair_design {*}$args

    set flow_sdc $::env(SDC_FILE)
    dict for {mode sdc} $::timing(modes) {
        set_mode $mode
        set ::env(SDC_FILE) $sdc
        read_constraints
    }
    set ::env(SDC_FILE) $flow_sdc
    set_mode [lindex [dict keys $::timing(modes)] 0]
}

proc scenes {} {
    set names {}
    dict for {mode sdc} $::timing(modes) {
        foreach corner [dict keys $::timing(corners)] { lappend names ${mode}_$corner }
    }
    return $names
}

# Worst setup and hold slack and their totals in each scene, one line each, to a report and the log
proc report_scenes {stage} {
    set channel [open [file join $::report_dir $stage.scenes.rpt] w]
    puts $channel [format "%-10s %9s %9s %9s %9s" scene setup_ns setup_tns hold_ns hold_tns]
    foreach scene [scenes] {
        set line [format "%-10s %9.3f %9.3f %9.3f %9.3f" $scene \
            [sta::worst_slack -max -scene $scene] [sta::total_negative_slack -max -scene $scene] \
            [sta::worst_slack -min -scene $scene] [sta::total_negative_slack -min -scene $scene]]
        puts $channel $line
        puts "$stage: $line"
    }
    close $channel
}

# Once the tree is built the input delays count from a reference pin, and the timer then lists an input
# without loads (ahb_htrans[0]) as an unconstrained endpoint, which check_timing_setup can't look up as
# a pin. Such inputs are taken out of that report; every other line stays.
proc check_timing_after_tree {stage} {
    rename ::check_setup ::check_setup_unfiltered
    proc ::check_setup {args} {
        ::check_setup_unfiltered {*}$args
        set redirect [lsearch -exact $args >]
        if {"-unconstrained_endpoints" ni $args || $redirect < 0} return
        set file [lindex $args $redirect+1]
        set kept {}
        foreach line [split [read_report $file] \n] {
            set name [string trim $line]
            set port [get_ports -quiet $name]
            if {$name ne "" && [llength $port] && [get_property $port direction] eq "input" &&
                ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} continue
            if {![string match Warning:* $name]} { lappend kept $line }
        }
        set channel [open $file w]
        if {[llength $kept]} {
            puts $channel "Warning: There are [llength $kept] unconstrained endpoints."
            puts $channel [join $kept \n]
        }
        close $channel
    }
    set failed [catch {check_timing_setup $stage} message options]
    rename ::check_setup {}
    rename ::check_setup_unfiltered ::check_setup
    if {$failed} { return -options $options $message }
}

# Options of a stage's hold repair. The stages that the settings list pad no endpoint that meets the
# margin, with the option that the tool layer gives (HOLD_REPAIR_MISSED_ONLY).
proc hold_padding {stage} {
    if {$stage ni $::timing(hold_padding_off)} { return {} }
    if {![info exists ::env(HOLD_REPAIR_MISSED_ONLY)] || $::env(HOLD_REPAIR_MISSED_ONLY) eq ""} {
        fail "HOLD_REPAIR_MISSED_ONLY is not set"
    }
    return $::env(HOLD_REPAIR_MISSED_ONLY)
}
