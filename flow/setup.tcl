#!/usr/bin/env tclsh
# Technology set-up for sky130hd, made from the installed kit at build time.
#   tclsh flow/setup.tcl OUTPUT_DIR
# Everything written here only removes cells, tightens the kit's views or states the project's own limits in them.

if {[llength $argv] != 1} {
    puts stderr "usage: setup.tcl OUTPUT_DIR"
    exit 2
}
set out [file normalize [lindex $argv 0]]
file mkdir $out

if {![info exists env(PDK_ROOT)]} {
    puts stderr "setup: PDK_ROOT is not set"
    exit 1
}
set kit [file join $env(PDK_ROOT) sky130A]
set cell_ref [file join $kit libs.ref sky130_fd_sc_hd]
set sram_ref [file join $kit libs.ref sky130_sram_macros]
set corner_lib [file join $cell_ref lib sky130_fd_sc_hd__ss_100C_1v60.lib]
set cell_lef [file join $cell_ref lef sky130_fd_sc_hd.lef]
set rc_rules [file join $kit libs.tech openlane rules.openrcx.sky130A.max.calibre]
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

proc slurp {path} {
    if {![file readable $path]} {
        puts stderr "setup: cannot read $path"
        exit 1
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# Cell classes
# Each rule is a pattern on the short cell name, the class and the reason. The first match wins.
#   logic     free for synthesis and every repair
#   hold      hold repair only
#   clock     clock tree (and free elsewhere)
#   scan      swapped in by the scan step; barred in synthesis
#   physical  placed by the flow (taps, fill, decap, antenna diodes); barred in synthesis and repair
#   excluded  never used
set rules {
    {dlygate*        hold     "delay cell, kept for hold repair so that setup repair and synthesis never slow a path with it"}
    {dlymetal*       hold     "delay cell, kept for hold repair so that setup repair and synthesis never slow a path with it"}
    {clkdlybuf*      hold     "clock delay buffer, kept for hold repair only"}
    {probe_p_*       excluded "probe point with metal on every layer, which blocks routing"}
    {probec_p_*      excluded "probe point with metal on every layer, which blocks routing"}
    {lpflow_*        excluded "low-power-flow cell (isolation, level shifter, keep-alive supply, bleeder); the block has one supply"}
    {macro_sparecell excluded "spare-cell macro, a fixed cluster of gates for metal ECOs"}
    {ebufn_*         excluded "three-state driver; the block has no three-state bus"}
    {einvn_*         excluded "three-state inverter; the block has no three-state bus"}
    {einvp_*         excluded "three-state inverter; the block has no three-state bus"}
    {dlclkp_*        excluded "clock gate without test enable; every gate must open under scan_en and scan_mode"}
    {clkinvlp_*      excluded "low-power clock inverter with weak drive, slow under the clock tree's loads"}
    {and2_0          excluded "its nitride poly cut lies too near the cell edge and breaks npc.2 beside some neighbours"}
    {o21ai_0         excluded "its nitride poly cut lies too near the cell edge and breaks npc.2 beside some neighbours"}
    {clkbuf_1        logic    "drive-1 clock buffer, too weak for the tree"}
    {clkinv_1        logic    "drive-1 clock inverter, too weak for the tree"}
    {clkbuf_*        clock    "clock buffer"}
    {clkinv_*        clock    "clock inverter"}
    {sdf*            scan     "mux-D scan flop, swapped in for the plain flop after the floorplan"}
    {sedf*           scan     "mux-D scan flop with enable, swapped in for edfxtp after the floorplan"}
    {tap*            physical "well tap, placed by tapcell"}
    {fill_*          physical "filler"}
    {decap_*         physical "decoupling capacitor, placed as fill"}
    {diode_*         physical "antenna diode, placed by antenna repair"}
    {*               logic    ""}
}

set liberty [slurp $corner_lib]
set names {}
foreach {match name} [regexp -all -inline {\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)\s*"?\s*\)} $liberty] {
    lappend names $name
}
set in_liberty [lsort -unique $names]
set lef_names {}
foreach {match name} [regexp -all -inline {\nMACRO\s+(\S+)} [slurp $cell_lef]] {
    lappend lef_names $name
}
set all_cells [lsort -unique [concat $in_liberty $lef_names]]
if {[llength $in_liberty] < 300} {
    puts stderr "setup: only [llength $in_liberty] cells read from $corner_lib"
    exit 1
}

set prefix sky130_fd_sc_hd__
foreach class {logic hold clock scan physical excluded} { set members($class) {} }
set table "cell\tclass\tin_liberty\treason\n"
foreach cell $all_cells {
    if {![string match ${prefix}* $cell]} continue
    set short [string range $cell [string length $prefix] end]
    foreach rule $rules {
        lassign $rule pattern class reason
        if {[string match $pattern $short]} break
    }
    lappend members($class) $cell
    set listed [expr {$cell in $in_liberty ? "yes" : "no"}]
    append table "$cell\t$class\t$listed\t$reason\n"
}
spill [file join $out cells.tsv] $table

# Cell lists for the flow
# Only cells that the corner's Liberty holds go into dont-use lists, so that no pattern matches nothing.
proc timed {cells} {
    global in_liberty
    lmap cell $cells { expr {$cell in $in_liberty ? $cell : [continue]} }
}
set barred_everywhere [timed $members(excluded)]
set lists [dict create \
    dont_use_synthesis [lsort [concat $barred_everywhere [timed $members(hold)] [timed $members(scan)] [timed $members(physical)]]] \
    dont_use_repair    [lsort [concat $barred_everywhere [timed $members(hold)] [timed $members(physical)]]] \
    dont_use_hold      [lsort [concat $barred_everywhere [timed $members(physical)]]] \
    hold_cells         [lsort [timed $members(hold)]] \
    clock_buffers      [lsort [lmap cell $members(clock) { expr {[string match *clkbuf_* $cell] ? $cell : [continue]} }]] \
    clock_inverters    [lsort [lmap cell $members(clock) { expr {[string match *clkinv_* $cell] ? $cell : [continue]} }]] \
    scan_cells         [lsort [timed $members(scan)]]]

set text "# Made by flow/setup.tcl from $corner_lib\n"
dict for {name cells} $lists {
    append text "set ::cells($name) {\n"
    foreach cell $cells { append text "    $cell\n" }
    append text "}\n"
    spill [file join $out $name.txt] "[join $cells \n]\n"
}
spill [file join $out cells.tcl] $text

# SRAM views
# The kit's Liberty puts a 0.04 ns max_transition on the address and mask pins, which no cell can drive
# across the macro's edge, so repair_design stops on it. The run-time copy drops that line and gives every
# input pin the project's limit instead (flow/settings/sram_pins.tcl), which repair then holds.
source [file join [file dirname [info script]] settings sram_pins.tcl]
set macro_pins {}
set limited_pins {}
foreach sram $srams {
    set lib_in [file join $sram_ref lib ${sram}_TT_1p8V_25C.lib]
    set lines [split [slurp $lib_in] \n]
    set copy {}
    set group ""
    set dropped 0
    foreach line $lines {
        if {[regexp {^\s*(?:bus|pin)\s*\(\s*([A-Za-z0-9_]+)} $line -> name]} { set group $name }
        if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;} $line]} {
            if {![regexp {^(addr|wmask)[0-9]$} $group]} {
                puts stderr "setup: unexpected 0.04 ns limit on $sram/$group"
                exit 1
            }
            lappend macro_pins "$sram/$group"
            incr dropped
            continue
        }
        lappend copy $line
        if {[regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
            set kind [expr {[regexp {^clk[0-9]$} $group] ? "clock" : "data"}]
            lappend copy "${indent}max_transition : $::sram_pin_slew($kind) ;"
            lappend limited_pins "$sram/$group $kind $::sram_pin_slew($kind)"
        }
    }
    if {$dropped == 0} {
        puts stderr "setup: no 0.04 ns limit found in $lib_in; the kit's view has changed"
        exit 1
    }
    spill [file join $out $sram.lib] [join $copy \n]

    # The LEF states no antenna gate area, so nets into the macro escape the antenna check.
    # Give every input pin the area of a small gate and let antenna repair protect it.
    set lef_in [file join $sram_ref lef $sram.lef]
    set count 0
    set lef [regsub -all {(\n(\s*)DIRECTION INPUT ;)} [slurp $lef_in] "\\1\n\\2ANTENNAGATEAREA 0.06 ;" ]
    set count [regexp -all {ANTENNAGATEAREA 0\.06} $lef]
    if {$count < 40} {
        puts stderr "setup: only $count input pins found in $lef_in"
        exit 1
    }
    spill [file join $out $sram.lef] $lef
}
spill [file join $out macro_pins.txt] "[join $macro_pins \n]\n"
spill [file join $out sram_pin_limits.txt] "[join $limited_pins \n]\n"
if {[llength $limited_pins] != 18} {
    puts stderr "setup: expected 9 input pin groups on each SRAM, found [llength $limited_pins] in all"
    exit 1
}

# Cell LEF
# The kit's diode_2 gives its DIODE pin a gate area as well as a diffusion area. The antenna check then
# counts every diode as gate, which dilutes the ratio at a small gate about fourfold, so repair stops
# early and sign-off, whose cell LEF has the diffusion area alone, finds the nets still over. The copy
# drops the gate area.
set cell_lef_text [slurp $cell_lef]
set diode_start [string first "\nMACRO sky130_fd_sc_hd__diode_2\n" $cell_lef_text]
set diode_end [string first "\nEND sky130_fd_sc_hd__diode_2\n" $cell_lef_text $diode_start]
if {$diode_start < 0 || $diode_end < 0} {
    puts stderr "setup: no diode_2 in $cell_lef"
    exit 1
}
set diode [string range $cell_lef_text $diode_start $diode_end]
set fixed [regsub -all {\n\s*ANTENNAGATEAREA [0-9.]+ ;} $diode "" diode_fixed]
if {$fixed != 1} {
    puts stderr "setup: expected one gate area on diode_2 in $cell_lef, found $fixed"
    exit 1
}
file mkdir [file join $out cells]
spill [file join $out cells sky130_fd_sc_hd.lef] [string replace $cell_lef_text $diode_start $diode_end $diode_fixed]

# Pre-route wire RC
# Per-layer values from the kit's OpenRCX rules at the max corner, which sign-off extracts the slow corner with.
# Resistance is the rule's own at minimum width. Capacitance is that of a minimum-width wire over the layer
# below with a neighbour one free track away on each side (two sides of coupling plus fringe).
# A fit to this block's own extraction replaces these numbers: flow/settings/rc_fitted.tcl wins when present.
set rules_text [slurp $rc_rules]
set layers {li1 met1 met2 met3 met4 met5}
set pitches {li1 0.46 met1 0.34 met2 0.46 met3 0.68 met4 0.92 met5 3.40}

proc rule_table {text level kind} {
    set start [string first "\nMetal $level $kind\n" $text]
    if {$start < 0} { return {} }
    set lines [split [string range $text $start+1 end] \n]
    if {![regexp {^DIST count ([0-9]+) width ([0-9.]+)} [lindex $lines 1] -> count width]} { return {} }
    list $width [lrange $lines 2 [expr {$count + 1}]]
}

set rc "# Made by flow/setup.tcl from [file tail $rc_rules]\n# units: kohm/um and pF/um, as the Liberty\n"
foreach layer $layers {
    set level [expr {[lsearch $layers $layer] + 1}]
    set below [expr {$level - 1}]
    lassign [rule_table $rules_text $level "RESOVER 0"] width resistance_rows
    lassign [rule_table $rules_text $level "OVER $below"] width over_rows
    if {![llength $resistance_rows] || ![llength $over_rows]} {
        puts stderr "setup: no rules for $layer (Metal $level) in $rc_rules"
        exit 1
    }
    set resistance [lindex [lindex $resistance_rows 0] 3]
    set spacing [expr {2 * [dict get $pitches $layer] - $width}]
    set best {}
    foreach row $over_rows {
        lassign $row distance coupling fringe
        if {$best eq "" || abs($distance - $spacing) < abs([lindex $best 0] - $spacing)} {
            set best $row
        }
    }
    lassign $best distance coupling fringe
    set capacitance [expr {2.0 * ($coupling + $fringe)}]
    append rc [format "set_layer_rc -layer %-4s -resistance %.4e -capacitance %.4e\n" $layer $resistance $capacitance]
}
spill [file join $out layer_rc.tcl] $rc

puts "setup: [llength $in_liberty] cells classified, [llength $macro_pins] macro pin limits dropped, [llength $limited_pins] set, RC for [llength $layers] layers"
