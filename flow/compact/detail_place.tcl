# Spare clusters, electrical repair and detailed placement of the compact derivative, then placed
# timing at the slow corner. As flow/detail_place.tcl, with the spare cells put on their points first.
# Run by flow/compact/run.tcl.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] spare_grid.tcl]

load_stage stitch

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
set_routing_layers -signal $::place(min_layer)-$::place(max_layer) -clock met3-$::place(max_layer)
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left $::place(tie_padding) -right $::place(tie_padding)

#
# Spare clusters
#
# The floorplan made one cluster for each point of the grid; the grid is drawn again here from the
# placed macros, and must give the same points.
set core [$block getCoreArea]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
set points [spare_grid_points $core_box $macro_boxes $::spare(pitch) $::floorplan(macro_halo)]
set grid_clusters [llength $points]
if {[$block findInst "spare_${grid_clusters}_tie"] ne "NULL" || [$block findInst "spare_[expr {$grid_clusters - 1}]_tie"] eq "NULL"} {
    fail "the spare grid has $grid_clusters points, which the floorplan's clusters do not match"
}

# Units and where their cells are, in 20 um bins
proc distance {a b} { expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])} }
proc nearest_cluster {bins clusters} {
    set nearest ""
    foreach point [dict keys $bins] {
        foreach centre $clusters {
            set reach [distance $point $centre]
            if {$nearest eq "" || $reach < $nearest} { set nearest $reach }
        }
    }
    return $nearest
}
proc unit_bins {} {
    set units {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^((gen_lane\\\[\d+\\\]\.)?u_[a-z_]+)\.} $name -> unit]} continue
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
        lassign [$inst getLocation] x y
        set bin [list [expr {20.0 * floor([um $x] / 20.0) + 10.0}] [expr {20.0 * floor([um $y] / 20.0) + 10.0}]]
        dict set units $unit $bin 1
    }
    return $units
}

# Units that the grid leaves out of reach get a cluster at the centre of their cells.
set units [unit_bins]
dict for {unit bins} $units {
    if {[nearest_cluster $bins $points] <= $::spare(reach)} continue
    set xs [lmap point [dict keys $bins] { lindex $point 0 }]
    set ys [lmap point [dict keys $bins] { lindex $point 1 }]
    lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    spare_cluster_create [expr {[llength $points] - 1}]
}

set spare_insts {}
set cluster 0
foreach point $points {
    lassign $point x y
    foreach entry [spare_cluster_cells $cluster] {
        set inst [$block findInst [lindex $entry 0]]
        if {$inst eq "NULL"} { fail "spare cell [lindex $entry 0] is missing" }
        set master [$inst getMaster]
        $inst setOrient R0
        $inst setLocation [expr {round($x * $dbu) - [$master getWidth] / 2}] [expr {round($y * $dbu) - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        lappend spare_insts $inst
    }
    [$block findNet "spare_${cluster}_low"] setDoNotTouch 1
    incr cluster
}
puts "spares: $cluster clusters ($grid_clusters on the grid, [expr {$cluster - $grid_clusters}] for units out of its reach), [llength $spare_insts] cells"

# Sign-off wants a buffer between every port that switches and the logic.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_electrical -slew_margin $::place(slew_margin) -cap_margin $::place(cap_margin) \
    -max_wire_length $::place(max_wire_length)

detailed_placement
check_placement -verbose -report_file_name [file join $::report_dir place.placement.rpt]

# Spare reach after legalization, and the cluster list for the integration notes
set cluster_points {}
set channel [open [file join $::report_dir spares.rpt] w]
puts $channel [format "%-8s %10s %10s %6s" cluster x_um y_um cells]
for {set index 0} {$index < $cluster} {incr index} {
    lassign [[$block findInst "spare_${index}_tie"] getLocation] x y
    lappend cluster_points [list [um $x] [um $y]]
    puts $channel [format "%-8d %10.1f %10.1f %6d" $index [um $x] [um $y] [llength [spare_cluster_cells $index]]]
}
set far {}
puts $channel "\nunits and their nearest spare cluster"
dict for {unit bins} [unit_bins] {
    set nearest [nearest_cluster $bins $cluster_points]
    puts $channel [format "  %-28s nearest cluster %5.0f um" $unit $nearest]
    if {$nearest > $::spare(reach)} { lappend far $unit }
}
close $channel
if {[llength $far]} { fail "units with no spare cluster within $::spare(reach) um: $far" }

global_connect
check_supplies
check_macros
check_grid place
check_timing_setup place
report_design_area > [file join $::report_dir place.area.rpt]
save_stage place 1
