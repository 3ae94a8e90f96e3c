# Bad case for the compact derivative's floorplan check, at the floorplan: the netlist grows by 4,000
# decap_12 cells (about 61,000 um2, 1.3 points of the core) after the outline was drawn, so the
# utilization leaves the one-point band around 60%.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__decap_12]
for {set index 0} {$index < 4000} {incr index} {
    odb::dbInst_create $block $master "bad_growth_$index"
}
