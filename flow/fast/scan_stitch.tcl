# Scan stitching by location, lockup latches and the scan_en tree, with each chain's ends beside its
# scan pins

source [file join [file dirname [info script]] .. common.tcl]

load_stage gpl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Clock root of a pin: the port (or the first cell that is no buffer, inverter or clock gate) that
# drives it, and whether the edge arrives inverted.
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list unclocked 0] }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list [$bterm getName] $inverted] }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} { return [list unclocked 0] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *sdlclkp* $master] || [string match *clkbuf* $master] || [string match *__buf_* $master]} {
            set net [[$cell findITerm [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]] getNet]
        } elseif {[string match *inv_* $master]} {
            set inverted [expr {!$inverted}]
            set net [[$cell findITerm A] getNet]
        } else {
            return [list "[$cell getName]/[[$driver getMTerm] getName]" $inverted]
        }
    }
    fail "clock trace too deep at [[$iterm getInst] getName]"
}

# Scan flops and their domains
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::cells(scan_cells)} continue
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm CLK_N]
        set falling 1
    }
    lassign [clock_root $clock_pin] root inverted
    if {$root eq "unclocked"} { fail "scan flop [$inst getName] has no clock" }
    set domain [list $root [expr {$falling ^ $inverted}]]
    lassign [$inst getLocation] x y
    dict set flops [$inst getName] [dict create inst $inst domain $domain x $x y $y]
}
puts "scan_stitch: [dict size $flops] scan flops"

# Units of the chain order
# A synchronizer's first stage feeds its own second stage and nothing else (its scan input still holds
# its own output here). The two are kept together, so that no chain ends on the first stage and no other
# flop reads it.
proc second_stage {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { fail "synchronizer [$inst getName] drives [llength $loads] pins, not one second stage" }
    set load [lindex $loads 0]
    set partner [[$load getInst] getName]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $::flops $partner]} {
        fail "synchronizer [$inst getName] drives $partner/[[$load getMTerm] getName], not a second stage"
    }
    return $partner
}
set units {}
set paired {}
dict for {name flop} $flops {
    if {![string match $::scan(sync_first) $name]} continue
    set partner [second_stage [dict get $flop inst]]
    if {[dict get $flops $partner domain] ne [dict get $flop domain]} {
        fail "synchronizer $name and its second stage $partner are clocked apart"
    }
    lappend paired $partner
    lappend units [list [dict get $flop domain] [dict get $flop x] [dict get $flop y] [list $name $partner]]
}
dict for {name flop} $flops {
    if {$name in $paired || [string match $::scan(sync_first) $name]} continue
    lappend units [list [dict get $flop domain] [dict get $flop x] [dict get $flop y] [list $name]]
}
set listed [llength [concat {*}[lmap unit $units { lindex $unit 3 }]]]
if {$listed != [dict size $flops]} {
    fail "chain units hold $listed of [dict size $flops] flops; a second stage lost its first"
}

# Order by location
# Flops are walked in bands of rows, west to east and back, so that each chain stays in one region.
set band [expr {round(100.0 * $dbu)}]
set domains {}
foreach unit $units { dict incr domains [lindex $unit 0] }
set domain_order [lmap {domain count} [lsort -stride 2 -index 1 -integer -decreasing $domains] { set domain }]
set walks {}
foreach domain $domain_order {
    set members [lmap unit $units { expr {[lindex $unit 0] eq $domain ? $unit : [continue]} }]
    set keyed [lmap unit $members {
        lassign $unit d x y names
        set row [expr {$y / $band}]
        list $row [expr {$row % 2 ? -$x : $x}] $names
    }]
    dict set walks $domain [lmap unit [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        list $domain [lindex $unit 2]
    }]
}
set main [lindex $domain_order 0]
set others [lrange $domain_order 1 end]

# Chain ends
# At 10.0 ns the scan ports leave 1.64 ns inside the block, so each chain starts on the clk_core flop
# nearest its scan_in pin and ends on the one nearest its scan_out pin. A chain starts on a flop
# without a load enable where there is one, since the enable flop's scan input needs 0.08 ns more
# setup at ss. An end flop further than scan(end_reach) from its pin is moved next to it; placement
# then legalizes it there.
proc pin_centre {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set reach [expr {round($::scan(end_reach) * $dbu)}]
set core [$block getCoreArea]
set ends {}
set taken {}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    foreach port [list "$::scan(in_ports)\[$chain\]" "$::scan(out_ports)\[$chain\]"] {
        lassign [pin_centre $port] px py
        set plain [string match "$::scan(in_ports)*" $port]
        set best ""
        foreach unit [dict get $walks $main] {
            set names [lindex $unit 1]
            if {[llength $names] != 1 || [lindex $names 0] in $taken} continue
            set master [[[dict get $flops [lindex $names 0] inst] getMaster] getName]
            if {$plain && ![string match *__sdfxtp_* $master]} continue
            set distance [expr {abs([dict get $flops [lindex $names 0] x] - $px) + abs([dict get $flops [lindex $names 0] y] - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance [lindex $names 0]] }
        }
        lassign $best distance name
        lappend taken $name
        dict set ends $port $name
        if {$distance > $reach} {
            set inst [dict get $flops $name inst]
            set x [expr {max([$core xMin], min($px, [$core xMax] - [[$inst getMaster] getWidth]))}]
            set y [expr {max([$core yMin], min($py, [$core yMax]))}]
            $inst setLocation $x $y
            dict set flops $name x $x
            dict set flops $name y $y
        }
        puts [format "scan_stitch: %-12s %s, %.0f um away" $port $name [expr {$distance / double($dbu)}]]
    }
}
dict set walks $main [lmap unit [dict get $walks $main] { expr {[lindex $unit 1 0] in $taken ? [continue] : $unit} }]

# Chains of near-equal length
# Every chain carries an eighth of each smaller domain between two pieces of the largest one
# (clk_core), so each chain starts and ends in clk_core, where the scan ports are timed, and every
# change of domain along it is a crossing that the constraints already bound.
set total [dict size $flops]
proc unit_size {unit} { llength [lindex $unit 1] }
proc slice_walk {walk chains} {
    set size 0
    foreach unit $walk { incr size [unit_size $unit] }
    set slices {}
    set current {}
    set done 0
    set index 0
    foreach unit $walk {
        set target [expr {round(double($size) * ($index + 1) / $chains)}]
        if {[llength $current] && $index < $chains - 1 &&
            abs($done + [unit_size $unit] - $target) > abs($done - $target)} {
            lappend slices $current
            set current {}
            incr index
        }
        lappend current $unit
        incr done [unit_size $unit]
    }
    lappend slices $current
    while {[llength $slices] < $chains} { lappend slices {} }
    return $slices
}
set other_slices [lmap domain $others { slice_walk [dict get $walks $domain] $::scan(chains) }]
set main_walk [dict get $walks $main]
set chains {}
set position 0
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    set middle {}
    foreach slices $other_slices { lappend middle {*}[lindex $slices $chain] }
    set target [expr {round(double($total) * ($chain + 1) / $::scan(chains)) - round(double($total) * $chain / $::scan(chains))}]
    set count 2
    foreach unit $middle { incr count [unit_size $unit] }
    set head {}
    while {$position < [llength $main_walk]} {
        set unit [lindex $main_walk $position]
        if {$chain < $::scan(chains) - 1 && [llength $head] &&
            abs($count + [unit_size $unit] - $target) > abs($count - $target)} break
        lappend head $unit
        incr count [unit_size $unit]
        incr position
    }
    set split [expr {[llength $head] / 2}]
    set first [list [list $main [list [dict get $ends "$::scan(in_ports)\[$chain\]"]]]]
    set last [list [list $main [list [dict get $ends "$::scan(out_ports)\[$chain\]"]]]]
    set units_of_chain [concat $first [lrange $head 0 [expr {$split - 1}]] $middle [lrange $head $split end] $last]
    set members {}
    foreach unit $units_of_chain {
        lassign $unit domain names
        foreach name $names { lappend members [list $domain $name] }
    }
    lappend chains $members
}
if {$position != [llength $main_walk]} { fail "scan stitching left [expr {[llength $main_walk] - $position}] clk_core units unchained" }

# Stitching
proc output_net {inst} {
    set pin [$inst findITerm Q]
    if {$pin eq "NULL"} { set pin [$inst findITerm Q_N] }
    return [$pin getNet]
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { fail "no port $name" }
    return $bterm
}

set lockups 0
set lengths {}
set record {}
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    set members [lindex $chains $chain]
    set source_net [[port_net "$::scan(in_ports)\[$chain\]"] getNet]
    if {$source_net eq "NULL"} {
        set source_net [odb::dbNet_create $block "scan_chain_${chain}_in"]
        [port_net "$::scan(in_ports)\[$chain\]"] connect $source_net
    }
    set previous ""
    foreach member $members {
        lassign $member domain name
        set inst [dict get $flops $name inst]
        if {$previous ne "" && [lindex $previous 0 0] ne [lindex $domain 0]} {
            # Lockup latch where the chain changes clock, clocked by the launching flop's clock so
            # that the capturing domain sees the bit half a cycle later. A change of edge alone on
            # one clock is a half-cycle path and needs none.
            set launch [dict get $flops [lindex $previous 1] inst]
            set launch_clock [[$launch findITerm [expr {[$launch findITerm CLK] eq "NULL" ? "CLK_N" : "CLK"}]] getNet]
            set cell $::scan(lockup_cell)
            if {[lindex $previous 0 1]} { set cell [string map {dlxtn dlxtp} $cell] }
            set latch [odb::dbInst_create $block [$db findMaster $cell] "scan_lockup_${chain}_$lockups"]
            lassign [$launch getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            [$latch findITerm D] connect $source_net
            [$latch findITerm [expr {$cell eq $::scan(lockup_cell) ? "GATE_N" : "GATE"}]] connect $launch_clock
            set latch_net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $latch_net
            set source_net $latch_net
            incr lockups
        }
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $source_net
        set source_net [output_net $inst]
        set previous $member
        lappend record [list $chain $name [lindex $domain 0]]
    }
    set last [lindex $members end 1]
    if {[string match $::scan(sync_first) $last]} { fail "chain $chain ends on the synchronizer stage $last" }

    # scan_out is tied low in the RTL; its tie cell goes once nothing else reads it.
    set out_port [port_net "$::scan(out_ports)\[$chain\]"]
    set tie_net [$out_port getNet]
    $out_port disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
        set loads [lmap iterm [$tie_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$tie_net getITerms] {
                set tie [$iterm getInst]
                set other [lmap pin [$tie getITerms] { expr {$pin ne $iterm && [$pin isOutputSignal] && [$pin getNet] ne "NULL" ? $pin : [continue]} }]
                if {![llength $other]} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $tie_net
        }
    }
    $out_port connect $source_net
    lappend lengths [llength $members]
}
puts "scan_stitch: chains of $lengths flops, $lockups lockup latches"

# scan_en tree
# Leaf buffers drive the SCE pins of one tile of flops each; a second level drives groups of leaves.
# Other loads of scan_en (the clock gates' test enable) stay on the port's net. Buffers that placement
# put on the net go first.
set enable_net [[port_net $::scan(enable_port)] getNet]
unset_dont_touch [get_nets [$enable_net getName]]
proc fanout_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[string match *inv_* [$master getName]]} { fail "inverter [$cell getName] on scan_en" }
        if {![string match *buf_* [$master getName]]} continue
        lappend found $cell {*}[fanout_buffers [[$cell findITerm X] getNet]]
    }
    return $found
}
set placed_buffers [fanout_buffers $enable_net]
if {[llength $placed_buffers]} {
    remove_buffers [lmap cell $placed_buffers { $cell getName }]
    set enable_net [[port_net $::scan(enable_port)] getNet]
}
set buffer_master [$db findMaster $::scan(enable_buffer)]
set tile [expr {round($::scan(enable_tile) * $dbu)}]
set tiles {}
foreach iterm [$enable_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SCE" || [[[$iterm getInst] getMaster] getName] ni $::cells(scan_cells)} continue
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $tile}] [expr {$y / $tile}]" $iterm
}

# A new buffer stands where its load nearest the loads' centre stands, which is a legal place.
proc nearest_load {iterms} {
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set cx [expr {$sx / [llength $iterms]}]
    set cy [expr {$sy / [llength $iterms]}]
    set best ""
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
    }
    lrange $best 1 2
}
proc add_buffer {name loads input_net} {
    global block buffer_master
    set buffer [odb::dbInst_create $block $buffer_master $name]
    lassign [nearest_load $loads] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "${name}_out"]
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    [$buffer findITerm X] connect $net
    [$buffer findITerm A] connect $input_net
    return [$buffer findITerm A]
}
set leaves {}
set count 0
foreach key [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $tiles]]] {
    lappend leaves [add_buffer "scan_enable_leaf_$count" [dict get $tiles $key] $enable_net]
    incr count
}
set groups 0
for {set first 0} {$first < [llength $leaves]} {incr first $::scan(enable_group)} {
    set members [lrange $leaves $first [expr {$first + $::scan(enable_group) - 1}]]
    add_buffer "scan_enable_trunk_$groups" $members $enable_net
    incr groups
}
puts "scan_stitch: scan_en drives $groups trunk buffers and $count leaf buffers"

set channel [open [file join $::report_dir stitch.chains.tsv] w]
puts $channel "chain\tflop\tclock"
foreach row $record { puts $channel [join $row \t] }
close $channel

# Legal placement, so that the design of the gpl target can be checked as it stands
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)
detailed_placement
check_placement -verbose -report_file_name [file join $::report_dir stitch.placement.rpt]

global_connect
check_supplies
check_timing_setup stitch
save_stage stitch 1
