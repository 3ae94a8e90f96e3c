# Clock trees of release 1.6: the base flow's trees (flow/clock_tree.tcl, which 1.0 to 1.2 keep as it
# is), with the trunk from the southwest corner along the lane corridor, and leaf gates as release 1.5
# hangs them. A gate of ::clock(leaf_gates) in front of an SRAM hangs on the main tree like a register,
# with no trunk feed of its own (flow/base_lp/settings/clock.tcl). Run by flow/base_lp/run.tcl.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. scenes.tcl]

load_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock $::route(clock_layers)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)

proc is_gate {inst} { string match *__sdlclkp_* [[$inst getMaster] getName] }
proc is_leaf_gate {inst} {
    if {![is_gate $inst]} { return 0 }
    foreach pattern $::clock(leaf_gates) {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    return 0
}
proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} { fail "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no shape" }
    list $x $y
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}
proc new_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# clk_core sinks
# Before the tree the port's net reaches every register, latch, macro and clock gate directly; the
# registers behind a gate count at their own place. A gate of ::clock(leaf_gates) is a sink of the main
# tree like a register, with no feed of its own, and the macro pins behind it take the gate's delay.
set port [$block findBTerm clk_core]
set root_net [$port getNet]
set gates {}
set leaf_gates {}
set sinks {}
foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_leaf_gate $inst]} {
        lappend leaf_gates $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend sinks $load }
        }
    } elseif {[is_gate $inst]} {
        lappend gates $inst
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} { lappend sinks $load }
        }
    } elseif {[regexp {__(clk)?(buf|inv)} $master]} {
        fail "clk_core already has a buffer ([$inst getName]) before the tree"
    } else {
        lappend sinks $iterm
    }
}
set sum_x 0.0
set sum_y 0.0
foreach iterm $sinks {
    lassign [pin_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
}
set centre_x [expr {$sum_x / [llength $sinks]}]
set centre_y [expr {$sum_y / [llength $sinks]}]
puts [format "clock_tree: %d clk_core sinks, %d clock gates, centre at (%.0f, %.0f) um" \
    [llength $sinks] [llength $gates] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]

# Clock gate groups
# Registers of one gate are halved along the longer side until each half is small enough, and each
# macro clock pin behind a gate is a group of its own. Each group gets its own copy of the gate, which
# stands at the median of its sinks, so that the trees below the gates stay short.
proc split_sinks {points} {
    if {![llength $points]} { return {} }
    set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
    set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set span [expr {($width + $height) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {[llength $points] <= $::clock(gate_group_size) && $span <= $::clock(gate_group_span)} {
        return [list $points]
    }
    set sorted [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 $half-1]] [split_sinks [lrange $sorted $half end]]
}

proc median_location {iterms} {
    set xs [lsort -integer [lmap iterm $iterms { lindex [pin_location $iterm] 0 }]]
    set ys [lsort -integer [lmap iterm $iterms { lindex [pin_location $iterm] 1 }]]
    set middle [expr {[llength $xs] / 2}]
    list [lindex $xs $middle] [lindex $ys $middle]
}

# Leaf gates drive macro clock pins only. An SRAM's two clock pins lie at opposite corners of the
# macro, about 1 mm apart by wire, so each pin gets a copy of the gate at the pin, with the same enable
# and test enable, and both ports still see the same edges. The copies stay on the port's net as sinks
# of the main tree, and the tree builder counts the time behind them when it balances the tree.
set all_gates {}
set leaf_copies {}
foreach gate [concat $gates $leaf_gates] {
    set gated_net [[$gate findITerm GCLK] getNet]
    set registers {}
    set groups {}
    foreach iterm [$gated_net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend groups [list $iterm]
        } else {
            lappend registers [concat [pin_location $iterm] $iterm]
        }
    }
    if {[is_leaf_gate $gate] && [llength $registers]} {
        fail "leaf gate [$gate getName] drives registers, which need a tree of their own"
    }
    set groups [concat [lmap group [split_sinks $registers] { lmap point $group { lindex $point 2 } }] $groups]

    for {set index 0} {$index < [llength $groups]} {incr index} {
        set members [lindex $groups $index]
        if {$index == 0} {
            set copy $gate
        } else {
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_group$index"]
            foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
            set copy_net [new_net "[$gated_net getName]_group$index"]
            [$copy findITerm GCLK] connect $copy_net
            foreach iterm $members {
                $iterm disconnect
                $iterm connect $copy_net
            }
        }
        lassign [median_location $members] x y
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        if {[is_leaf_gate $gate]} {
            lappend leaf_copies $copy
        } else {
            lappend all_gates $copy
        }
    }
    puts "clock_tree: [$gate getName] drives [llength $groups] groups"
}
puts "clock_tree: [llength $leaf_gates] leaf gates in [llength $leaf_copies] copies"

# Trunk
# From the port the trunk runs inward to the core's mid-height and then east along the lane corridor,
# which the line-buffer channel keeps clear of macros, to the centre of the sinks.
set core [$block getCoreArea]
set offset [expr {$::clock(port_offset) * $dbu}]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set start_x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2.0, [$core xMin] + $offset), [$core xMax] - $offset)}]
set start_y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2.0, [$core yMin] + $offset), [$core yMax] - $offset)}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
set waypoints [list [list $start_x $start_y] [list $start_x $middle_y] [list $centre_x $middle_y] [list $centre_x $centre_y]]

set lengths {}
foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    lappend lengths [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
set length [tcl::mathop::+ {*}$lengths]
set count [expr {2 * int(ceil(($length / ($::clock(trunk_spacing) * $dbu) + 1) / 2.0))}]

proc along {waypoints lengths distance} {
    foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] leg $lengths {
        if {$distance <= $leg || $to eq [lindex $waypoints end]} {
            set share [expr {$leg > 0 ? min($distance / $leg, 1.0) : 0.0}]
            return [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
                         [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        }
        set distance [expr {$distance - $leg}]
    }
}

set sink_pins [$root_net getITerms]
set net $root_net
set trunk {}
for {set index 0} {$index < $count} {incr index} {
    lassign [along $waypoints $lengths [expr {$length * $index / ($count - 1)}]] x y
    set inverter [new_cell $::clock(trunk_cell) clk_core_trunk_$index $x $y]
    [$inverter findITerm A] connect $net
    set net [new_net clk_core_trunk_${index}_out]
    [$inverter findITerm Y] connect $net
    lappend trunk $inverter
}

# Main branch delay
# The gated groups sit behind their feeds and gates, 0.1 to 0.35 ns after the latest register of the
# main tree on the base trunk. Pairs of trunk inverters at the trunk's end, on the main branch alone,
# hold the main tree back by about that much; the gate feeds still leave before them.
lassign [[lindex $trunk end] getLocation] end_x end_y
set main_delay {}
for {set index 0} {$index < 2 * $::clock(main_delay_pairs)} {incr index} {
    set inverter [new_cell $::clock(trunk_cell) clk_core_main_delay_$index $end_x $end_y]
    [$inverter findITerm A] connect $net
    set net [new_net clk_core_main_delay_${index}_out]
    [$inverter findITerm Y] connect $net
    lappend main_delay $inverter
}

set main_net $net
foreach iterm $sink_pins {
    $iterm disconnect
    $iterm connect $main_net
}
puts [format "clock_tree: trunk of %d %s over %.0f um, %d more on the main branch" $count $::clock(trunk_cell) \
    [expr {$length / $dbu}] [llength $main_delay]]

# Gate feeds
# The gates leave the trunk beside its last inverter, through an inverter of their own and one buffer
# for each gate, so that the tree builder sees them as the roots of trees and never as deep sinks.
# A feed longer than the trunk spacing gets repeaters on the way.
lassign [[lindex $trunk end] getLocation] end_x end_y
set feed_inverter [new_cell $::clock(trunk_cell) clk_core_gate_trunk $end_x $end_y]
[$feed_inverter findITerm A] connect [[[lindex $trunk end] findITerm A] getNet]
set feed_net [new_net clk_core_gate_trunk_out]
[$feed_inverter findITerm Y] connect $feed_net
set feeds {}
set feed_buffers {}
set index 0
foreach gate $all_gates {
    lassign [$gate getLocation] gate_x gate_y
    set distance [expr {abs($gate_x - $end_x) + abs($gate_y - $end_y)}]
    set stages [expr {1 + int($distance / ($::clock(trunk_spacing) * $dbu))}]
    set net $feed_net
    for {set stage 0} {$stage < $stages} {incr stage} {
        set share [expr {double($stage) / $stages}]
        set buffer [new_cell $::clock(feed_cell) clk_core_gate_feed_${index}_$stage \
            [expr {$end_x + $share * ($gate_x - $end_x)}] [expr {$end_y + $share * ($gate_y - $end_y)}]]
        lappend feed_buffers $buffer
        [$buffer findITerm A] connect $net
        set net [new_net clk_core_gate_feed_${index}_${stage}_out]
        [$buffer findITerm X] connect $net
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $net
    lappend feeds $net
    incr index
}

detailed_placement
foreach inst [concat $trunk $main_delay $feed_inverter $feed_buffers $all_gates] { $inst setDoNotTouch 1 }
foreach inst [concat $trunk $main_delay] { [[$inst findITerm A] getNet] setDoNotTouch 1 }

# Trees
# Only clock buffers and inverters without drive 1 may enter the tree: the tree builder also takes plain
# buffers from the library, so they are barred while it runs. Options of the builder's own, which keep
# skew on purpose out of the trees, come from the tool layer (CLOCK_TREE_OPTIONS).
set builder_options [expr {[info exists ::env(CLOCK_TREE_OPTIONS)] ? $::env(CLOCK_TREE_OPTIONS) : ""}]
set clock_cells [concat $::cells(clock_buffers) $::cells(clock_inverters)]
set barred [get_lib_cells {*/sky130_fd_sc_hd__buf_* */sky130_fd_sc_hd__inv_* */sky130_fd_sc_hd__bufbuf_*
    */sky130_fd_sc_hd__bufinv_* */sky130_fd_sc_hd__clkbuf_1 */sky130_fd_sc_hd__clkinv_1}]
set_dont_use $barred
estimate_parasitics -placement

set gated_nets [lmap gate $all_gates { [[$gate findITerm GCLK] getNet] getName }]
clock_tree_synthesis -clk_nets $gated_nets -buf_list $clock_cells {*}$builder_options
set other_roots [lmap name {clk_cam hclk} { [[$block findBTerm $name] getNet] getName }]
clock_tree_synthesis -clk_nets [concat [$main_net getName] $other_roots] -buf_list $clock_cells {*}$builder_options
report_cts -out_file [file join $::report_dir cts.tree.rpt]
set ::clock_tree_built 1
read_constraints

# Balance
# Each group starts at a root net: the end of the trunk for the registers without a gate, and the feed
# of each gate. A group whose earliest sink is more than the budget ahead of the latest sink of clk_core
# gets a clock buffer in front of its first cells, round by round. The pad stands at its loads, because
# a small buffer at the far end of a feed wire would slow the edge far more than it is meant to.
proc group_sinks {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_gate $inst]} {
            lappend found {*}[group_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {__clk(buf|inv)_} $master] && [[$iterm getMTerm] getName] eq "A"} {
            lappend found {*}[group_sinks [[$inst findITerm [expr {[string match *clkinv* $master] ? "Y" : "X"}]] getNet]]
        } else {
            lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

proc group_latency {net} {
    set times [lmap name [group_sinks $net] { get_property [get_pins $name] arrival_max_rise }]
    list [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set roots [concat [list [$main_net getName]] [lmap net $feeds { $net getName }]]
# A pad can't go in front of a dont_touch gate, so the gates are free while the pads go in.
foreach inst $all_gates { $inst setDoNotTouch 0 }
set pads 0
for {set round 0} {$round <= $::clock(pad_rounds)} {incr round} {
    estimate_parasitics -placement
    set latest 0.0
    set latency {}
    foreach root $roots {
        dict set latency $root [group_latency [$block findNet $root]]
        set latest [expr {max($latest, [lindex [dict get $latency $root] 2])}]
    }
    # The main net is never padded. Its pad would drive the top of the whole ungated tree, which put
    # a nanosecond on all 4,500 of its sinks, so only the gate feeds are moved.
    set early [dict keys [dict filter $latency script {root times} {
        expr {$root ne [$main_net getName] && [lindex $times 1] < $latest - $::clock(skew_budget)}
    }]]
    puts [format "clock_tree: balance round %d, sinks from %.3f to %.3f ns, %d groups early" $round \
        [tcl::mathfunc::min {*}[lmap times [dict values $latency] { lindex $times 1 }]] $latest [llength $early]]
    if {![llength $early] || $round == $::clock(pad_rounds)} break
    foreach root $early {
        set net [$block findNet $root]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        lassign [pin_location [lindex $loads 0]] x y
        set names [lmap iterm $loads { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
        insert_buffer -buffer_cell $::clock(pad_cell) -load_pins [get_pins $names] \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name clk_core_pad_$pads -net_name clk_core_pad_$pads
        incr pads
    }
}
unset_dont_use $barred
foreach inst $all_gates { $inst setDoNotTouch 1 }

set channel [open [file join $::report_dir cts.clock_groups.rpt] w]
puts $channel [format "%-44s %6s %8s %8s" root sinks min_ns max_ns]
dict for {root times} $latency {
    puts $channel [format "%-44s %6d %8.3f %8.3f" $root {*}$times]
}
close $channel
puts [format "clock_tree: %d pad buffers, clk_core latest sink at %.3f ns" $pads $latest]

detailed_placement
check_placement -verbose -report_file_name [file join $::report_dir cts.placement.rpt]
global_connect
check_supplies
check_timing_after_tree cts
save_stage cts
