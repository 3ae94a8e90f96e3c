# Scan enable reach: every mux-D scan flop's SCE pin is driven from the scan_en port through buffers and
# inverter pairs alone, so that with scan_en high in shift every one of them loads SCD and none loads D.
#   openroad -no_splash -exit checks/scan_enable_check.tcl, with CHECK_DEF, SETUP_DIR, PDK_ROOT and
#   optionally CHECK_MUTATE (a script run on the design before the check)

source [file join [file dirname [file normalize [info script]]] .. flow settings floorplan.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow settings scan.tcl]

foreach name {CHECK_DEF SETUP_DIR PDK_ROOT} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
set kit $env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
read_lef $kit/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
foreach macro $::floorplan(sram_masters) { read_lef [file join $env(SETUP_DIR) $macro.lef] }
read_def $env(CHECK_DEF)
set block [ord::get_db_block]
if {[info exists env(CHECK_MUTATE)] && $env(CHECK_MUTATE) ne ""} {
    puts "note: the design is changed by $env(CHECK_MUTATE) before the check"
    source $env(CHECK_MUTATE)
}

# Nets that carry scan_en: the port's net and the outputs of buffers and inverters fed from it, each
# with its polarity (plain, clock and delay buffers with input A and output X, inverters with A and Y;
# repair puts inverter pairs on the tree)
set port [$block findBTerm $::scan(enable_port)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "FAIL: no net on $::scan(enable_port)"
    exit 1
}
set polarity [dict create [$port getNet] 0]
set queue [list [$port getNet]]
set cells 0
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]} {
            set output [[$iterm getInst] findITerm X]
            set inverted [dict get $polarity $net]
        } elseif {[regexp {^sky130_fd_sc_hd__(inv|clkinv)_} $master]} {
            set output [[$iterm getInst] findITerm Y]
            set inverted [expr {![dict get $polarity $net]}]
        } else {
            continue
        }
        set next [$output getNet]
        if {$next eq "NULL" || [dict exists $polarity $next]} continue
        dict set polarity $next $inverted
        lappend queue $next
        incr cells
    }
}

set flops 0
set findings 0
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__s*df* [[$inst getMaster] getName]]} continue
    incr flops
    set sce [$inst findITerm SCE]
    set net [expr {$sce eq "NULL" ? "NULL" : [$sce getNet]}]
    if {$net eq "NULL" || ![dict exists $polarity $net] || [dict get $polarity $net]} {
        set name [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
        if {[incr findings] <= 10} { puts "FAIL: [$inst getName]/SCE is driven by $name, not by scan_en through buffers and inverter pairs" }
    }
}
if {$findings > 10} { puts "FAIL: [expr {$findings - 10}] more scan flops" }
if {!$flops} {
    puts "FAIL: no scan flop in $env(CHECK_DEF)"
    exit 1
}
if {$findings} {
    puts "scan enable check: $findings of $flops scan flops not reached"
    exit 1
}
puts "scan enable check: scan_en reaches the SCE pin of all $flops scan flops, through $cells buffers and inverters"
