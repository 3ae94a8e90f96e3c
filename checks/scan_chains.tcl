# Scan chains of the routed DEF, traced from each scan_in port to its scan_out port
# Environment: CHECK_DEF, CHECK_OUT, CHECK_RECORD (the chains as stitched), SETUP_DIR, PDK_ROOT, and
# optionally CHECK_MUTATE. Writes CHECK_OUT/himalia_scl.v for the shift test and CHECK_OUT/chains.args
# with the length of each chain. Any finding or error exits with 1.

set here [file dirname [file normalize [info script]]]
source [file join [file dirname $here] flow settings scan.tcl]
source [file join [file dirname $here] flow settings floorplan.tcl]

set findings 0
proc finding {text} {
    global findings
    puts "FAIL: $text"
    incr findings
}

foreach name {CHECK_DEF CHECK_OUT CHECK_RECORD SETUP_DIR PDK_ROOT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach file [list $env(CHECK_DEF) $env(CHECK_RECORD)] {
    if {![file exists $file]} {
        puts "FAIL: $file does not exist"
        exit 1
    }
}
source [file join $env(SETUP_DIR) cells.tcl]

set cells_ref $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $cells_ref/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells_ref/lef/sky130_fd_sc_hd.lef
foreach sram $::floorplan(sram_masters) { read_lef [file join $env(SETUP_DIR) $sram.lef] }
read_liberty $cells_ref/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
if {[info exists env(CHECK_MUTATE)] && $env(CHECK_MUTATE) ne ""} {
    puts "note: the design is changed by $env(CHECK_MUTATE) before the trace"
    source $env(CHECK_MUTATE)
}

# The chains as stitched, flop by flop
set record {}
set channel [open $env(CHECK_RECORD) r]
gets $channel
while {[gets $channel line] >= 0} {
    lassign [split $line \t] chain flop
    dict lappend record $chain $flop
}
close $channel

# Next stops of a chain from a net
# A stop is the scan input of a scan flop, the data input of a lockup latch (of any drive, since repair
# may resize it) or a scan_out port. Buffers and inverters, repair and hold cells among them, are passed
# through; other loads and ports are the functional fan-out of a flop and are left alone.
set latch_pattern [regsub {_[0-9]+$} [string map {dlxtn dlxt?} $::scan(lockup_cell)] {_*}]
proc stops {net inversions} {
    global latch_pattern
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match "$::scan(out_ports)\\\[*" [$bterm getName]]} {
            lappend found [list port [$bterm getName] $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$master in $::cells(scan_cells) && $pin eq "SCD"} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match $latch_pattern $master] && $pin eq "D"} {
            lappend found [list latch $inst $inversions]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|dlybuf)} $master] && $pin eq "A"} {
            set inverting [regexp {__(clk)?inv_} $master]
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[stops [$output getNet] [expr {$inversions + $inverting}]]
                }
            }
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

set scan_total 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::cells(scan_cells)} { incr scan_total }
}

set seen {}
set lengths {}
set traced 0
for {set chain 0} {$chain < $::scan(chains)} {incr chain} {
    set in_port [$block findBTerm "$::scan(in_ports)\[$chain\]"]
    set out_name "$::scan(out_ports)\[$chain\]"
    if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
        finding "chain $chain: no net on $::scan(in_ports)\[$chain\]"
        continue
    }
    set net [$in_port getNet]
    set flops {}
    set latches 0
    set inversions 0
    set ended ""
    while {$ended eq ""} {
        set next [stops $net 0]
        if {[llength $next] != 1} {
            set ended "forks or stops after [llength $flops] flops ([llength $next] next stops)"
            break
        }
        lassign [lindex $next 0] kind object inverted
        incr inversions $inverted
        switch $kind {
            port {
                if {$object ne $out_name} { set ended "ends on $object" } else { set ended done }
            }
            flop {
                set name [$object getName]
                if {[dict exists $seen $name]} {
                    set ended "reaches $name a second time"
                    break
                }
                dict set seen $name $chain
                lappend flops $name
                set net [output_net $object]
            }
            latch {
                incr latches
                set net [[$object findITerm Q] getNet]
            }
        }
        if {$net eq "NULL"} { set ended "stops at an unconnected output after [llength $flops] flops" }
    }
    if {$ended ne "done"} {
        finding "chain $chain $ended"
        continue
    }
    incr traced [llength $flops]
    puts [format "chain %d: %d flops, %d lockup latches, %d inversions" $chain [llength $flops] $latches $inversions]
    set stitched [expr {[dict exists $record $chain] ? [dict get $record $chain] : {}}]
    if {$flops ne $stitched} {
        finding "chain $chain differs from the stitched chain ([llength $stitched] flops)"
    }
    lappend lengths "+chain_length$chain=[llength $flops]"
}
puts "scan chains: [llength $lengths] traced, $traced of $scan_total scan flops"
if {$traced != $scan_total} { finding "[expr {$scan_total - $traced}] scan flops are in no chain" }

file mkdir $env(CHECK_OUT)
set channel [open [file join $env(CHECK_OUT) chains.args] w]
puts $channel [join $lengths \n]
close $channel
set physical [get_lib_cells {*/sky130_fd_sc_hd__tapvpwrvgnd_1 */sky130_fd_sc_hd__fill_* */sky130_fd_sc_hd__decap_*}]
write_verilog -remove_cells $physical [file join $env(CHECK_OUT) [$block getName].v]

if {$findings} {
    puts "scan trace: $findings findings"
    exit 1
}
