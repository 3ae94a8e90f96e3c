# Synthesis with register clock gates, for the register gating trial of release 1.5
#   gatesyn tools/synth_gating.tcl
# As tools/synth.tcl, which it runs, with the register groups of CLOCK_GATING_GROUPS gated before
# synthesize: one register name pattern a line, "!" for registers left out. The gates come out with
# their test enable tied low; the release rewires it to scan_mode after synthesis.

if {![info exists env(CLOCK_GATING_GROUPS)] || $env(CLOCK_GATING_GROUPS) eq ""} {
    puts stderr "synth_gating.tcl: CLOCK_GATING_GROUPS is not set"
    exit 1
}
set file [open $env(CLOCK_GATING_GROUPS)]
set gating_groups {}
set gating_except {}
foreach line [split [read $file] \n] {
    set pattern [string trim [lindex [split $line #] 0]]
    if {[string index $pattern 0] eq "!"} {
        lappend gating_except [string trim [string range $pattern 1 end]]
    } elseif {$pattern ne ""} {
        lappend gating_groups $pattern
    }
}
close $file
if {![llength $gating_groups]} {
    puts stderr "synth_gating.tcl: no register group in $env(CLOCK_GATING_GROUPS)"
    exit 1
}

# Without -max_bits each enable's registers are split by the gate's drive, some 16 to a gate, and every
# gate gets a feed of its own in layout. Sets under 16 bits don't pay for a feed.
rename synthesize synthesize_ungated
proc synthesize {args} {
    set options [list -cells sky130_fd_sc_hd__sdlclkp_4 -min_bits 16 -max_bits 256]
    if {[llength $::gating_except]} { lappend options -except $::gating_except }
    set_clock_gating {*}$options {*}$::gating_groups
    puts "synth_gating.tcl: clock gating on [llength $::gating_groups] register groups,\
        [llength $::gating_except] patterns left out"
    synthesize_ungated {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
