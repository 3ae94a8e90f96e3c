# Scan flops: every flop becomes its mux-D twin, then the floorplan is measured

source [file join [file dirname [info script]] common.tcl]

load_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# The twins have two more pins (SCD, SCE), so odb can't swap the master in place: each flop is
# made anew under its own name, on the same nets, and the old one is removed.
# Until the chains are stitched, SCE sits on scan_en and SCD on the flop's own output, so that no scan
# pin floats and every endpoint stays timed.
set enable_net [[$block findBTerm $::scan(enable_port)] getNet]
if {$enable_net eq "NULL"} { fail "port $::scan(enable_port) has no net" }
set swapped 0
set missing {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin_name [scan_twin [$master getName]]
    if {$twin_name eq ""} continue
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        lappend missing [$master getName]
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend connections [[$iterm getMTerm] getName] $net }
    }
    $inst rename "${name}__replaced"
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        set iterm [$scan_inst findITerm $pin]
        if {$iterm eq "NULL"} { fail "$twin_name has no pin $pin for $name" }
        $iterm connect $net
    }
    odb::dbInst_destroy $inst
    [$scan_inst findITerm SCE] connect $enable_net
    set output [$scan_inst findITerm Q]
    if {$output eq "NULL"} { set output [$scan_inst findITerm Q_N] }
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}__scan_q"]
    }
    [$scan_inst findITerm SCD] connect [$output getNet]
    incr swapped
}
if {[llength $missing]} { fail "flops without a scan twin: [lsort -unique $missing]" }
puts "scan_replace: $swapped flops made scan flops"

# Placement would otherwise rebuffer scan_en, which is constant in the functional constraints, and may
# hand its loads to an equal constant net. The stitching step builds the real tree.
set_dont_touch [get_nets [$enable_net getName]]

# Utilization on the scan netlist: cells with taps and macros over the core
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$used / $core_area}]
set channel [open [file join $::report_dir scan.utilization.rpt] w]
puts $channel [format "core_area_um2 %.1f\nused_area_um2 %.1f\nutilization %.4f" $core_area $used $utilization]
close $channel
puts [format "scan_replace: utilization %.1f%% of %.3f mm2" [expr {100 * $utilization}] [expr {$core_area / 1e6}]]
if {abs($utilization - $::floorplan(utilization)) > $::floorplan(tolerance)} {
    fail [format "utilization %.1f%% is off the %.0f%% target" [expr {100 * $utilization}] [expr {100 * $::floorplan(utilization)}]]
}

check_timing_setup scan
save_stage scan
