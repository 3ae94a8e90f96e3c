# Floorplan of the compact derivative: outline from the measured area at 60%, two rows of three banks
# along the north and south core edges with the line buffers and the site table in the band between
# them, the grid's spare cells, taps and pins. Run by flow/compact/run.tcl.

source [file join [file dirname [info script]] .. common.tcl]
source [file join [file dirname [info script]] spare_grid.tcl]

load_views
read_verilog $env(NETLIST)
link_design $::top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lib_db [ord::get_db]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Measured area, as in the base: flops count at the area of their scan twin.
set macro_area 0.0
set cell_area 0.0
set halo $::floorplan(macro_halo)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set twin [$lib_db findMaster [scan_twin [$master getName]]]
    if {$twin eq "NULL"} { set twin $master }
    set cell_area [expr {$cell_area + [master_area $twin]}]
}

set site NULL
foreach lib [$lib_db getLibs] {
    if {$site eq "NULL"} { set site [$lib findSite $::floorplan(site)] }
}
if {$site eq "NULL"} { fail "no site $::floorplan(site) in the LEF" }
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tap [$lib_db findMaster $::floorplan(tap_cell)]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $::floorplan(tap_distance))}]
set cluster_area 0.0
foreach entry [spare_cluster_cells 0] {
    set cluster_area [expr {$cluster_area + [master_area [$lib_db findMaster [lindex $entry 1]]]}]
}

# Macro sizes and orientations
set macro_orient {N R0 R0 R0 FS MX MX MX FN MY MY MY S R180 R180 R180}
foreach {name pattern orient} $::floorplan(macros) {
    set inst [find_macro $name]
    set macro($name) $inst
    set orientation($name) [dict get $macro_orient $orient]
    set width($name) [um [[$inst getMaster] getWidth]]
    set height($name) [um [[$inst getMaster] getHeight]]
}
set grouped [lmap {name inst} [array get macro] { set inst }]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $inst ni $grouped} {
        fail "macro [$inst getName] belongs to no floorplan group"
    }
}

# Each SRAM's top edge goes to the grid that routed best (snapped down); x goes to the site grid.
proc snap_y {bottom height} {
    set grid $::floorplan(sram_top_grid)
    set top [expr {$grid * floor(($bottom + $height) / $grid) + $::floorplan(sram_top_offset)}]
    expr {$top - $height}
}
proc snap_x {x core_x0} {
    global site_width
    expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}
}

# Macro locations (lower-left corners, snapped) for a core box
proc plan_macros {core_x0 core_y0 core_x1 core_y1} {
    global width height
    set clearance $::floorplan(macro_clearance)
    set columns [list {W0 W2} {W1 W3} {H0 H1}]
    set column_widths [lmap pair $columns { expr {max($width([lindex $pair 0]), $width([lindex $pair 1]))} }]
    set spare [expr {$core_x1 - $core_x0 - [tcl::mathop::+ {*}$column_widths]}]
    set gaps [lmap share $::compact(column_gap_shares) { expr {$share * $spare} }]
    set x $core_x0
    set plan {}
    foreach pair $columns column $column_widths gap [lrange $gaps 0 2] {
        set x [expr {$x + $gap}]
        lassign $pair north south
        dict set plan $north [list $x [expr {$core_y1 - $::compact(row_edge_gap) - $height($north)}]]
        dict set plan $south [list $x [expr {$core_y0 + $::compact(row_edge_gap)}]]
        set x [expr {$x + $column}]
    }
    set west_gap [lindex $gaps 0]
    set east_gap [lindex $gaps 3]
    set band_low [expr {$core_y0 + $::compact(row_edge_gap) + max($height(W2), $height(W3), $height(H1))}]
    set band_high [expr {$core_y1 - $::compact(row_edge_gap) - max($height(W0), $height(W1), $height(H0))}]
    set band_middle [expr {($band_low + $band_high) / 2.0}]
    set x_lb1 [expr {$core_x0 + $west_gap}]
    dict set plan LB1 [list $x_lb1 [expr {$band_middle - $height(LB1) / 2.0}]]
    dict set plan LB0 [list [expr {$x_lb1 + $width(LB1) + $::compact(line_buffer_gap)}] [expr {$band_middle - $height(LB0) / 2.0}]]
    dict set plan ST [list [expr {$core_x1 - $east_gap - $width(ST)}] [expr {$band_middle - $height(ST) / 2.0}]]
    set snapped {}
    dict for {name location} $plan {
        lassign $location x y
        dict set snapped $name [list [snap_x $x $core_x0] [snap_y $y $height($name)]]
    }
    return $snapped
}

proc plan_boxes {plan} {
    global width height
    set boxes {}
    dict for {name location} $plan {
        lassign $location x y
        lappend boxes [list $x $y [expr {$x + $width($name)}] [expr {$y + $height($name)}]]
    }
    return $boxes
}

# Outline
# The core holds the macros, the cells, the taps (one tap width in two tap distances of every row
# outside the keep-outs) and the grid's spare clusters at the target utilization. The cluster count
# follows the core, so the size is found by repeating until the count stays.
set margin_x [expr {$site_width * ceil($::floorplan(core_margin) / $site_width)}]
set margin_y [expr {$row_height * ceil($::floorplan(core_margin) / $row_height)}]
set clusters 0
set utilization $::floorplan(utilization)
for {set round 0} {$round < 10} {incr round} {
    set spare_area [expr {$clusters * $cluster_area}]
    set blocked_area 0.0
    foreach name [array names width] {
        set blocked_area [expr {$blocked_area + ($width($name) + 2 * $halo) * ($height($name) + 2 * $halo)}]
    }
    set core_area [expr {($macro_area + $cell_area + $spare_area - $tap_share * $blocked_area) / ($utilization - $tap_share)}]
    set core_width [expr {$site_width * round(sqrt($core_area * $::floorplan(aspect)) / $site_width)}]
    set core_height [expr {$row_height * round($core_width / $::floorplan(aspect) / $row_height)}]
    set core_box [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
    set plan [plan_macros {*}$core_box]
    set count [llength [spare_grid_points $core_box [plan_boxes $plan] $::spare(pitch) $halo]]
    if {$count == $clusters} break
    set clusters $count
}
if {$count != $clusters} { fail "the outline and the spare grid did not settle in 10 rounds" }
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 with scan flops, %d spare clusters %.0f um2, taps about %.1f%% of the rows" \
    $macro_area $cell_area $clusters $spare_area [expr {100 * $tap_share}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um (%.3f mm2)" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height \
    [expr {$die_width * $die_height / 1e6}]]

initialize_floorplan -site $::floorplan(site) -die_area [list 0 0 $die_width $die_height] -core_area $core_box
make_tracks

# Macro placement
set clearance $::floorplan(macro_clearance)
foreach {name pattern orient} $::floorplan(macros) {
    lassign [dict get $plan $name] x y
    place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orientation($name) -exact
    $macro($name) setPlacementStatus FIRM
    puts [format "floorplan: %-3s %-36s at (%8.2f, %8.2f) %s" $name [$macro($name) getName] $x $y $orient]
}
check_macros
set lb_box [[find_macro LB1] getBBox]
set w2_box [[find_macro W2] getBBox]
set w0_box [[find_macro W0] getBBox]
puts [format "floorplan: band between the rows %.0f um, rows beside the line buffers %.0f um below and %.0f um above" \
    [um [expr {[$w0_box yMin] - [$w2_box yMax]}]] [um [expr {[$lb_box yMin] - [$w2_box yMax]}]] \
    [um [expr {[$w0_box yMin] - [$lb_box yMax]}]]]

# Spare clusters of the grid, unplaced until the spare stage puts them on their points
for {set cluster 0} {$cluster < $clusters} {incr cluster} { spare_cluster_create $cluster }
puts "floorplan: $clusters spare clusters of [llength [spare_cluster_cells 0]] cells"

# Rows, halos and taps, as in the base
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

# Pins by edge
constrain_pins
lassign $::floorplan(pin_layers) horizontal vertical
place_pins -hor_layers $horizontal -ver_layers $vertical -corner_avoidance $clearance

save_stage floorplan
