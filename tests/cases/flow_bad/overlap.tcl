# W1 moved onto W0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match *u_weight_store.u_bank0.u_macro [$inst getName]]} { set bank0 $inst }
    if {[string match *u_weight_store.u_bank1.u_macro [$inst getName]]} { set bank1 $inst }
}
$bank1 setPlacementStatus PLACED
lassign [$bank0 getLocation] x y
$bank1 setLocation [expr {$x + 100000}] $y
