# Stage runner of the compact derivative (release 1.3)
#   run by the layout tool (the `layout` call of tools/tools.mk), with COMPACT_STAGE naming the stage script
#
# The derivative runs the base flow's stage scripts where they serve as they are, and its own floorplan,
# clock-tree and spare-cell scripts in flow/compact/. The shared set-up (flow/common.tcl with every file
# in flow/settings/) is read first, then the derivative's settings in flow/compact/settings/, which
# override it; the stage script then runs with its own line that reads the set-up taken out, so the
# set-up is read once. No file that the base stages read is changed.
#
# Wire values: the base set-up reads flow/settings/rc_fitted.tcl in read_constraints. The derivative's
# values (COMPACT_RC, its own fit in flow/compact/settings/rc_fitted.tcl, or the base's fit for a first
# trial) are read after it, so they replace every value that the base's fit sets.

foreach name {COMPACT_STAGE COMPACT_RC} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "FLOW-ERROR: run.tcl: $name is not set"
        exit 1
    }
}
set ::compact_dir [file dirname [file normalize [info script]]]
set ::compact_stage $env(COMPACT_STAGE)
if {![file exists $::compact_stage]} {
    puts stderr "FLOW-ERROR: run.tcl: no stage script $::compact_stage"
    exit 1
}
if {![file exists $env(COMPACT_RC)]} {
    puts stderr "FLOW-ERROR: run.tcl: no wire values $env(COMPACT_RC)"
    exit 1
}

source [file join [file dirname $::compact_dir] common.tcl]
foreach file [lsort [glob [file join $::compact_dir settings *.tcl]]] {
    if {[file tail $file] ne "rc_fitted.tcl"} { source $file }
}

rename read_constraints base_read_constraints
proc read_constraints {} {
    base_read_constraints
    source $::env(COMPACT_RC)
}

# The stage script, with its line that reads the set-up taken out. A flow script without such a line is
# not a stage script of this flow, and stops the run; the project's checks (checks/) that read only
# the settings files run as they are, with the set-up read before them.
set channel [open $::compact_stage r]
set text [read $channel]
close $channel
set pattern {(?n)^\s*source\s+\[file join [^\n]*common\.tcl\]\s*$}
if {![regsub $pattern $text "# (the set-up was read by flow/compact/run.tcl)" text] &&
    [lindex [file split $::compact_stage] 0] ne "checks"} {
    puts stderr "FLOW-ERROR: run.tcl: $::compact_stage does not read the common set-up"
    exit 1
}
info script $::compact_stage
eval $text
