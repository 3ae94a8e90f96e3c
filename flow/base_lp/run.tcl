# Stage runner of release 1.6
#   run by the layout tool (the `layout` call of base_lp/base_lp.mk), with BLP_STAGE naming the stage script
#
# Release 1.6 runs the base flow's stage scripts where they serve as they are, and its own floorplan and
# clock-tree scripts in flow/base_lp/. The shared set-up (flow/common.tcl with every file in
# flow/settings/) is read first, then flow/base_lp/settings/, which override it; the stage script then
# runs with its own line that reads the set-up taken out, so the set-up is read once. No file that the
# base stages read is changed. The wire values (BLP_RC) are read after the base's in read_constraints,
# so they replace every value it sets.

foreach name {BLP_STAGE BLP_RC} {
    if {![info exists env($name)] || $env($name) eq ""} {
        puts stderr "FLOW-ERROR: run.tcl: $name is not set"
        exit 1
    }
}
set ::blp_dir [file dirname [file normalize [info script]]]
set ::blp_stage $env(BLP_STAGE)
foreach file [list $::blp_stage $env(BLP_RC)] {
    if {![file exists $file]} {
        puts stderr "FLOW-ERROR: run.tcl: no file $file"
        exit 1
    }
}

source [file join [file dirname $::blp_dir] common.tcl]
foreach file [lsort [glob [file join $::blp_dir settings *.tcl]]] {
    if {[file tail $file] ne "rc_fitted.tcl"} { source $file }
}

rename read_constraints base_read_constraints
proc read_constraints {} {
    base_read_constraints
    source $::env(BLP_RC)
}

# The stage script, with its line that reads the set-up taken out. A flow script without such a line is
# not a stage script of this flow, and stops the run; the project's checks (checks/) that read only
# the settings files run as they are, with the set-up read before them.
set channel [open $::blp_stage r]
set text [read $channel]
close $channel
set pattern {(?n)^\s*source\s+\[file join [^\n]*common\.tcl\]\s*$}
if {![regsub $pattern $text "# (the set-up was read by flow/base_lp/run.tcl)" text] &&
    [lindex [file split $::blp_stage] 0] ne "checks"} {
    puts stderr "FLOW-ERROR: run.tcl: $::blp_stage does not read the common set-up"
    exit 1
}
info script $::blp_stage
eval $text
