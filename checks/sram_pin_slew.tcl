# Slew at every SRAM input pin of the routed block, at ss in each mode, against the project's limits
# Environment: CHECK_DEF (its extraction at ss lies beside it), SETUP_DIR, PDK_ROOT, and optionally
# CHECK_MODES (mode and SDC pairs) and CHECK_MUTATE, a script run on the timed design
# (tests/cases/sram_slew_bad). Every finding is printed as FAIL; any finding or error exits with 1.

source [file join [file dirname [info script]] .. flow settings sram_pins.tcl]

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
set spef [file rootname $env(CHECK_DEF)].ss.spef
foreach path [list $env(CHECK_DEF) $spef] {
    if {![file exists $path]} {
        puts "FAIL: $path does not exist"
        exit 1
    }
}
set cells_ref $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd

# Design and views
read_lef $cells_ref/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells_ref/lef/sky130_fd_sc_hd.lef
foreach sram $srams { read_lef [file join $env(SETUP_DIR) $sram.lef] }
set views [list $cells_ref/lib/sky130_fd_sc_hd__ss_100C_1v60.lib]
foreach sram $srams { lappend views [file join $env(SETUP_DIR) $sram.lib] }
foreach view $views { read_liberty $view }
read_def $env(CHECK_DEF)

set ::clock_tree_built 1
dict for {mode sdc} $modes {
    set_mode $mode
    define_scene ${mode}_ss -mode $mode -liberty $views
    read_sdc $sdc
}
foreach mode [dict keys $modes] { read_spef -corner ${mode}_ss $spef }

if {[info exists env(CHECK_MUTATE)] && $env(CHECK_MUTATE) ne ""} {
    puts "note: the design is changed by $env(CHECK_MUTATE) before it is timed"
    source $env(CHECK_MUTATE)
}

# SRAM input pins
set pins {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst ref_name] ni $srams} continue
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] ne "input"} continue
        set group [regsub {\[.*$} [get_property $pin lib_pin_name] ""]
        lappend pins [list $pin $group [expr {[regexp {^clk[0-9]$} $group] ? "clock" : "data"}]]
    }
}
set macros [llength [lsort -unique [lmap entry $pins { get_full_name [get_cells -of_objects [lindex $entry 0]] }]]]
puts "pins: [llength $pins] SRAM input pins on $macros macros"
if {$macros != 9} { finding "$macros SRAMs found, not 9" }

# Greatest slew, rising or falling, of one pin in one scene
proc pin_slew {scene pin} {
    with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
    set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
    if {[llength $values] == 0} { error "no slew at [get_full_name $pin] in $scene" }
    return [tcl::mathfunc::max {*}$values]
}

puts [format "%-10s %-8s %5s %9s %9s  %s" scene group pins limit_ns worst_ns pin]
dict for {mode sdc} $modes {
    set scene ${mode}_ss
    set worst {}
    foreach entry $pins {
        lassign $entry pin group kind
        if {[catch {pin_slew $scene $pin} slew]} {
            finding $slew
            continue
        }
        set limit $::sram_pin_slew($kind)
        if {$slew > $limit} {
            finding [format "%s: slew %.3f ns at %s, over %.2f ns" $scene $slew [get_full_name $pin] $limit]
        }
        if {![dict exists $worst $group] || $slew > [lindex [dict get $worst $group] 0]} {
            dict set worst $group [list $slew $pin $limit]
        }
        dict incr counted $scene,$group
    }
    foreach group [lsort [dict keys $worst]] {
        lassign [dict get $worst $group] slew pin limit
        puts [format "%-10s %-8s %5d %9.2f %9.3f  %s" $scene $group [dict get $counted $scene,$group] $limit $slew [get_full_name $pin]]
    }
}

if {$findings} {
    puts "SRAM pin slew check: $findings findings"
    exit 1
}
puts "SRAM pin slew check: passed"
