# Insertion delay and skew of clk_core on the routed DEF, at every corner and mode
# Environment: CHECK_DEF, SETUP_DIR, PDK_ROOT, and optionally CHECK_MODES (mode and SDC pairs) and
# CHECK_MUTATE, a script run on the extracted design before it is timed (tests/cases/clock_tree_bad).
# Every finding is printed as FAIL; any finding or error exits with 1.

# Limits of the specification
set max_insertion 3.5
set max_skew 0.6

set corners {
    ss_100C_1v60 rules.openrcx.sky130A.max.calibre
    tt_025C_1v80 rules.openrcx.sky130A.nom.calibre
    ff_n40C_1v95 rules.openrcx.sky130A.min.calibre
}
set modes {func constraints/func.sdc shift constraints/shift.sdc}
if {[info exists env(CHECK_MODES)] && $env(CHECK_MODES) ne ""} { set modes $env(CHECK_MODES) }
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set findings 0
proc finding {text} {
    global findings
    puts "FAIL: $text"
    incr findings
}

foreach name {CHECK_DEF SETUP_DIR PDK_ROOT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
if {![file exists $env(CHECK_DEF)]} {
    puts "FAIL: $env(CHECK_DEF) does not exist"
    exit 1
}
set kit $env(PDK_ROOT)/sky130A
set cells_ref $kit/libs.ref/sky130_fd_sc_hd
source [file join $env(SETUP_DIR) cells.tcl]

# Design and views
read_lef $cells_ref/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells_ref/lef/sky130_fd_sc_hd.lef
foreach sram $srams { read_lef [file join $env(SETUP_DIR) $sram.lef] }
foreach {corner rules} $corners { read_liberty $cells_ref/lib/sky130_fd_sc_hd__$corner.lib }
set sram_views [lmap sram $srams { file join $env(SETUP_DIR) $sram.lib }]
foreach view $sram_views { read_liberty $view }
read_def $env(CHECK_DEF)
set block [ord::get_db_block]

set ::clock_tree_built 1
dict for {mode sdc} $modes {
    set_mode $mode
    foreach {corner rules} $corners {
        define_scene ${mode}_$corner -mode $mode -liberty [concat $cells_ref/lib/sky130_fd_sc_hd__$corner.lib $sram_views]
    }
    read_sdc $sdc
}

# Parasitics
# Each corner is extracted with the kit's own rules for it.
set spef_dir [file join [file dirname $env(CHECK_DEF)] clock_check]
file mkdir $spef_dir
foreach {corner rules} $corners {
    extract_parasitics -ext_model_file $kit/libs.tech/openlane/$rules
    set spef [file join $spef_dir $corner.spef]
    write_spef $spef
    foreach mode [dict keys $modes] { read_spef -corner ${mode}_$corner $spef }
}

if {[info exists env(CHECK_MUTATE)] && $env(CHECK_MUTATE) ne ""} {
    puts "note: the design is changed by $env(CHECK_MUTATE) before it is timed"
    source $env(CHECK_MUTATE)
}

# Tree cells
# Between each clock port and its sinks only clock buffers, clock inverters and clock gates may stand.
set tree_cells [concat $::cells(clock_buffers) $::cells(clock_inverters)]
proc tree_cells_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__sdlclkp_* $master]} {
            lappend found {*}[tree_cells_below [[$inst findITerm GCLK] getNet]]
        } elseif {[regexp {__(clk)?(buf|inv|dly|bufinv|bufbuf)} $master]} {
            lappend found $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[tree_cells_below [$output getNet]]
                }
            }
        }
    }
    return $found
}
foreach port {clk_core clk_cam hclk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        finding "no net on the clock port $port"
        continue
    }
    set inside [tree_cells_below [$bterm getNet]]
    set wrong [lmap inst $inside { expr {[[$inst getMaster] getName] in $tree_cells ? [continue] : $inst} }]
    puts [format "tree %-8s %5d cells" $port [llength $inside]]
    foreach inst [lrange $wrong 0 9] {
        finding "$port tree cell [$inst getName] is [[$inst getMaster] getName], no clock cell of drive 2 or more"
    }
    if {[llength $wrong] > 10} { finding "$port tree has [llength $wrong] such cells in all" }
}

# Sinks of clk_core: the registers and latches, and the clock pins of every macro
set sinks [all_registers -clock clk_core -clock_pins]
set macro_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input"] {
        if {[get_property [get_property $pin liberty_port] is_clock]} {
            lappend sinks $pin
            incr macro_pins
        }
    }
}
puts "sinks: [llength $sinks] of clk_core, $macro_pins of them macro clock pins"
if {$macro_pins == 0} { finding "no macro clock pin found" }

# Latency of each sink: the late arrival of the rising edge, with the SDC's derates
proc latency {scene pin} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
        error "no rising clk_core arrival at [get_full_name $pin] in $scene"
    }
    return $late
}

puts [format "%-20s %6s %10s %10s %10s  %s" scene sinks min_ns max_ns skew_ns latest]
dict for {mode sdc} $modes {
    foreach {corner rules} $corners {
        set scene ${mode}_$corner
        set earliest ""
        set latest ""
        foreach pin $sinks {
            if {[catch {latency $scene $pin} time]} {
                finding $time
                continue
            }
            if {$earliest eq "" || $time < [lindex $earliest 0]} { set earliest [list $time $pin] }
            if {$latest eq "" || $time > [lindex $latest 0]} { set latest [list $time $pin] }
        }
        if {$latest eq ""} continue
        set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
        puts [format "%-20s %6d %10.3f %10.3f %10.3f  %s" $scene [llength $sinks] [lindex $earliest 0] \
            [lindex $latest 0] $skew [get_full_name [lindex $latest 1]]]
        if {[lindex $latest 0] > $max_insertion} {
            finding [format "%s: insertion delay %.3f ns at %s, over %.1f ns" $scene [lindex $latest 0] \
                [get_full_name [lindex $latest 1]] $max_insertion]
        }
        if {$skew > $max_skew} {
            finding [format "%s: skew %.3f ns from %s to %s, over %.1f ns" $scene $skew \
                [get_full_name [lindex $earliest 1]] [get_full_name [lindex $latest 1]] $max_skew]
        }
    }
}

if {$findings} {
    puts "clock tree check: $findings findings"
    exit 1
}
puts "clock tree check: passed"
