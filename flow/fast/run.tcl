# Stage runner of the speed grade (release 1.4)
#   run by the layout tool (the `layout` call of fast/fast.mk), with FAST_STAGE naming the stage script
#
# The shared set-up (flow/common.tcl with every file in flow/settings/) is read first, then the compact
# derivative's settings, whose outline the speed grade keeps, and then flow/fast/settings/, which
# override both. The stage script runs with its own line that reads the set-up taken out. The wire
# values (FAST_RC) are read after the base's in read_constraints, so they replace every value it sets.

foreach name {FAST_STAGE FAST_RC} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "FLOW-ERROR: run.tcl: $name is not set"
        exit 1
    }
}
set ::fast_dir [file dirname [file normalize [info script]]]
set ::fast_stage $env(FAST_STAGE)
foreach file [list $::fast_stage $env(FAST_RC)] {
    if {![file exists $file]} {
        puts stderr "FLOW-ERROR: run.tcl: no file $file"
        exit 1
    }
}

source [file join [file dirname $::fast_dir] common.tcl]
foreach folder [list [file join [file dirname $::fast_dir] compact settings] [file join $::fast_dir settings]] {
    foreach file [lsort [glob -nocomplain [file join $folder *.tcl]]] {
        if {[file tail $file] ne "rc_fitted.tcl"} { source $file }
    }
}

rename read_constraints base_read_constraints
proc read_constraints {} {
    base_read_constraints
    source $::env(FAST_RC)
}

# The stage script, with its line that reads the set-up taken out
set channel [open $::fast_stage r]
set text [read $channel]
close $channel
set pattern {(?n)^\s*source\s+\[file join [^\n]*common\.tcl\]\s*$}
if {![regsub $pattern $text "# (the set-up was read by flow/fast/run.tcl)" text] &&
    [lindex [file split $::fast_stage] 0] ne "checks"} {
    puts stderr "FLOW-ERROR: run.tcl: $::fast_stage does not read the common set-up"
    exit 1
}
# The shared scenes come with the speed grade's load_scenes (flow/fast/scenes.tcl) after them.
set scenes_line {(?n)^(\s*source\s+\[file join [^\n]*scenes\.tcl\]\s*)$}
regsub $scenes_line $text "\\1\nsource [file join $::fast_dir scenes.tcl]" text
info script $::fast_stage
eval $text
