# Release 1.2: connect the spare cells of the 1.1 block as the plan of eco/release_1_2/difference.py says
# Environment: as every stage, and BASE_DB (the 1.1 database), PLAN_TCL (the plan), ROUTE_NETS (the
# nets whose connections change, whose wires are taken off here) and ROUTE_LIST (those of them that
# held_route.tcl routes again).

source [file join [file dirname [info script]] .. .. flow common.tcl]
source $::env(PLAN_TCL)

load_views
read_db $::env(BASE_DB)
set block [ord::get_db_block]

proc odb_name {name} { regsub -all {([][])} $name {\\\1} }

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [odb_name $name]] }
    if {$net eq "NULL"} { fail "no net $name in the 1.1 block" }
    return $net
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [odb_name $name]] }
    if {$inst eq "NULL"} { fail "no instance $name in the 1.1 block" }
    return $inst
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "no pin $pin on [$inst getName]" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

# Pins of every net before the change
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] { dict set pins_before [$net getName] [net_pins $net] }

# Cells before the change
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# New nets and the tie cells' high outputs
foreach name $::rewire(new_nets) {
    if {[$block findNet $name] ne "NULL"} { fail "net $name exists already" }
    odb::dbNet_create $block $name
}
foreach pair $::rewire(high_ties) {
    lassign $pair tie net
    set inst [find_inst $tie]
    if {[[$inst findITerm HI] getNet] ne "NULL"} { fail "$tie HI is connected already" }
    $inst setDoNotTouch 0
    connect $inst HI [find_net $net]
}

# Spare cells
# A used spare loses its dont_touch. Each pin of it, inputs that the plan ties included, takes the
# plan's net, so that no input is left on the tie net by mistake.
foreach cell $::rewire(cells) {
    lassign $cell name pins
    set inst [find_inst $name]
    if {![string match spare_* $name] || ![$inst isDoNotTouch]} { fail "$name is not an unused spare cell" }
    $inst setDoNotTouch 0
    set planned [dict keys $pins]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            if {$pin ni $planned} { fail "the plan leaves $name/$pin unconnected" }
        }
    }
    dict for {pin net} $pins { connect $inst $pin [find_net $net] }
}

# Register pins
foreach item $::rewire(pins) {
    lassign $item name pin net
    connect [find_inst $name] $pin [find_net $net]
}

# Every changed net must still have exactly one driver and a load.
set channel [open $::env(ROUTE_NETS) r]
set route_names [lmap line [split [read $channel] \n] { expr {[string trim $line] eq "" ? [continue] : [string trim $line]} }]
close $channel
# A tie net whose loads all moved keeps its driver, unrouted, and is not routed again.
set routed_names {}
foreach name $route_names {
    set net [find_net $name]
    set drivers 0
    set inputs 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } elseif {[$iterm isInputSignal]} { incr inputs }
    }
    # A net that only gains a pin keeps its wiring, which the router extends. Any other keeps none.
    set before [expr {[dict exists $pins_before [$net getName]] ? [dict get $pins_before [$net getName]] : {}}]
    set kept 1
    foreach pin $before {
        if {$pin ni [net_pins $net]} { set kept 0 }
    }
    set wire [$net getWire]
    set keep_wires [expr {[info exists ::env(KEEP_WIRES)] && $::env(KEEP_WIRES)}]
    if {$wire ne "NULL" && !($kept && $keep_wires)} { odb::dbWire_destroy $wire }
    if {$drivers == 1 && $inputs == 0 && [string match spare_*_low $name]} {
        puts "rewire: $name is left without a load"
        continue
    }
    if {$drivers != 1 || $inputs == 0} { fail "$name has $drivers drivers and $inputs loads after the change" }
    lappend routed_names $name
}
set channel [open $::env(ROUTE_LIST) w]
puts $channel [join $routed_names \n]
close $channel

# No cell is added, removed, moved or resized.
set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} { fail "$name was added" }
    if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        fail "$name changed its cell or place"
    }
    incr count
}
if {$count != [dict size $cells_before]} { fail "cells removed: [expr {[dict size $cells_before] - $count}]" }

file mkdir [file dirname $::env(PATCHED_DEF)]
write_def $::env(PATCHED_DEF)
puts "rewire: [llength $::rewire(cells)] spare cells connected, [llength $::rewire(pins)] register pins moved,\
    [llength $routed_names] nets to route, $count cells unchanged"
