# Shared set-up for the stage scripts: paths, views, constraints and the flow's own checks.

foreach name {DESIGN_TOP FLOW_DIR SETUP_DIR PDK_ROOT SDC_FILE} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "common.tcl: $name is not set"
        exit 1
    }
}
set ::top $env(DESIGN_TOP)
set ::flow_dir $env(FLOW_DIR)
set ::setup_dir $env(SETUP_DIR)
set ::settings_dir [file join [file dirname [info script]] settings]
set ::kit_cells $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set ::report_dir [file join $::flow_dir reports]
file mkdir $::report_dir

source [file join $::setup_dir cells.tcl]
foreach file [glob [file join $::settings_dir *.tcl]] {
    if {[file tail $file] ne "rc_fitted.tcl"} { source $file }
}

proc fail {message} {
    puts stderr "FLOW-ERROR: $message"
    exit 1
}

# Scan twin of a flop master: dfxtp_1 becomes sdfxtp_1, edfxtp_1 becomes sedfxtp_1.
proc scan_twin {master} {
    if {[regsub {^sky130_fd_sc_hd__(df|edf)} $master {sky130_fd_sc_hd__s\1} twin]} { return $twin }
    return ""
}

# The cell LEF is the run-time copy from the set-up, whose diode has no gate area.
proc load_views {} {
    read_lef $::kit_cells/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef [file join $::setup_dir cells sky130_fd_sc_hd.lef]
    foreach macro $::floorplan(sram_masters) { read_lef [file join $::setup_dir $macro.lef] }
    read_liberty $::kit_cells/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach macro $::floorplan(sram_masters) { read_liberty [file join $::setup_dir $macro.lib] }
}

# A stage starts from the database of the stage before it.
proc load_stage {name} {
    load_views
    set database [stage_file $name odb]
    if {![file exists $database]} { fail "missing $database" }
    read_db $database
    read_constraints
}

# Constraints, wire values and dont-use list
# Every query of the SDC that finds nothing is recorded, so that a name that matches nothing stops the flow.
# Queries with -quiet are the tools' own look-ups and are left out.
proc read_constraints {} {
    set ::unmatched {}
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} { lappend ::unmatched "QUERY $args" }
            return $found
        }]
    }
    read_sdc $::env(SDC_FILE)
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {[llength $::unmatched]} {
        fail "constraints that match nothing in $::env(SDC_FILE):\n  [join $::unmatched "\n  "]"
    }

    # The fit to our own extraction comes last, so its placement wire values replace the layer average.
    source [file join $::setup_dir layer_rc.tcl]
    set_wire_rc -signal -layers $::place(signal_rc_layers)
    set_wire_rc -clock -layers $::place(clock_rc_layers)
    set fitted [file join $::settings_dir rc_fitted.tcl]
    if {[file exists $fitted]} { source $fitted }
    set_dont_use $::cells(dont_use_repair)
}

# Ports that an SDC file holds by case analysis
proc case_analysis_ports {file} {
    set ports {}
    foreach line [sdc_lines $file] {
        if {[regexp {^\s*set_case_analysis\s+\S+\s+(\[get_ports [^]]*\])} $line -> query]} {
            lappend ports {*}[uplevel #0 "eval list $query"]
        }
    }
    return $ports
}

# Electrical repair
# scan_en and scan_mode are constant under case analysis in every mode, so the timer gives their nets
# (the scan_en tree, the clock gates' test enable) no slew and repair_design passes them by, while
# sign-off still holds them to the limits. The repair runs with the case analysis lifted, and the
# constraints are read again after it.
proc repair_electrical {args} {
    foreach port [case_analysis_ports $::env(SDC_FILE)] { unset_case_analysis $port }
    repair_design {*}$args
    read_constraints
}

# Timing set-up checks
# Unconstrained endpoints, unclocked registers, loops and ports without delays stop the flow. Inputs that
# carry no clock pass only when a set_max_delay from the port bounds them (the asynchronous resets).
# Each delay bound of the SDC must also cover some path, or it is a constraint that matches nothing.
proc read_report {file} {
    set channel [open $file r]
    set text [string trim [read $channel]]
    close $channel
    return $text
}

# Lines of an SDC file and of the project files it sources; the sign-off script with an absolute path is left out.
proc sdc_lines {file} {
    set channel [open $file r]
    set lines {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*source\s+(\S+)} $line -> sourced] && [file exists $sourced] &&
            [file pathtype $sourced] eq "relative"} {
            lappend lines {*}[sdc_lines $sourced]
        } else {
            lappend lines $line
        }
    }
    close $channel
    return $lines
}

proc check_timing_setup {stage} {
    set lines [sdc_lines $::env(SDC_FILE)]
    set bounds {}
    set asynchronous {}
    foreach line $lines {
        if {![regexp {^\s*set_max_delay\s+\S+\s+(.*)$} $line -> words]} continue
        regsub -all -- {-ignore_clock_latency\s*} $words {} words
        lappend bounds [string trim $line] $words
        if {[regexp {^-from\s+(\[get_ports [^]]*\])\s*$} [string trim $words] -> ports]} {
            foreach port [uplevel #0 "eval list $ports"] { lappend asynchronous [get_full_name $port] }
        }
    }

    set file [file join $::report_dir $stage.check_setup.rpt]
    check_setup -verbose -no_output_delay -multiple_clock -no_clock -loops -generated_clocks -clock_gating > $file
    set text [read_report $file]
    if {$text ne ""} { fail "check_setup is not clean after $stage (see $file):\n$text" }

    # check_setup counts an endpoint that only a set_max_delay bounds (a reset synchronizer's first
    # stage, fed by its pin) as unconstrained; such an endpoint passes when a bounded path reaches it.
    set file [file join $::report_dir $stage.unconstrained.rpt]
    check_setup -verbose -unconstrained_endpoints > $file
    set open {}
    foreach line [split [read_report $file] \n] {
        set name [string trim $line]
        if {[string match Warning:* $name] || $name eq ""} continue
        set paths [find_timing_paths -to [get_pins $name] -path_delay max]
        if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} { lappend open $name }
    }
    if {[llength $open]} { fail "[llength $open] unconstrained endpoints after $stage, such as [lrange $open 0 9]" }

    set file [file join $::report_dir $stage.input_delays.rpt]
    check_setup -verbose -no_input_delay > $file
    set unclocked {}
    foreach line [split [read_report $file] \n] {
        set port [string trim $line]
        if {[string match Warning:* $port] || $port eq ""} continue
        if {$port ni $asynchronous} { lappend unclocked $port }
    }
    if {[llength $unclocked]} { fail "inputs without a delay or a bound after $stage: $unclocked" }

    set unbound {}
    foreach {line words} $bounds {
        set paths [uplevel #0 "find_timing_paths -path_delay max -group_path_count 1 $words"]
        if {![llength $paths]} { lappend unbound $line }
    }
    if {[llength $unbound]} { fail "delay bounds that cover no path:\n  [join $unbound "\n  "]" }
}

# Supplies
# Every power and ground pin of every instance must sit on a supply net after global_connect.
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ne "POWER" && $type ne "GROUND"} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins unconnected, such as [lrange $open 0 9]"
    }
}

# Macros
# Inside the core, on the manufacturing grid, fixed, and clear of each other and of the core edge.
proc check_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set core [$block getCoreArea]
    set clearance [expr {round($::floorplan(macro_clearance) * $dbu)}]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM"} { lappend faults "$name is [$inst getPlacementStatus], not FIRM" }
        set box [$inst getBBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
        if {[$box xMin] - [$core xMin] < $clearance || [$box yMin] - [$core yMin] < $clearance ||
            [$core xMax] - [$box xMax] < $clearance || [$core yMax] - [$box yMax] < $clearance} {
            lappend faults "$name is within $::floorplan(macro_clearance) um of the core edge"
        }
        foreach {other other_rect} $boxes {
            lassign $rect ax0 ay0 ax1 ay1
            lassign $other_rect bx0 by0 bx1 by1
            set gap_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
            set gap_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
            if {max($gap_x, $gap_y) < $clearance} {
                lappend faults "$name and $other are closer than $::floorplan(macro_clearance) um"
            }
        }
        lappend boxes $name $rect
    }
    if {[llength $faults]} { fail "illegal macro placement:\n  [join $faults "\n  "]" }
}

# Macro of a floorplan group, found by its instance pattern
proc find_macro {name} {
    set pattern [dict get [macro_table] $name pattern]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { fail "macro $name ($pattern) matches [llength $found] instances" }
    return [lindex $found 0]
}

proc macro_table {} {
    set table {}
    foreach {name pattern orient} $::floorplan(macros) {
        dict set table $name [dict create pattern $pattern orient $orient]
    }
    return $table
}

# Pin regions
# Each group of ports goes to its edge; the stretch is the middle third of the edge, the gap between
# two macros less the clearance, or a length from the west or south corner.
proc pin_region {edge how} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set clearance $::floorplan(macro_clearance)
    lassign $how kind first second
    set length [expr {($edge in {left right} ? [$die dy] : [$die dx]) / double($dbu)}]
    switch $kind {
        centre {
            return [list [expr {$length / 3.0}] [expr {2.0 * $length / 3.0}]]
        }
        corner {
            return [list $clearance [expr {$clearance + $first}]]
        }
        between {
            set boxes [lmap name [list $first $second] { [find_macro $name] getBBox }]
            set low [expr {min([[lindex $boxes 0] yMax], [[lindex $boxes 1] yMax]) / double($dbu)}]
            set high [expr {max([[lindex $boxes 0] yMin], [[lindex $boxes 1] yMin]) / double($dbu)}]
            return [list [expr {$low + $clearance}] [expr {$high - $clearance}]]
        }
    }
    fail "unknown pin region $how"
}

proc signal_bterms {} {
    lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : $bterm}
    }
}

# Brackets in port patterns are literal, as in cam_data[*].
proc pin_group_ports {patterns} {
    set all [lmap bterm [signal_bterms] { $bterm getName }]
    set names {}
    foreach pattern $patterns {
        set matched [lsearch -all -inline -glob $all [string map {[ \\[ ] \\]} $pattern]]
        if {![llength $matched]} { fail "pin pattern $pattern matches no port" }
        lappend names {*}$matched
    }
    return $names
}

proc constrain_pins {} {
    set claimed {}
    foreach {group patterns edge how} $::floorplan(pin_groups) {
        set names [pin_group_ports $patterns]
        lassign [pin_region $edge $how] begin end
        set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $begin $end]
        lappend claimed {*}$names
        puts [format "pins: %-6s %3d on the %s edge, %.0f to %.0f um" $group [llength $names] $edge $begin $end]
    }
    set loose {}
    foreach bterm [signal_bterms] {
        if {[$bterm getName] ni $claimed} { lappend loose [$bterm getName] }
    }
    if {[llength $loose]} { fail "ports in no pin group: $loose" }
}

# Power grid connectivity, once cells are placed
proc check_grid {stage} {
    foreach net {VDD VSS} {
        set file [file join $::report_dir $stage.grid_$net.rpt]
        file delete $file
        if {[catch {check_power_grid -net $net -error_file $file} message]} {
            fail "power grid $net is not connected after $stage: $message"
        }
    }
}

# Database and DEF of a stage, as build/flow/STAGE/TOP.odb and .def, and with a netlist where asked
proc stage_file {name suffix} { file join $::flow_dir $name $::top.$suffix }

proc save_stage {name {netlist 0}} {
    file mkdir [file join $::flow_dir $name]
    write_db [stage_file $name odb]
    write_def [stage_file $name def]
    if {$netlist} { write_verilog [stage_file $name v] }
}
