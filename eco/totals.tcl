# Image totals (release 1.1): the functional patch and the spare cells on the routed 1.0 block
# Environment: as every stage, and BASE_FLOW_DIR (the 1.0 flow), PATCH_TCL (eco/cones.py's output)
# and BASE_CHAINS (the 1.0 chain record).

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] .. flow scenes.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $::env(PATCH_TCL)

set eco_flow_dir $::flow_dir
set ::flow_dir $::env(BASE_FLOW_DIR)
load_scenes final
foreach scene [scenes] {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene [stage_file final $corner.spef]
}
set ::flow_dir $eco_flow_dir
set block [ord::get_db_block]
set report {}

proc note {line} {
    lappend ::report $line
    puts "eco: $line"
}

proc odb_name {name} { regsub -all {([][])} $name {\\\1} }

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { fail "no master $name" }
    return $master
}

proc find_inst {name} {
    set inst [$::block findInst [odb_name $name]]
    if {$inst eq "NULL"} { fail "no instance $name in the 1.0 block" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin on [$inst getName]" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin on [$inst getName]" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / 1000.0}
}

# The 1.0 block before the patch
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

note "1.0 block: [dict size $base_cells] instances"

#
# Patch netlist
#
set new_insts {}
set internal_nets {}
set tie_nets {}

# A port's net, or the net behind the port's input buffer, since the flow buffers every input
proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set net [$bterm getNet]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[regexp {__(clk)?buf_} [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

proc tie_net {value} {
    if {[dict exists $::tie_nets $value]} { return [dict get $::tie_nets $value] }
    set inst [odb::dbInst_create $::block [find_master sky130_fd_sc_hd__conb_1] "$::eco(name_prefix)tie_$value"]
    lappend ::new_insts $inst
    set net [odb::dbNet_create $::block "$::eco(name_prefix)tie_${value}_net"]
    connect $inst [expr {$value ? "HI" : "LO"}] $net
    dict set ::tie_nets $value $net
    return $net
}

proc reference_net {reference} {
    lassign $reference kind first second
    switch $kind {
        new {
            if {![dict exists $::internal_nets $first]} {
                dict set ::internal_nets $first [odb::dbNet_create $::block \
                    "$::eco(name_prefix)net[dict size $::internal_nets]"]
            }
            return [dict get $::internal_nets $first]
        }
        reg - macro { return [pin_net [find_inst $first] $second] }
        port { return [port_net $first] }
        const { return [tie_net $first] }
    }
    fail "unknown reference $reference"
}

# New registers first, since the cones read their outputs
set new_flops {}
foreach entry $::patch(new_registers) {
    lassign $entry name master inputs clocks outputs
    set twin [scan_twin $master]
    if {$twin eq ""} { fail "no scan twin for $master ($name)" }
    set inst [odb::dbInst_create $block [find_master $twin] [odb_name $name]]
    lappend new_insts $inst
    lappend new_flops $inst
    foreach {pin net_name} $outputs {
        set net [odb::dbNet_create $block [odb_name $net_name]]
        connect $inst $pin $net
    }
}

# Cone gates; each output net is the patched netlist's, by its reference
foreach entry $::patch(gates) {
    lassign $entry name master inputs outputs
    set inst [odb::dbInst_create $block [find_master $master] "$::eco(name_prefix)[string trim $name _]"]
    lappend new_insts $inst
    foreach {pin net_name} $outputs { connect $inst $pin [reference_net [list new $net_name]] }
}
foreach entry $::patch(gates) {
    lassign $entry name master inputs outputs
    set inst [$block findInst "$::eco(name_prefix)[string trim $name _]"]
    foreach {pin reference} $inputs { connect $inst $pin [reference_net $reference] }
}
foreach entry $::patch(new_registers) {
    lassign $entry name master inputs clocks outputs
    set inst [find_inst $name]
    foreach {pin reference} $inputs { connect $inst $pin [reference_net $reference] }
}

# Changed registers: their data pins leave the 1.0 cones for the patched ones
set dropped_nets {}
foreach entry $::patch(changed_pins) {
    lassign $entry name pin reference
    set inst [find_inst $name]
    set old [[$inst findITerm $pin] getNet]
    if {$old ne "NULL"} { lappend dropped_nets $old }
    connect $inst $pin [reference_net $reference]
}
set muxes 0
foreach entry $::patch(enable_muxes) {
    lassign $entry name data enable
    set inst [find_inst $name]
    set mux [odb::dbInst_create $block [find_master sky130_fd_sc_hd__mux2_1] "$::eco(name_prefix)enable_$muxes"]
    lappend new_insts $mux
    incr muxes
    connect $mux A0 [pin_net $inst Q]
    connect $mux A1 [reference_net $data]
    connect $mux S [reference_net $enable]
    set net [odb::dbNet_create $block "$::eco(name_prefix)enable_${muxes}_net"]
    connect $mux X $net
    lappend dropped_nets [[$inst findITerm D] getNet]
    connect $inst D $net
}
set dropped_names [lsort -unique [lmap net $dropped_nets { $net getName }]]
note "patch: [llength $new_flops] registers, [llength $::patch(gates)] cone gates, $muxes enable muxes,\
    [llength $::patch(changed_pins)] register pins moved to the patched cones"

# Dead gates of the 1.0 cones
# A net that lost its last load takes its driver with it, back to registers, ports and macros.
set removed {}
set queue $dropped_names
while {[llength $queue]} {
    set queue [lassign $queue name]
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads]} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
    foreach inst $drivers {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match *__conb_* [$master getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend queue [[$iterm getNet] getName] }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    if {![llength [$net getITerms]]} { odb::dbNet_destroy $net }
}
note "dead 1.0 gates removed: [llength $removed]"

#
# Places of the new cells
#
proc fixed_points {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst} continue
            lappend points $peer
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    return $points
}

set placed {}
foreach inst $new_insts { dict set placed $inst "" }
for {set round 0} {$round < $::eco(place_rounds)} {incr round} {
    foreach inst $new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach point [fixed_points $inst] {
            if {[llength $point] == 1} {
                if {[dict exists $placed $point]} {
                    set point [dict get $placed $point]
                    if {$point eq ""} continue
                } else {
                    set point [location $point]
                }
            }
            set sum_x [expr {$sum_x + [lindex $point 0]}]
            set sum_y [expr {$sum_y + [lindex $point 1]}]
            incr count
        }
        if {$count} { dict set placed $inst [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]] }
    }
}

# Clock leaves
# The leaves of clk_core's ungated tree, with their sinks' arrivals at ss in the functional mode
proc ungated_core {net} {
    while 1 {
        if {[llength [$net getBTerms]]} { return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return 0 }
        if {![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
}

proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene func_ss -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} { fail "no clk_core arrival at $pin" }
    return $late
}

set leaves {}
set all_arrivals {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [clock_arrival [get_full_name $pin]]
    lappend all_arrivals $arrival
    set iterm [$block findITerm [get_full_name $pin]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    dict lappend leaves [$net getName] $arrival
}
set earliest [tcl::mathfunc::min {*}$all_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
note [format "clk_core sinks at func_ss before the patch: %d, %.3f to %.3f ns, skew %.3f ns" \
    [llength $all_arrivals] $earliest $latest [expr {$latest - $earliest}]]

set candidates {}
dict for {name arrivals} $leaves {
    set net [$block findNet $name]
    if {![ungated_core $net]} continue
    if {[tcl::mathfunc::min {*}$arrivals] < $earliest + $::eco(leaf_band)} continue
    if {[tcl::mathfunc::max {*}$arrivals] > $latest - $::eco(leaf_band)} continue
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [location [$iterm getInst]] : [continue]} }]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $sinks { lindex $point 0 }]] / [llength $sinks])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $sinks { lindex $point 1 }]] / [llength $sinks])}]
    dict set candidates $name [list [location $driver] [list $x $y] [tcl::mathfunc::max {*}$arrivals]]
}
note "ungated clk_core leaves inside the arrival band: [dict size $candidates] of [dict size $leaves]"

set leaf_use {}
set leaf_lines {}
foreach inst $new_flops {
    set want [dict get $placed $inst]
    set best ""
    dict for {name info} $candidates {
        lassign $info driver centre arrival
        if {[dict exists $leaf_use $name] && [dict get $leaf_use $name] >= $::eco(leaf_new_flops)} continue
        set reach [distance $driver $want]
        if {$reach > $::eco(leaf_radius)} continue
        if {$best eq "" || $reach < [lindex $best 1]} { set best [list $name $reach $centre $arrival] }
    }
    if {$best eq ""} { fail "no clk_core leaf within $::eco(leaf_radius) um of [$inst getName]" }
    lassign $best name reach centre arrival
    dict incr leaf_use $name
    connect $inst CLK [$block findNet $name]
    dict set placed $inst $centre
    lappend leaf_lines [format "%s on %s (%.0f um from its logic, leaf latest %.3f ns)" \
        [$inst getName] $name $reach $arrival]
}
note "new flops on [dict size $leaf_use] leaves"

#
# Scan chains: each new flop goes at the clk_core end of the shortest chain
#
set chains {}
set record {}
set channel [open $::env(BASE_CHAINS) r]
gets $channel header
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain flop domain
    dict lappend chains $chain [list $flop $domain]
}
close $channel
foreach inst $new_flops {
    set shortest ""
    dict for {chain flops} $chains {
        if {$shortest eq "" || [llength $flops] < [llength [dict get $chains $shortest]]} { set shortest $chain }
    }
    lassign [lindex [dict get $chains $shortest] end] last domain
    if {$domain ne "clk_core"} { fail "chain $shortest ends in $domain, not in clk_core" }
    set end [$block findInst $last]
    if {$end eq "NULL"} { fail "chain $shortest ends on $last, which is not in the block" }

    # The port's buffer takes the new flop, and the flop takes what fed the buffer.
    set port_net [[$block findBTerm scan_out\[$shortest\]] getNet]
    set buffer ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set buffer [[$iterm getInst] findITerm A] }
    }
    if {$buffer eq "" || $buffer eq "NULL"} { fail "no buffer drives scan_out\[$shortest\]" }
    set feed [$buffer getNet]
    $buffer disconnect
    connect $inst SCD $feed
    # scan_en from a flop on the same clock leaf, which stands beside it
    set enable ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        set peer [[$iterm getInst] findITerm SCE]
        if {[$iterm getInst] ne $inst && $peer ne "NULL" && [$peer getNet] ne "NULL"} { set enable [$peer getNet] }
    }
    if {$enable eq ""} { fail "no scan flop on the clock leaf of [$inst getName]" }
    connect $inst SCE $enable
    $buffer connect [pin_net $inst Q]
    dict lappend chains $shortest [list [$inst getName] clk_core]
}
file mkdir $::report_dir
set channel [open [file join $::report_dir stitch.chains.tsv] w]
puts $channel "chain\tflop\tclock"
dict for {chain flops} $chains {
    foreach entry $flops { puts $channel "$chain\t[lindex $entry 0]\t[lindex $entry 1]" }
}
close $channel
set lengths [lmap {chain flops} $chains { llength $flops }]
note "chains: [join $lengths {, }] flops"

#
# Spare cells
#
set spare_insts {}
set core [$block getCoreArea]
set pitch [expr {round($::eco(spare_pitch) * $dbu)}]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set halo [expr {round($::floorplan(macro_halo) * $dbu)}]
set clusters {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set blocked 0
        foreach macro $macros {
            set box [$macro getBBox]
            if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
                set blocked 1
            }
        }
        if {!$blocked} { lappend clusters [list $x $y] }
    }
}

# Units and where their cells are, in 20 um bins, which is fine enough against a 150 um reach
set units {}
set unit_cells {}
set bin [expr {20 * $dbu}]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^((gen_lane\\\[\d+\\\]\.)?u_[a-z_]+)\.} $name -> unit]} continue
    lassign [location $inst] x y
    dict set units $unit [list [expr {$x / $bin * $bin + $bin / 2}] [expr {$y / $bin * $bin + $bin / 2}]] 1
    dict incr unit_cells $unit
}

proc nearest_cluster {bins clusters} {
    set nearest ""
    foreach point [dict keys $bins] {
        foreach centre $clusters {
            set reach [distance $point $centre]
            if {$nearest eq "" || $reach < $nearest} { set nearest $reach }
        }
    }
    return $nearest
}

# Units that the grid leaves out of reach, small ones at the die edge such as the reset
# synchronizers, get a cluster at the centre of their cells.
set grid_clusters [llength $clusters]
dict for {unit bins} $units {
    if {[nearest_cluster $bins $clusters] <= $::eco(spare_reach)} continue
    set points [dict keys $bins]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points])}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points])}]
    lappend clusters [list $x $y]
}

set cluster 0
foreach point $clusters {
    set tie [odb::dbInst_create $block [find_master $::eco(spare_tie)] "spare_${cluster}_tie"]
    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    connect $tie LO $low
    lappend spare_insts $tie
    dict set placed $tie $point
    foreach {master count} $::eco(spare_mix) {
        for {set copy 0} {$copy < $count} {incr copy} {
            set kind [regsub {^sky130_fd_sc_hd__} $master {}]
            set inst [odb::dbInst_create $block [find_master $master] "spare_${cluster}_${kind}_$copy"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $low }
            }
            lappend spare_insts $inst
            dict set placed $inst $point
        }
    }
    incr cluster
}
note "spares: $cluster clusters ($grid_clusters on the grid, [expr {$cluster - $grid_clusters}] for units out of its reach),\
    [llength $spare_insts] cells"

#
# Legalize the new cells only
#
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)
foreach inst [concat $new_insts $spare_insts] {
    lassign [dict get $placed $inst] x y
    $inst setOrient R0
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
# Every 1.0 cell, taps included, is locked while the new ones are legalized.
set base_status {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} { dict set base_status [$inst getName] [$inst getPlacementStatus] }
}
proc lock_base {status} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_status $name]} continue
        $inst setPlacementStatus [expr {$status eq "LOCKED" ? "LOCKED" : [dict get $::base_status $name]}]
    }
}
# A 1.0 cell that a step moved or resized stops the stage at once.
proc check_base {step} {
    set changed {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![dict exists $::base_cells $name] || [regexp {^FILLER_} $name]} continue
        set key [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict get $::base_cells $name] ne $key} { lappend changed "$name: [dict get $::base_cells $name] -> $key" }
    }
    if {[llength $changed]} { fail "$step changed [llength $changed] 1.0 cells:\n  [join [lrange $changed 0 9] "\n  "]" }
}

lock_base LOCKED
detailed_placement
lock_base PLACED
check_base "legalizing the new cells"
foreach inst $spare_insts { $inst setDoNotTouch 1 }

# Spare reach: each unit's nearest cluster, after legalization
set spare_lines {}
set far {}
set cluster_points [lmap inst $spare_insts { expr {[string match *_tie [$inst getName]] ? [location $inst] : [continue]} }]
dict for {unit bins} $units {
    set nearest [nearest_cluster $bins $cluster_points]
    lappend spare_lines [format "%-28s %6d cells, nearest cluster %5.0f um" $unit [dict get $unit_cells $unit] $nearest]
    if {$nearest > $::eco(spare_reach)} { lappend far $unit }
}
if {[llength $far]} { fail "units with no spare cluster within $::eco(spare_reach) um: $far" }

#
# Repair and route
#
# The 1.0 cells are kept as they are: only the new cells may be resized, and buffers go on new nets.
# The 1.0 cells and nets are held while the patch is repaired, all but the nets that new cells join.
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
set new_cells {}
foreach inst $new_insts {
    set cell [get_cells -quiet [$inst getName]]
    if {![llength $cell]} { fail "the timer does not find the new cell [$inst getName]" }
    lappend new_cells $cell
}
unset_dont_touch [get_cells $new_cells]
unset_dont_touch [get_nets -of_objects [get_pins -of_objects $new_cells]]
foreach entry $::patch(changed_pins) {
    lassign $entry name pin reference
    set net [[[find_inst $name] findITerm $pin] getNet]
    set found [get_nets -quiet [$net getName]]
    if {![llength $found]} { fail "the timer does not find the net [$net getName] of $name/$pin" }
    unset_dont_touch $found
}

# The repair legalizes its own buffers and would push 1.0 cells aside, so they stay locked.
lock_base LOCKED
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)
global_route -start_incremental
estimate_parasitics -placement
repair_electrical_scenes -slew_margin $::eco(slew_margin) -cap_margin $::eco(cap_margin)
repair_timing -setup -skip_pin_swap -setup_margin $::eco(setup_margin)
unset_dont_use $::cells(hold_cells)
repair_timing -hold -hold_margin $::eco(hold_margin)
set_dont_use $::cells(hold_cells)
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
foreach inst $spare_insts { $inst setDoNotTouch 1 }
lock_base PLACED
check_base "repair"

lock_base LOCKED
detailed_placement
lock_base PLACED
check_base "legalizing the repair's cells"

# Wires of every net whose pins changed
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach name $dropped_names {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set touched $name $net }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
note "nets rerouted: [dict size $touched]"

set violations [file join $::report_dir eco_totals.route_drc.rpt]
detailed_route -output_drc $violations -bottom_routing_layer $::place(min_layer) \
    -top_routing_layer $::place(max_layer) -droute_end_iter $::route(end_iteration) -verbose 1
for {set round 0} {$round < 3} {incr round} {
    set antennas [check_antennas -report_file [file join $::report_dir eco_totals.antenna_$round.rpt]]
    if {!$antennas} break
    note "antenna violations after routing round $round: $antennas"
    repair_antennas $::route(diode_cell) -iterations $::route(antenna_iterations) -ratio_margin $::route(antenna_margin)
    lock_base LOCKED
    detailed_placement
    lock_base PLACED
    detailed_route -output_drc $violations -bottom_routing_layer $::place(min_layer) \
        -top_routing_layer $::place(max_layer) -droute_end_iter $::route(end_iteration) -verbose 1
}

# Repair on the extracted wires
# The first repair works on placement estimates, and a long new net can come out of routing just over
# a limit. Each round extracts the routed block, and while any pin breaks a limit it repairs again on
# the extracted values, with the 1.0 cells held as before, and routes the changed nets again.
proc extract_scenes {tag} {
    dict for {corner rules} $::route(rc_rules) {
        extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane $rules]
        write_spef [file join $::report_dir $tag.$corner.spef]
    }
    foreach scene [scenes] {
        set corner [lindex [split $scene _] end]
        read_spef -corner $scene [file join $::report_dir $tag.$corner.spef]
    }
}

proc limit_violations {file} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    regexp {\(VIOLATED\)} [read_report $file]
}

for {set round 1} {$round <= $::eco(repair_rounds)} {incr round} {
    extract_scenes eco_round$round
    if {![limit_violations [file join $::report_dir eco_totals.limits_round$round.rpt]]} break
    note "electrical violations on the extracted wires before repair round $round"
    set before_round {}
    foreach inst [$block getInsts] { dict set before_round [$inst getName] 1 }
    # The repair's own estimates no longer see these misses, so the driver of each violating net,
    # if the ECO added it, takes the next drive strength of its cell.
    set drivers {}
    foreach line [split [read_report [file join $::report_dir eco_totals.limits_round$round.rpt]] \n] {
        if {![regexp {^(\S+)/(\w+)\s.*\(VIOLATED\)} $line -> name pin]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set drivers [[$iterm getInst] getName] [$iterm getInst] }
        }
    }
    global_route -start_incremental
    lock_base LOCKED
    dict for {name inst} $drivers {
        if {[dict exists $base_cells $name]} { note "repair round $round: $name is a 1.0 cell and keeps its size"; continue }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*_)(\d+)$} $master -> family size]} continue
        foreach bigger {2 4 6 8 12 16} {
            if {$bigger <= $size} continue
            set stronger [[ord::get_db] findMaster $family$bigger]
            if {$stronger ne "NULL"} {
                $inst swapMaster $stronger
                note "repair round $round: $name from $master to $family$bigger"
                break
            }
        }
    }
    detailed_placement
    lock_base PLACED
    check_base "repair round $round"
    set touched {}
    foreach inst [concat [dict values $drivers] [$block getInsts]] {
        if {[dict exists $before_round [$inst getName]] && ![dict exists $drivers [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    note "repair round $round: [dict size $drivers] drivers, [dict size $touched] nets rerouted"
    detailed_route -output_drc $violations -bottom_routing_layer $::place(min_layer) \
        -top_routing_layer $::place(max_layer) -droute_end_iter $::route(end_iteration) -verbose 1
}

filler_placement $::route(fill_cells)
global_connect
check_supplies
check_placement -verbose -report_file_name [file join $::report_dir eco_totals.placement.rpt]

set violations [file join $::report_dir eco_totals.drc.rpt]
drt::check_drc -output_file $violations
set drc_count [llength [lsearch -all [split [read_report $violations] \n] {violation type:*}]]
set antenna_count [check_antennas -report_file [file join $::report_dir eco_totals.antenna.rpt]]

# Cell changes against the 1.0 block
set added {}
set moved {}
set resized {}
set after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set after $name 1
    set key [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $base_cells $name]} {
        dict incr added [[$inst getMaster] getName]
    } elseif {[regexp {^FILLER_} $name]} {
        continue
    } elseif {[lindex [dict get $base_cells $name] 0] ne [lindex $key 0]} {
        lappend resized $name
    } elseif {[dict get $base_cells $name] ne $key} {
        lappend moved $name
    }
}
set gone [lmap name [dict keys $base_cells] { expr {[dict exists $after $name] ? [continue] : $name} }]
set filler_pattern {^FILLER_}
set gone_logic [lmap name $gone { expr {[regexp $filler_pattern $name] ? [continue] : $name} }]
set added_logic 0
set added_fill 0
dict for {master count} $added {
    if {[regexp {__(decap|fill)_} $master]} { incr added_fill $count } else { incr added_logic $count }
}
note "cells added: $added_logic (fill: $added_fill), removed: [llength $gone_logic] (fill: [expr {[llength $gone] - [llength $gone_logic]}]),\
    moved: [llength $moved], resized: [llength $resized]"
note "routing violations: $drc_count, antenna violations: $antenna_count"
foreach name [concat $moved $resized] {
    set inst [$block findInst $name]
    puts "eco: $name was [dict get $base_cells $name], is [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
}
if {[llength $moved] || [llength $resized]} {
    fail "1.0 cells moved: [llength $moved] ([lrange $moved 0 4]), resized: [llength $resized] ([lrange $resized 0 4])"
}
if {$drc_count || $antenna_count} { fail "$drc_count routing and $antenna_count antenna violations after the patch" }

save_stage final 1
dict for {corner rules} $::route(rc_rules) {
    extract_parasitics -ext_model_file [file join $::env(PDK_ROOT) sky130A libs.tech openlane $rules]
    write_spef [stage_file final $corner.spef]
}
foreach scene [scenes] {
    set corner [lindex [split $scene _] end]
    read_spef -corner $scene [stage_file final $corner.spef]
}
report_scenes final

# Electrical limits on the extracted wires; a violation stops the stage.
set limits [file join $::report_dir eco_totals.limits.rpt]
if {[limit_violations $limits]} {
    note "electrical violations on the extracted wires, see $limits"
    fail "electrical violations after the patch:\n[string range [read_report $limits] 0 2000]"
}

# Report
set channel [open [file join $::report_dir eco_totals.rpt] w]
puts $channel [join $report \n]
puts $channel "\nremoved 1.0 cells"
foreach name [lsort $gone_logic] { puts $channel "  $name" }
puts $channel "\nnew flops and their clock leaves"
foreach line $leaf_lines { puts $channel "  $line" }
puts $channel "\nspare clusters"
foreach point $cluster_points { puts $channel [format "  %.1f %.1f" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] }
puts $channel "\nunits and their nearest spare cluster"
foreach line $spare_lines { puts $channel "  $line" }
puts $channel "\nadded cells by master"
dict for {master count} $added { puts $channel "  $master $count" }
close $channel
