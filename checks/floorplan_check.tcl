# Floorplan and scan check of a DEF against the flow's settings
#   openroad -no_splash -exit checks/floorplan_check.tcl
# Environment: CHECK_DEF, CHECK_STAGE (floorplan: the DEF after scan replacement; placed: a placed and
# stitched DEF), SETUP_DIR, PDK_ROOT, and optionally CHECK_SETTINGS and CHECK_MUTATE, a script run on the design before the
# checks (tests/cases/floorplan_bad). Every finding is printed; any finding or error exits with 1.

set here [file dirname [file normalize [info script]]]
set settings [file join [file dirname $here] flow settings]
foreach name {floorplan scan place} { source [file join $settings $name.tcl] }
# A derivative's settings folders (CHECK_SETTINGS, such as flow/compact/settings) are read after the
# flow's, in the order given, as its stages read them; fitted wire values are not settings of the floorplan.
if {[info exists env(CHECK_SETTINGS)] && $env(CHECK_SETTINGS) ne ""} {
    foreach folder $env(CHECK_SETTINGS) {
        foreach file [lsort [glob -directory $folder *.tcl]] {
            if {[file tail $file] ne "rc_fitted.tcl"} { source $file }
        }
    }
}

set findings 0
proc finding {text} {
    global findings
    puts "FAIL: $text"
    incr findings
}
proc pass {text} { puts "ok: $text" }

foreach name {CHECK_DEF CHECK_STAGE SETUP_DIR PDK_ROOT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file exists $env(CHECK_DEF)]} {
    puts "FAIL: $env(CHECK_DEF) does not exist"
    exit 1
}
set stage $env(CHECK_STAGE)
if {$stage ni {floorplan placed}} {
    puts "FAIL: CHECK_STAGE is $stage, not floorplan or placed"
    exit 1
}

proc load {def} {
    set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
    read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
    read_lef $kit/lef/sky130_fd_sc_hd.lef
    foreach macro $::floorplan(sram_masters) { read_lef [file join $::env(SETUP_DIR) $macro.lef] }
    read_def $def
}

proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc area {inst} {
    set master [$inst getMaster]
    expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

load $env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
if {[info exists env(CHECK_MUTATE)] && $env(CHECK_MUTATE) ne ""} {
    puts "note: the design is changed by $env(CHECK_MUTATE) before the checks"
    source $env(CHECK_MUTATE)
}

# Outline and utilization at the floorplan
if {$stage eq "floorplan"} {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach inst [$block getInsts] { set used [expr {$used + [area $inst]}] }
    set utilization [expr {$used / $core_area}]
    set target $floorplan(utilization)
    if {[info exists floorplan(utilization_max)]} {
        if {$utilization > $floorplan(utilization_max)} {
            finding [format "utilization at the floorplan %.1f%%, at most %.0f%%" \
                [expr {100 * $utilization}] [expr {100 * $floorplan(utilization_max)}]]
        } else {
            pass [format "utilization at the floorplan %.1f%%, at most %.0f%% (cells, taps and macros over %.3f mm2)" \
                [expr {100 * $utilization}] [expr {100 * $floorplan(utilization_max)}] [expr {$core_area / 1e6}]]
        }
    } elseif {abs($utilization - $target) > $floorplan(tolerance)} {
        finding [format "utilization at the floorplan %.1f%%, target %.0f%% +- %.0f" \
            [expr {100 * $utilization}] [expr {100 * $target}] [expr {100 * $floorplan(tolerance)}]]
    } else {
        pass [format "utilization at the floorplan %.1f%% (cells, taps and macros over %.3f mm2)" \
            [expr {100 * $utilization}] [expr {$core_area / 1e6}]]
    }
    set aspect [expr {double([$core dx]) / [$core dy]}]
    if {abs($aspect - $floorplan(aspect)) > 0.01} {
        finding [format "core aspect %.3f, target %.2f" $aspect $floorplan(aspect)]
    } else {
        pass [format "core %.1f x %.1f um, aspect %.3f" [um [$core dx]] [um [$core dy]] $aspect]
    }
}

# Recorded outline
# A drop-in (flow/fast/settings/outline.tcl) keeps the recorded die, core, rows, macro places and pins
# exactly, and on the placed design the power grid and its pins as well.
if {[info exists ::outline(die)]} {
    source [file join $here outline.tcl]
    set record [outline_record $block]
    foreach key {die core rows} {
        if {[dict get $record $key] ne $::outline($key)} {
            finding "$key differs from the recorded outline: [dict get $record $key], recorded $::outline($key)"
        } else {
            pass "$key as recorded"
        }
    }
    set recorded_macros {}
    foreach entry $::outline(macros) { dict set recorded_macros [lindex $entry 0] [lrange $entry 1 end] }
    set moved 0
    foreach entry [dict get $record macros] {
        set name [lindex $entry 0]
        if {![dict exists $recorded_macros $name]} {
            finding "macro $name is not in the recorded outline"
            incr moved
        } elseif {[lrange $entry 1 end] ne [dict get $recorded_macros $name]} {
            finding "macro $name at [lrange $entry 1 end], recorded [dict get $recorded_macros $name]"
            incr moved
        }
    }
    if {[llength [dict get $record macros]] != [dict size $recorded_macros]} {
        finding "[llength [dict get $record macros]] macros, recorded [dict size $recorded_macros]"
    } elseif {!$moved} {
        pass "[dict size $recorded_macros] macros at their recorded places"
    }
    set supplies [expr {$stage eq "placed" ? {} : {VDD VSS}}]
    set recorded_pins {}
    foreach entry $::outline(pins) {
        if {[lindex $entry 0] ni $supplies} { dict lappend recorded_pins [lindex $entry 0] [lrange $entry 1 end] }
    }
    set actual_pins {}
    foreach entry [dict get $record pins] { dict lappend actual_pins [lindex $entry 0] [lrange $entry 1 end] }
    set moved 0
    foreach name [lsort -unique [concat [dict keys $recorded_pins] [dict keys $actual_pins]]] {
        set actual [expr {[dict exists $actual_pins $name] ? [lsort [dict get $actual_pins $name]] : "none"}]
        set recorded [expr {[dict exists $recorded_pins $name] ? [lsort [dict get $recorded_pins $name]] : "none"}]
        if {$actual ne $recorded} {
            if {[incr moved] <= 10} { finding "pin $name moved: [lrange $actual 0 1], recorded [lrange $recorded 0 1]" }
        }
    }
    if {$moved > 10} { finding "[expr {$moved - 10}] more pins moved" }
    if {!$moved} { pass "[dict size $recorded_pins] pins at their recorded places" }
    if {$stage eq "placed"} {
        if {[dict get $record grid] ne $::outline(grid)} {
            finding "power grid differs from the recorded outline"
        } else {
            pass "power grid as recorded"
        }
    }
}

# Macros: groups, orientations, keep-outs
# Settings may name an orientation as DEF does (N, FS, FN, S) or as odb does (R0, MX, MY, R180).
set odb_orient {N R0 R0 R0 FS MX MX MX FN MY MY MY S R180 R180 R180}
set macros {}
foreach inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { lappend macros $inst } }
set grouped {}
foreach {name pattern orient} $floorplan(macros) {
    set found [lmap inst $macros { expr {[string match $pattern [$inst getName]] ? $inst : [continue]} }]
    if {[llength $found] != 1} {
        finding "macro $name ($pattern) matches [llength $found] instances"
        continue
    }
    set inst [lindex $found 0]
    set macro($name) $inst
    lappend grouped $inst
    set actual [$inst getOrient]
    if {$actual ne [dict get $odb_orient $orient]} {
        finding "macro $name is $actual, the floorplan says $orient"
    } else {
        pass "macro $name $orient"
    }
}
foreach inst $macros {
    if {$inst ni $grouped} { finding "macro [$inst getName] belongs to no floorplan group" }
}

set clearance $floorplan(macro_clearance)
proc gap {a b} {
    set x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    um [expr {max($x, $y)}]
}
set closest 1e9
foreach a $macros {
    set box [$a getBBox]
    foreach side [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
                      [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]] {
        set closest [expr {min($closest, [um $side])}]
        if {[um $side] < $clearance} {
            finding [format "macro %s is %.1f um from the core edge" [$a getName] [um $side]]
        }
    }
    foreach b $macros {
        if {$a eq $b || [$a getName] > [$b getName]} continue
        set distance [gap $box [$b getBBox]]
        set closest [expr {min($closest, $distance)}]
        if {$distance < $clearance} {
            finding [format "macros %s and %s are %.1f um apart" [$a getName] [$b getName] $distance]
        }
    }
}
pass [format "closest macro clearance %.1f um" $closest]

if {$stage eq "floorplan"} {
    if {$findings} {
        puts "floorplan check ($stage): $findings findings"
        exit 1
    }
    puts "floorplan check ($stage): passed"
    exit 0
}

# No standard cell in a keep-out
set intruders 0
set example ""
set reach [expr {round($floorplan(macro_halo) * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro_inst $macros {
        set keep [$macro_inst getBBox]
        if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
            [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
            incr intruders
            set example [$inst getName]
            break
        }
    }
}
if {$intruders} {
    finding "$intruders cells inside a macro keep-out, such as $example"
} else {
    pass "no cell within $floorplan(macro_halo) um of a macro"
}

# Taps: every cell within reach of a tap along both of its wells
# A well edge is the boundary between two rows; taps in either row tie it.
set taps {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $floorplan(tap_cell)} continue
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    dict lappend taps [$box yMin] $centre
    dict lappend taps [$box yMax] $centre
}
dict for {edge xs} $taps { dict set taps $edge [lsort -integer $xs] }
set reach_dbu [expr {$floorplan(tap_reach) * [$block getDbUnitsPerMicron]}]
proc nearest {sorted x} {
    set at [lsearch -sorted -integer -bisect $sorted $x]
    set best 1e12
    foreach index [list $at [expr {$at + 1}]] {
        if {$index >= 0 && $index < [llength $sorted]} {
            set best [expr {min($best, abs([lindex $sorted $index] - $x))}]
        }
    }
    return $best
}
set far 0
set example ""
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $floorplan(tap_cell)} continue
    incr cells
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach edge [list [$box yMin] [$box yMax]] {
        if {![dict exists $taps $edge] || [nearest [dict get $taps $edge] $centre] > $reach_dbu} {
            incr far
            set example [$inst getName]
            break
        }
    }
}
if {$far} {
    finding "$far of $cells cells are over $floorplan(tap_reach) um from a tap on a well, such as $example"
} else {
    pass "all $cells cells within $floorplan(tap_reach) um of a tap on both wells"
}

# Pins by edge
proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { return $box }
    }
    return ""
}
proc edge_of {box} {
    set die [[ord::get_db_block] getDieArea]
    if {[$box xMin] <= [$die xMin]} { return left }
    if {[$box xMax] >= [$die xMax]} { return right }
    if {[$box yMin] <= [$die yMin]} { return bottom }
    if {[$box yMax] >= [$die yMax]} { return top }
    return inside
}
set die [$block getDieArea]
set all_ports {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { lappend all_ports $bterm }
}
set claimed {}
foreach {group patterns edge how} $floorplan(pin_groups) {
    lassign $how kind first second
    set length [um [expr {$edge in {left right} ? [$die dy] : [$die dx]}]]
    switch $kind {
        centre { set range [list [expr {$length / 3.0}] [expr {2 * $length / 3.0}]] }
        corner { set range [list 0 [expr {$clearance + $first}]] }
        between {
            set low [um [expr {min([[$macro($first) getBBox] yMax], [[$macro($second) getBBox] yMax])}]]
            set high [um [expr {max([[$macro($first) getBBox] yMin], [[$macro($second) getBBox] yMin])}]]
            set range [list $low $high]
        }
    }
    set wrong {}
    set count 0
    foreach bterm $all_ports {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} { set hit 1 }
        }
        if {!$hit} continue
        lappend claimed $name
        incr count
        set box [pin_box $bterm]
        if {$box eq ""} {
            lappend wrong "$name (not placed)"
            continue
        }
        set along [um [expr {$edge in {left right} ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2}]]
        set layer [[$box getTechLayer] getName]
        if {[edge_of $box] ne $edge || $along < [lindex $range 0] || $along > [lindex $range 1]} {
            lappend wrong [format "%s (%s edge at %.0f um)" $name [edge_of $box] $along]
        } elseif {$layer ni $floorplan(pin_layers)} {
            lappend wrong "$name (on $layer)"
        }
    }
    if {!$count} {
        finding "pin group $group matches no port"
    } elseif {[llength $wrong]} {
        finding "pin group $group: [llength $wrong] of $count pins off the $edge edge stretch [lmap value $range { format %.0f $value }]: [lrange $wrong 0 4]"
    } else {
        pass [format "pin group %s: %d pins on the %s edge, %.0f to %.0f um" $group $count $edge {*}$range]
    }
}
foreach bterm $all_ports {
    if {[$bterm getName] ni $claimed} { finding "port [$bterm getName] is in no pin group" }
}

# Routing layers: signals on met1 to met4, met5 for the grid alone
set levels {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { dict set levels [$layer getName] [$layer getRoutingLevel] }
}
set low [dict get $levels $place(min_layer)]
set high [dict get $levels $place(max_layer)]
if {$place(min_layer) ne "met1" || $place(max_layer) ne "met4"} {
    finding "flow settings route signals on $place(min_layer) to $place(max_layer), not met1 to met4"
} else {
    pass "flow settings route signals on met1 to met4"
}
foreach layer $floorplan(pin_layers) {
    if {[dict get $levels $layer] < $low || [dict get $levels $layer] > $high} {
        finding "pins on $layer, outside the signal layers"
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > $high} { incr high_wires }
    }
}
if {$high_wires} { finding "$high_wires signal wire shapes above $place(max_layer)" }

# Scan chains
# Each chain is traced from its scan input through the SCD pins to its scan output, through buffers
# and lockup latches.
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?e?dfx|__s?dfr|__s?dfs|__s?dfb} $master]} {
        if {[$inst findITerm SCD] ne "NULL"} { lappend scan_flops [$inst getName] } else { lappend plain_flops [$inst getName] }
    }
}
if {[llength $plain_flops]} {
    finding "[llength $plain_flops] flops without scan, such as [lindex $plain_flops 0]"
}

proc next_links {net} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SCD"} {
            lappend found [list flop $inst]
        } elseif {$pin eq "D" && [string match *__dlxt* $master]} {
            lappend found [list latch $inst]
        } elseif {[regexp {__(buf|clkbuf)_} $master]} {
            lappend found {*}[next_links [[$inst findITerm X] getNet]]
        }
    }
    return $found
}
proc output_net {inst} {
    foreach pin {Q Q_N} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return NULL
}

set lengths {}
set chained {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
    set in [$block findBTerm "$scan(in_ports)\[$chain\]"]
    set out "$scan(out_ports)\[$chain\]"
    if {$in eq "NULL" || [$in getNet] eq "NULL"} {
        finding "scan input $chain drives nothing"
        continue
    }
    set net [$in getNet]
    set length 0
    set last ""
    set ended ""
    for {set step 0} {$step < 100000} {incr step} {
        set links [lmap link [next_links $net] {
            expr {[lindex $link 0] eq "port" && [lindex $link 1] ne $out ? [continue] : $link}
        }]
        if {[llength $links] != 1} {
            set ended "forks or stops after [llength $chained] flops at net [$net getName] ([llength $links] links)"
            break
        }
        lassign [lindex $links 0] kind object
        if {$kind eq "port"} { set ended done; break }
        if {$kind eq "flop"} {
            incr length
            set last [$object getName]
            lappend chained $last
        }
        set net [output_net $object]
        if {$net eq "NULL"} { set ended "no output net at [$object getName]"; break }
    }
    if {$ended ne "done"} {
        finding "scan chain $chain $ended"
        continue
    }
    if {[string match $scan(sync_first) $last]} { finding "scan chain $chain ends on the synchronizer stage $last" }
    lappend lengths $length
}
if {[llength $lengths] == $scan(chains)} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > $scan(length_spread)} {
        finding "scan chain lengths $lengths differ by $spread, more than $scan(length_spread)"
    } else {
        pass "$scan(chains) scan chains of $lengths flops"
    }
}
set unchained [expr {[llength $scan_flops] - [llength [lsort -unique $chained]]}]
if {$unchained} { finding "$unchained scan flops in no chain" }
if {[llength $chained] != [llength [lsort -unique $chained]]} { finding "a scan flop sits in two chains" }

if {$findings} {
    puts "floorplan check ($stage): $findings findings"
    exit 1
}
puts "floorplan check ($stage): passed"
exit 0
