# Metal-only ECO: route the listed nets of a patched DEF, with every other wire held in place

source [file join [file dirname [info script]] .. .. flow common.tcl]

foreach name {PATCHED_DEF ROUTE_NETS ROUTED_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
foreach name {PATCHED_DEF ROUTE_NETS} {
    if {![file readable $::env($name)]} { fail "cannot read $name ($::env($name))" }
}
set start [clock milliseconds]

# The session starts from the patched DEF, since reading the flow's database here crashes.
load_views
read_def $::env(PATCHED_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Top layer
set top_layer $::place(max_layer)
if {[info exists ::env(ROUTE_TOP_LAYER)] && $::env(ROUTE_TOP_LAYER) ne ""} { set top_layer $::env(ROUTE_TOP_LAYER) }
proc routing_level {name} {
    set layer [$::tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} { fail "$name is not a routing layer" }
    return [$layer getRoutingLevel]
}
set top_level [routing_level $top_layer]
if {$top_level < [routing_level $::place(min_layer)] || $top_level > [routing_level $::place(max_layer)]} {
    fail "ROUTE_TOP_LAYER $top_layer is outside the signal layers $::place(min_layer) to $::place(max_layer)"
}

# Listed nets
set channel [open $::env(ROUTE_NETS) r]
set names [lmap line [split [read $channel] \n] { expr {[string trim $line] eq "" ? [continue] : [string trim $line]} }]
close $channel
if {![llength $names]} { fail "$::env(ROUTE_NETS) lists no net" }
set listed {}
set faults {}
foreach name $names {
    set net [$block findNet $name]
    if {[dict exists $listed $name]} {
        lappend faults "$name is listed twice"
    } elseif {$net eq "NULL"} {
        lappend faults "$name is not a net of $::env(PATCHED_DEF)"
    } elseif {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        lappend faults "$name is a special or supply net"
    } elseif {[$net getITermCount] + [$net getBTermCount] < 2} {
        lappend faults "$name has fewer than two pins"
    } else {
        dict set listed $name $net
    }
}
if {[llength $faults]} { fail "cannot route the listed nets:\n  [join $faults "\n  "]" }

# Wiring that a listed net still carries is where the router starts from.
if {!([info exists ::env(KEEP_WIRES)] && $::env(KEEP_WIRES))} {
    dict for {name net} $listed {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}

proc via_boxes {via x y} {
    lmap box [$via getBoxes] {
        list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
}

proc overlap {a b} {
    lassign $a layer ax0 ay0 ax1 ay1
    lassign $b other bx0 by0 bx1 by1
    expr {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

# Pin shapes of the listed nets
set pin_shapes {}
dict for {name net} $listed {
    foreach iterm [$net getITerms] {
        set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        foreach pair [$iterm getGeometries] {
            lassign $pair layer rect
            lappend pin_shapes [list $pin [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
        }
    }
}

# Held nets
# Every other net becomes special, with each shape of its wire and each via as a special box, so that
# the router takes them as fixed. A regular net with wiring is only a starting point for the router,
# which moves it whatever its wire type or dont_touch says. Nets of a single pin are held as well,
# because the global router stops on a pin of theirs that lies above the top layer.
# A special wire is written to DEF as a path on its centre line, so a rectangle that is odd in both
# directions, which a path cannot give, goes in as two overlapping halves one unit narrower.
proc special_box {swire layer x0 y0 x1 y1} {
    if {($x1 - $x0) % 2 && ($y1 - $y0) % 2} {
        odb::dbSBox_create $swire $layer $x0 $y0 [expr {$x1 - 1}] $y1 NONE
        odb::dbSBox_create $swire $layer [expr {$x0 + 1}] $y0 $x1 $y1 NONE
    } else {
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
    }
}

# Cell pins lie on li1 and met1, which the grown copies leave out, so that no pin is covered.
set ::bloated_layers {met2 met3 met4}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held {}
set unwired {}
set near_pins {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $listed $name]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[$net getITermCount] + [$net getBTermCount] > 1} { lappend unwired $name }
        $net setSpecial
        dict set held $name $net
        continue
    }
    set bounds [$wire getBBox]
    foreach pin_shape $pin_shapes {
        lassign [lindex $pin_shape 1] layer x0 y0 x1 y1
        if {$x0 <= [$bounds xMax] && [$bounds xMin] <= $x1 && $y0 <= [$bounds yMax] && [$bounds yMin] <= $y1} {
            lappend near_pins $name
            break
        }
    }
    set rule [$net getNonDefaultRule]
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            continue
        }
        set layer [$shape getTechLayer]
        lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
        special_box $swire $layer $x0 $y0 $x1 $y1
        # A clock wire under a non-default rule also gets a copy grown by the rule's extra spacing,
        # which only this session sees, so that the router keeps the rule's spacing to it.
        if {$rule ne "NULL" && [$layer getName] in $::bloated_layers} {
            set layer_rule [$rule getLayerRule $layer]
            if {$layer_rule ne "NULL"} {
                set extra [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
                if {$extra > 0} {
                    special_box $swire $layer [expr {$x0 - $extra}] [expr {$y0 - $extra}] \
                        [expr {$x1 + $extra}] [expr {$y1 + $extra}]
                }
            }
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    dict set held $name $net
}
# An unlisted net with pins to join and no wiring would be routed here and dropped from the result.
if {[llength $unwired]} {
    fail "[llength $unwired] nets have two or more pins and no wiring but are not listed, such as [lrange $unwired 0 9]"
}

# A net that loses a pin to a listed net keeps its old wire on that pin unless it is listed as well, and
# the router then finds no way into the pin.
set covered {}
foreach name $near_pins {
    foreach swire [[dict get $held $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                set boxes [via_boxes $via {*}[$box getViaXY]]
            } else {
                set layer [[$box getTechLayer] getName]
                set boxes [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
            }
            foreach pin_shape $pin_shapes {
                foreach held_box $boxes {
                    if {[overlap $held_box [lindex $pin_shape 1]]} {
                        dict set covered "$name on [lindex $pin_shape 0]" 1
                    }
                }
            }
        }
    }
}
if {[dict size $covered]} {
    set lines [join [dict keys $covered] "\n  "]
    fail "held wiring lies on pins of listed nets, so the nets that lost these pins must be listed too:\n  $lines"
}
puts "held_route: [dict size $listed] nets to route, [dict size $held] nets held"

# Cells and held wiring, to show that routing left them alone
proc layout_signature {} {
    set cells 0
    set cell_sum 0
    foreach inst [$::block getInsts] {
        incr cells
        lassign [$inst getLocation] x y
        set cell_sum [expr {$cell_sum + $x + 3 * $y}]
    }
    set boxes 0
    set box_sum 0
    dict for {name net} $::held {
        if {![$net isSpecial] || [$net getWire] ne "NULL"} { return [list changed $name] }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                incr boxes
                set box_sum [expr {$box_sum + [$box xMin] + 3 * [$box yMin] + 5 * [$box xMax] + 7 * [$box yMax]}]
            }
        }
    }
    return [list cells $cells $cell_sum boxes $boxes $box_sum]
}
set before [layout_signature]

#
# Routing
#
# The detailed route depends on the thread count, so it is pinned here and a rerun gives the same wires
# whatever the command line asked for.
set threads 4
if {[info exists ::env(ROUTE_THREADS)] && $::env(ROUTE_THREADS) ne ""} { set threads $::env(ROUTE_THREADS) }
set_thread_count $threads

# Clock nets keep their own layers only when the top is the flow's own.
if {$top_layer eq $::place(max_layer)} {
    set_routing_layers -signal $::place(min_layer)-$top_layer -clock $::route(clock_layers)
} else {
    set_routing_layers -signal $::place(min_layer)-$top_layer
}
foreach {layer adjustment} $::route(layer_adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Where every spare of a cluster is used, the held wiring leaves the global router a track or two
# short at the cluster. The detailed router finds room there, and its violation count decides.
global_route -congestion_report_file [file join $::report_dir held_route.congestion.rpt] -allow_congestion -verbose

# The listed nets are dont_touch, so that antenna repair in the router adds no diode to them.
dict for {name net} $listed { $net setDoNotTouch 1 }
set violations [file join $::report_dir held_route.drc.rpt]
file delete $violations
# Violations that involve a listed net, and those between held shapes alone
proc count_violations {file} {
    set listed 0
    set held 0
    set sources ""
    foreach line [concat [split [read_report $file] \n] {{violation type: end}}] {
        if {[string match {violation type:*} [string trim $line]]} {
            if {$sources ne ""} {
                set hit 0
                foreach word [regexp -all -inline {net:\S+} $sources] {
                    if {[dict exists $::listed [string range $word 4 end]]} { set hit 1 }
                }
                if {$hit} { incr listed } else { incr held }
            }
            set sources ""
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> words]} {
            set sources [string trim $words]
            if {$sources eq ""} { set sources "none" }
        }
    }
    return [list $listed $held]
}

# A call that ends with a few violations left is followed by another, which starts from its wires.
for {set call 1} {$call <= 3} {incr call} {
    detailed_route -output_drc $violations -bottom_routing_layer $::place(min_layer) \
        -top_routing_layer $top_layer -droute_end_iter $::route(end_iteration) -verbose 1
    if {![file exists $violations]} { fail "the router wrote no violation report ($violations)" }
    lassign [count_violations $violations] drc_count held_count
    puts "held route: $drc_count routing violations on listed nets after call $call\
        ($held_count between held shapes, which the grown clock copies cause in this session only)"
    if {!$drc_count} break
}
dict for {name net} $listed { $net setDoNotTouch 0 }

#
# Checks
#
if {$drc_count} { fail "$drc_count routing violations left, see $violations" }

set after [layout_signature]
if {$after ne $before} { fail "routing changed cells or held wiring: $before before, $after after" }
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $listed [$net getName]]} {
        fail "the router wired [$net getName], which is not listed"
    }
}

set antenna_report [file join $::report_dir held_route.antenna.rpt]
set antennas [check_antennas -report_file $antenna_report]
if {$antennas} { fail "$antennas antenna violations on the routed nets, see $antenna_report" }

# Pins and wiring of each listed net must form one piece, by overlap on a layer and through vias.
proc find_root {parents node} {
    while {[dict get $parents $node] != $node} { set node [dict get $parents $node] }
    return $node
}

proc net_pieces {net} {
    set pieces {}
    foreach iterm [$net getITerms] {
        lappend pieces [lmap pair [$iterm getGeometries] {
            lassign $pair layer rect
            list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        }]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            lappend pieces [lmap box [$bpin getBoxes] {
                list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }]
        }
    }
    set pins [llength $pieces]
    $::shapes begin [$net getWire]
    while {[$::shapes next $::shape]} {
        if {[$::shape isVia]} {
            set via [$::shape getTechVia]
            if {$via eq "NULL"} { set via [$::shape getVia] }
            lappend pieces [via_boxes $via {*}[$::shape getViaXY]]
        } else {
            lappend pieces [list [list [[$::shape getTechLayer] getName] [$::shape xMin] [$::shape yMin] \
                [$::shape xMax] [$::shape yMax]]]
        }
    }
    return [list $pins $pieces]
}

proc open_pins {net} {
    lassign [net_pieces $net] pins pieces
    set parents {}
    for {set i 0} {$i < [llength $pieces]} {incr i} { dict set parents $i $i }
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        for {set j [expr {$i + 1}]} {$j < [llength $pieces]} {incr j} {
            set touch 0
            foreach a [lindex $pieces $i] {
                foreach b [lindex $pieces $j] {
                    if {[overlap $a $b]} {
                        set touch 1
                        break
                    }
                }
                if {$touch} break
            }
            if {$touch} { dict set parents [find_root $parents $i] [find_root $parents $j] }
        }
    }
    set root [find_root $parents 0]
    set open 0
    for {set i 0} {$i < [llength $pieces]} {incr i} {
        if {[find_root $parents $i] != $root} { incr open }
    }
    return [list $pins $open]
}

# Spacing of the clock rules
# Held wiring keeps the widths of its non-default rule, but the router sees no rule on special wiring
# and keeps only the layer's own spacing to it, so the routed nets are measured against the rule here.
proc rule_boxes {} {
    set boxes {}
    dict for {name net} $::held {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL"} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} continue
                set layer_rule [$rule getLayerRule [$box getTechLayer]]
                if {$layer_rule eq "NULL"} continue
                lappend boxes [list $name [[$box getTechLayer] getName] [$layer_rule getSpacing] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    return $boxes
}

proc spacing_faults {net boxes} {
    lassign [net_pieces $net] pins pieces
    set shapes [concat {*}[lrange $pieces $pins end]]
    set reach [tcl::mathfunc::max 0 {*}[lmap box $boxes { lindex $box 2 }]]
    set x0 [expr {[tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]] - $reach}]
    set y0 [expr {[tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 2 }]] - $reach}]
    set x1 [expr {[tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 3 }]] + $reach}]
    set y1 [expr {[tcl::mathfunc::max {*}[lmap shape $shapes { lindex $shape 4 }]] + $reach}]
    set faults {}
    foreach box $boxes {
        lassign $box name layer spacing bx0 by0 bx1 by1
        if {$bx0 > $x1 || $bx1 < $x0 || $by0 > $y1 || $by1 < $y0} continue
        foreach shape $shapes {
            lassign $shape other ax0 ay0 ax1 ay1
            if {$layer ne $other} continue
            set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
            set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
            if {$dx * $dx + $dy * $dy < $spacing * $spacing} { lappend faults "$name on $layer" }
        }
    }
    return [lsort -unique $faults]
}

# Summary
set rule_boxes [rule_boxes]
set wire_length 0
set via_count 0
set used {}
set faults {}
set rule_notes {}
dict for {name net} $listed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        lappend faults "$name has no wiring"
        continue
    }
    lassign [open_pins $net] pins open
    if {$open} { lappend faults "$name: $open of its pins and wire pieces are not joined to the rest" }
    # Where a pin of the net stands near a clock wire, the router can only keep the layer's own
    # spacing, so such places are reported rather than refused. The clock-tree check on the result
    # shows what they cost.
    foreach close [spacing_faults $net $rule_boxes] {
        lappend rule_notes "$name is closer to $close than its clock rule asks"
    }
    set wire_length [expr {$wire_length + [$wire getLength]}]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            incr via_count
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            foreach box [$via getBoxes] { dict set used [[$box getTechLayer] getName] 1 }
            if {[[$via getTopLayer] getRoutingLevel] > $top_level} { lappend faults "$name has a via above $top_layer" }
        } else {
            set layer [$shape getTechLayer]
            dict set used [$layer getName] 1
            if {[$layer getRoutingLevel] > $top_level} {
                lappend faults "$name has wire on [$layer getName], above $top_layer"
            }
        }
    }
}
if {[llength $faults]} { fail "routed nets fail their checks:\n  [join [lsort -unique $faults] "\n  "]" }
foreach line [lsort -unique $rule_notes] { puts "held route: note: $line" }

set layers {}
foreach layer [$tech getLayers] {
    if {[dict exists $used [$layer getName]]} { lappend layers [$layer getName] }
}
set dbu [$block getDbUnitsPerMicron]
file mkdir [file dirname $::env(ROUTED_DEF)]
write_def $::env(ROUTED_DEF)
puts "held_route: nets routed [dict size $listed], up to $top_layer, all pins joined"
puts [format "held_route: wire length %.1f um, %d vias" [expr {double($wire_length) / $dbu}] $via_count]
puts "held_route: layers used [join $layers {, }]"
puts "held_route: routing violations $drc_count, antenna violations $antennas,\
    clock rule spacing checked against [llength [lsort -unique [lmap box $rule_boxes { lindex $box 0 }]]] clock nets"
puts [format "held_route: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
