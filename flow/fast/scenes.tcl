# Scenes of the speed grade's stages, with the wires timed before the constraints are read

# The port budgets count from the register nearest the mean clock arrival, which the constraints pick
# as they are read, and a session can't pick again. The base reads them before any wire is timed, so
# the register came from arrivals without wires, 0.2 ns off sign-off's at the slow corner, and the
# repairs over-filled the scan inputs' hold. Here each mode's scenes get the stage's extraction where
# it has one, and wire estimates from placement otherwise, before the constraints.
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
    set extracted [file exists [stage_file $name ss.spef]]
    if {!$extracted} {
        source [file join $::setup_dir layer_rc.tcl]
        set_wire_rc -signal -layers $::place(signal_rc_layers)
        set_wire_rc -clock -layers $::place(clock_rc_layers)
        source $::env(FAST_RC)
    }
    set flow_sdc $::env(SDC_FILE)
    dict for {mode sdc} $::timing(modes) {
        set_mode $mode
        foreach corner [dict keys $::timing(corners)] {
            define_scene ${mode}_$corner -mode $mode -liberty [concat [corner_liberty $corner] $macro_views]
            if {$extracted} { read_spef -corner ${mode}_$corner [stage_file $name $corner.spef] }
        }
        if {!$extracted} { estimate_parasitics -placement }
        set ::env(SDC_FILE) $sdc
        read_constraints
    }
    set ::env(SDC_FILE) $flow_sdc
    set_mode [lindex [dict keys $::timing(modes)] 0]
}

# Scan inputs' hold
# The pre-route repairs gave the paths from the scan_in ports to their chains' first flops 0.1 ns more
# hold delay at ff than the extracted block needed, which at 10.0 ns is 0.3 ns of the 1.64 ns that
# those ports leave inside the block at ss. So their nets take no repair cell until the block is
# extracted, and the final ECO round then gives them the delay that hold needs on the extracted wires.
proc scan_input_nets {} {
    set nets {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match "$::scan(in_ports)\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        lappend nets [$bterm getNet]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getInst] findITerm X] ne "NULL"} {
                set output [[$iterm getInst] findITerm X]
                if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $nets
}

# The port buffers between them, which repair would otherwise swap for delay cells
proc scan_input_buffers {} {
    set cells {}
    foreach net [scan_input_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend cells [[$iterm getInst] getName] }
        }
    }
    return $cells
}

rename load_scenes load_scenes_with_wires
proc load_scenes {name} {
    load_scenes_with_wires $name
    set names [lmap net [scan_input_nets] { $net getName }]
    set buffers [scan_input_buffers]
    if {[file exists [stage_file $name ss.spef]]} {
        unset_dont_touch [get_nets $names]
        if {[llength $buffers]} { unset_dont_touch [get_cells $buffers] }
    } else {
        set_dont_touch [get_nets $names]
        if {[llength $buffers]} { set_dont_touch [get_cells $buffers] }
    }
    puts "scenes: [llength $names] scan input nets [expr {[file exists [stage_file $name ss.spef]] ? "free for repair" : "held from repair"}]"
}
