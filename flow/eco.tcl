# ECO round on the extracted block, or a copy of it where no endpoint is below the ECO margins

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

proc read_extraction {stage} {
    foreach scene [scenes] {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene [stage_file $stage $corner.spef]
    }
}

proc scene_slack {} {
    set slack {}
    foreach scene [scenes] {
        dict set slack $scene [list [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
    }
    return $slack
}

proc below_margin {slack} {
    set misses {}
    dict for {scene pair} $slack {
        lassign $pair setup hold
        if {$setup < $::timing(eco_setup_margin)} { lappend misses [format "%s setup %.3f" $scene $setup] }
        if {$hold < $::timing(eco_hold_margin)} { lappend misses [format "%s hold %.3f" $scene $hold] }
    }
    return $misses
}

proc cell_key {inst} {
    concat [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc signal_nets {} {
    lmap net [[ord::get_db_block] getNets] {
        expr {[$net isSpecial] || [$net getSigType] in {POWER GROUND} ? [continue] : $net}
    }
}

proc net_key {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

proc write_report {lines} {
    set channel [open [file join $::report_dir eco.rpt] w]
    puts $channel [join $lines \n]
    close $channel
    puts "eco: [join $lines "\neco: "]"
}

load_scenes extract
read_extraction extract
set before [scene_slack]
set misses [below_margin $before]
set report [list [format "margins: setup %.3f ns, hold %.3f ns" $::timing(eco_setup_margin) $::timing(eco_hold_margin)]]

# No violation
# The extract stage's files are copied, not written again, so that the final DEF, netlist and SPEF
# stay byte-identical to them. file copy keeps the old dates, which make would take for a stale
# stage, so each copy is dated now. The database goes last, since make takes it for the result.
if {![llength $misses]} {
    file mkdir [file join $::flow_dir final]
    foreach suffix [concat def v [lmap corner [dict keys $::route(rc_rules)] { string cat $corner .spef }] odb] {
        file copy -force [stage_file extract $suffix] [stage_file final $suffix]
        file mtime [stage_file final $suffix] [clock seconds]
    }
    lappend report "no violation, the final stage is a copy of the extract stage" "" \
        [format "%-10s %9s %9s" scene setup_ns hold_ns]
    dict for {scene pair} $before { lappend report [format "%-10s %9.3f %9.3f" $scene {*}$pair] }
    write_report $report
    report_scenes final
    exit 0
}
lappend report "below margin: [join $misses {, }]"

set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)
remove_fillers

# Cells and nets before the round
set cells_before {}
foreach inst [[ord::get_db_block] getInsts] { dict set cells_before [$inst getName] [cell_key $inst] }
set nets_before {}
foreach net [signal_nets] { dict set nets_before [$net getName] [net_key $net] }

# Repair on the extracted wires
global_route -start_incremental
if {[lsearch -glob $misses "* setup *"] >= 0} {
    repair_timing -setup -skip_pin_swap -setup_margin [expr {$::timing(eco_setup_margin) + $::timing(eco_repair_aim)}]
}
if {[lsearch -glob $misses "* hold *"] >= 0} {
    unset_dont_use $::cells(hold_cells)
    repair_timing -hold -hold_margin [expr {$::timing(eco_hold_margin) + $::timing(eco_repair_aim)}]
    set_dont_use $::cells(hold_cells)
}

# Legalize new and changed cells only
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
        [dict get $cells_before $name] eq [cell_key $inst]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Cell changes
set added {}
set resized {}
set moved {}
set changed_insts {}
set cells_after {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set key [cell_key $inst]
    dict set cells_after $name 1
    if {![dict exists $cells_before $name]} {
        dict incr added [[$inst getMaster] getName]
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $key 0]} {
        lappend resized $name
    } elseif {[dict get $cells_before $name] ne $key} {
        lappend moved $name
    } else {
        continue
    }
    lappend changed_insts $inst
}
set added_count [tcl::mathop::+ 0 {*}[dict values $added]]
set removed [expr {[dict size $cells_before] - [dict size $cells_after] + $added_count}]

# Wires of the nets whose pins changed or moved
set touched {}
foreach inst $changed_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] 1 }
    }
}
foreach net [signal_nets] {
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_key $net]} { dict set touched $name 1 }
}
set block [ord::get_db_block]
foreach name [dict keys $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# Detailed route
set violations [file join $::report_dir eco.route_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer $::place(min_layer) \
    -top_routing_layer $::place(max_layer) -droute_end_iter $::route(end_iteration) -verbose 1
check_antennas -report_file [file join $::report_dir eco.route_antenna.rpt]

filler_placement $::route(fill_cells)
global_connect
check_supplies
check_placement -verbose -report_file_name [file join $::report_dir eco.placement.rpt]

# Layout checks with the fill in place
set violations [file join $::report_dir eco.drc.rpt]
drt::check_drc -output_file $violations
set drc_count [llength [lsearch -all [split [read_report $violations] \n] {violation type:*}]]
set antenna_count [check_antennas -report_file [file join $::report_dir eco.antenna.rpt]]
puts "eco: $drc_count routing violations, $antenna_count antenna violations"

set masters [join [lmap {master count} $added { string cat $master " " $count }] {, }]
lappend report \
    "cells added: $added_count[expr {$added_count ? " ($masters)" : ""}]" \
    "cells resized: [llength $resized], moved: [llength $moved], removed: $removed" \
    "nets rerouted: [dict size $touched]" \
    "routing violations: $drc_count, antenna violations: $antenna_count"
if {$drc_count || $antenna_count} {
    write_report $report
    fail "$drc_count routing and $antenna_count antenna violations after the ECO round"
}
save_stage final 1

# Extraction and timing after the round
dict for {corner rules} $::route(rc_rules) {
    extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane $rules]
    write_spef [stage_file final $corner.spef]
}
read_extraction final
set after [scene_slack]
report_scenes final

lappend report "" [format "%-10s %13s %13s %13s %13s" scene setup_before setup_after hold_before hold_after]
foreach scene [scenes] {
    lappend report [format "%-10s %13.3f %13.3f %13.3f %13.3f" $scene \
        [lindex [dict get $before $scene] 0] [lindex [dict get $after $scene] 0] \
        [lindex [dict get $before $scene] 1] [lindex [dict get $after $scene] 1]]
}
set misses [below_margin $after]
if {[llength $misses]} {
    lappend report "still below margin: [join $misses {, }]"
    write_report $report
    file delete [stage_file final odb]
    fail "endpoints below margin after the ECO round: [join $misses {, }]"
}
write_report $report
