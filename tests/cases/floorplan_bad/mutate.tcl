# Bad case for the floorplan check: each edit below breaks one target the check holds.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    error "no instance matches $pattern"
}

# W0 turned back to R0, so its port 0 faces the lane corridor
set sram [first_inst *u_weight_store.u_bank0.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient R0

# H1 pushed down onto the core edge
set sram [first_inst *u_histogram.u_hist1.u_macro]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
$sram setLocation $x [[$block getCoreArea] yMin]

# cam_valid moved to the east edge
set bpin [lindex [[$block findBTerm cam_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
set die [$block getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - $width}] $y [$die xMax] [expr {$y + $height}]

# scan chain 3 cut at its first flop
set first [lindex [[[$block findBTerm {scan_in[3]}] getNet] getITerms] 0]
$first disconnect

# the taps of one stretch of rows removed
set core [$block getCoreArea]
set x0 [expr {[$core xMin] + 400 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__tapvpwrvgnd_1"} continue
    lassign [$inst getLocation] x y
    if {$x > $x0 && $x < $x0 + 60 * $dbu} { odb::dbInst_destroy $inst }
}
