# Bad case for the compact derivative's floorplan check, on the placed design: each edit below breaks
# one target that the check holds.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc first_inst {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { return $inst }
    }
    error "no instance matches $pattern"
}

# LB0 mirrored, so its port 0 faces north
set sram [first_inst *u_line_buffer.u_ram0.u_macro]
$sram setPlacementStatus PLACED
$sram setOrient MX

# ST pushed east to 20 um from the east core edge
set sram [first_inst *u_decision.u_site_table.u_macro]
$sram setPlacementStatus PLACED
lassign [$sram getLocation] x y
set box [$sram getBBox]
$sram setLocation [expr {$x + [[$block getCoreArea] xMax] - 20 * $dbu - [$box xMax]}] $y

# flag_valid moved to the west edge
set bpin [lindex [[$block findBTerm flag_valid] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set y [$box yMin]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer 0 $y $width [expr {$y + $height}]

# scan chain 6 cut at its first flop
set first [lindex [[[$block findBTerm {scan_in[6]}] getNet] getITerms] 0]
$first disconnect
