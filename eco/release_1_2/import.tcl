# Release 1.2: the spliced DEF as the final database and netlist
# Environment: as every stage, and FINAL_DEF (the spliced DEF, which stays the layout's own file).

source [file join [file dirname [info script]] .. .. flow common.tcl]

load_views
read_def $::env(FINAL_DEF)
set block [ord::get_db_block]

# Spares that the change left unused keep their dont_touch, and the used ones lose it.
set unused 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set free 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        if {![string match spare_*_low [$net getName]]} { set free 0 }
    }
    if {[string match *_tie [$inst getName]]} {
        set free [expr {[[$inst findITerm HI] getNet] eq "NULL"}]
    }
    $inst setDoNotTouch $free
    incr unused $free
}
puts "import: $unused spare cells unused"

file mkdir [file join $::flow_dir final]
write_db [stage_file final odb]
write_verilog [stage_file final v]
