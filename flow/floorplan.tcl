# Floorplan: outline from the measured area, macros, taps and pins

source [file join [file dirname [info script]] common.tcl]

load_views
read_verilog $env(NETLIST)
link_design $::top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lib_db [ord::get_db]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {master} { expr {[um [$master getWidth]] * [um [$master getHeight]]} }

# Measured area
# Flops count at the area of the scan twin that replaces them after the floorplan.
set macro_area 0.0
set blocked_area 0.0
set cell_area 0.0
set halo $::floorplan(macro_halo)
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        set blocked_area [expr {$blocked_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
        continue
    }
    set twin [$lib_db findMaster [scan_twin [$master getName]]]
    if {$twin eq "NULL"} { set twin $master }
    set cell_area [expr {$cell_area + [master_area $twin]}]
}

# Tap share of the rows: one tap width in every two tap distances.
set tap [$lib_db findMaster $::floorplan(tap_cell)]
set tap_share [expr {[um [$tap getWidth]] / (2.0 * $::floorplan(tap_distance))}]
set utilization $::floorplan(utilization)
set core_area [expr {($macro_area + $cell_area - $tap_share * $blocked_area) / ($utilization - $tap_share)}]

# Core box on the row grid
set site NULL
foreach lib [$lib_db getLibs] {
    if {$site eq "NULL"} { set site [$lib findSite $::floorplan(site)] }
}
if {$site eq "NULL"} { fail "no site $::floorplan(site) in the LEF" }
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set core_width [expr {$site_width * round(sqrt($core_area * $::floorplan(aspect)) / $site_width)}]
set core_height [expr {$row_height * round($core_width / $::floorplan(aspect) / $row_height)}]
set margin_x [expr {$site_width * ceil($::floorplan(core_margin) / $site_width)}]
set margin_y [expr {$row_height * ceil($::floorplan(core_margin) / $row_height)}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2 with scan flops, taps about %.1f%% of the rows" \
    $macro_area $cell_area [expr {100 * $tap_share}]]
puts [format "floorplan: core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um" \
    $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height]

initialize_floorplan -site $::floorplan(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_tracks

# Macro placement
# Four columns, west to east: line buffer, two columns of weight banks, and the east column with
# H0, ST and H1. The weight banks sit in two rows around the lane corridor at mid-height.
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

set clearance $::floorplan(macro_clearance)
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

set columns [list [expr {max($width(LB0), $width(LB1))}] \
    [expr {max($width(W0), $width(W2))}] [expr {max($width(W1), $width(W3))}] \
    [expr {max($width(H0), $width(ST), $width(H1))}]]
set spare [expr {$core_width - [tcl::mathop::+ {*}$columns]}]
set gaps [lmap share $::floorplan(column_gap_shares) { expr {$share * $spare} }]
foreach gap $gaps {
    if {$gap < $clearance} {
        fail [format "core is %.0f um wide, too narrow for the macro columns with %.0f um gaps" $core_width $clearance]
    }
}
set x $core_x0
set column_x {}
foreach column $columns gap [lrange $gaps 0 3] {
    set x [expr {$x + $gap}]
    lappend column_x $x
    set x [expr {$x + $column}]
}
lassign $column_x x_line x_west x_east x_stack

# Each SRAM's top edge goes to the grid that routed best (snapped down, so H0 starts a grid step lower);
# x goes to the site grid.
proc snap_y {bottom height} {
    set grid $::floorplan(sram_top_grid)
    set top [expr {$grid * floor(($bottom + $height) / $grid) + $::floorplan(sram_top_offset)}]
    expr {$top - $height}
}
proc snap_x {x} {
    global site_width core_x0
    expr {$core_x0 + $site_width * round(($x - $core_x0) / $site_width)}
}

set half_corridor [expr {$::floorplan(corridor_height) / 2.0}]
set half_channel [expr {$::floorplan(line_buffer_channel) / 2.0}]
set location(W0) [list $x_west [expr {$middle_y + $half_corridor}]]
set location(W1) [list $x_east [expr {$middle_y + $half_corridor}]]
set location(W2) [list $x_west [expr {$middle_y - $half_corridor - $height(W2)}]]
set location(W3) [list $x_east [expr {$middle_y - $half_corridor - $height(W3)}]]
set location(LB1) [list $x_line [expr {$middle_y + $half_channel}]]
set location(LB0) [list $x_line [expr {$middle_y - $half_channel - $height(LB0)}]]
set location(H0) [list $x_stack [expr {$core_y1 - $clearance - $height(H0) - $::floorplan(sram_top_grid)}]]
set location(ST) [list [expr {$x_stack + ([lindex $columns 3] - $width(ST)) / 2.0}] [expr {$middle_y - $height(ST) / 2.0}]]
set location(H1) [list $x_stack [expr {$core_y0 + $clearance + $::floorplan(sram_top_grid)}]]

foreach {name pattern orient} $::floorplan(macros) {
    lassign $location($name) x y
    set x [snap_x $x]
    set y [snap_y $y $height($name)]
    place_macro -macro_name [$macro($name) getName] -location [list $x $y] -orientation $orientation($name) -exact
    $macro($name) setPlacementStatus FIRM
    puts [format "floorplan: %-3s %-36s at (%8.2f, %8.2f) %s" $name [$macro($name) getName] $x $y $orient]
}
check_macros

# Rows, halos and taps
# Rows are cut around each macro at the halo width, so no cell can stand in the keep-out, and row pieces
# too short to hold a tap go.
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
