# Hand-off views of the routed block that hold for every corner: abstract, netlist and mode constraints

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] scenes.tcl]

set out $::env(HANDOFF_DIR)
file mkdir $out

load_scenes final

# Abstract
write_abstract_lef -bloat_occupied_layers [file join $out $::top.lef]

# Netlist
# Fill, decap and tap cells carry no logic and are left out, and the supply connections stay. The fill
# and tap cells have no Liberty view, so they are named by their LEF masters, not by get_lib_cells.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        foreach pattern [concat $::route(fill_cells) $::floorplan(tap_cell)] {
            if {[string match $pattern [$master getName]]} { lappend physical [$master getName] }
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical [file join $out $::top.v]

# Constraints of each mode
dict for {mode sdc} $::timing(modes) {
    write_sdc -mode $mode [file join $out ${::top}_$mode.sdc]
}
