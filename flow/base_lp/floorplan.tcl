# Floorplan of release 1.6: release 1.2's die, core, macro places and pins, taken from the
# outline record (flow/base_lp/settings/outline.tcl) instead of sized from the netlist, so that the block
# is a drop-in for 1.2. Spare clusters stand on the compact derivative's grid; taps and keep-outs follow
# from the outline as in 1.2. The power grid is the base's, built on the same outline. Run by
# flow/base_lp/run.tcl.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] .. compact spare_grid.tcl]

load_views
read_verilog $env(NETLIST)
link_design $::top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }

# Outline
lassign $::outline(die) die_x0 die_y0 die_x1 die_y1
lassign $::outline(core) core_x0 core_y0 core_x1 core_y1
set core_box [lmap value $::outline(core) { um $value }]
initialize_floorplan -site $::floorplan(site) -die_area [lmap value $::outline(die) { um $value }] -core_area $core_box
make_tracks
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, as release 1.2" \
    [um [expr {$die_x1 - $die_x0}]] [um [expr {$die_y1 - $die_y0}]] \
    [um [expr {$core_x1 - $core_x0}]] [um [expr {$core_y1 - $core_y0}]]]

# Macro placement
foreach entry $::outline(macros) {
    lassign $entry name x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { fail "the outline's macro $name is not in the netlist" }
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
        fail "macro [$inst getName] has no place in the outline"
    }
}
check_macros

# Spare clusters of the grid, unplaced until the spare stage puts them on their points
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set clusters [llength [spare_grid_points $core_box $macro_boxes $::spare(pitch) $::floorplan(macro_halo)]]
for {set cluster 0} {$cluster < $clusters} {incr cluster} { spare_cluster_create $cluster }
puts "floorplan: $clusters spare clusters of [llength [spare_cluster_cells 0]] cells"

# Rows, halos and taps
tapcell -tapcell_master $::floorplan(tap_cell) -distance $::floorplan(tap_distance) \
    -halo_width_x $::floorplan(macro_halo) -halo_width_y $::floorplan(macro_halo) \
    -row_min_width $::floorplan(row_min_width)
set reach [expr {round($::floorplan(macro_halo) * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]
}

# Signal pins at 1.2's places, drawn with their recorded shapes; the supply pins come with the power grid.
set placed 0
foreach entry $::outline(pins) {
    lassign $entry name layer x0 y0 x1 y1
    if {$name in {VDD VSS}} continue
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { fail "the outline's pin $name is not a port of the netlist" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $bpin setPlacementStatus PLACED
    incr placed
}
foreach bterm [signal_bterms] {
    if {![llength [$bterm getBPins]]} { fail "pin [$bterm getName] has no place in the outline" }
}
puts "floorplan: $placed pins at release 1.2's places"

save_stage floorplan
