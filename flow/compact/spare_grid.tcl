# Spare-cell grid of the compact derivative, shared by its floorplan and spare stages.
# A cluster stands at every point of a square grid over the core (the first half a pitch in from the
# core's corner) that lies outside every macro with its keep-out. Boxes and points are in microns.
proc spare_grid_points {core macro_boxes pitch halo} {
    lassign $core x0 y0 x1 y1
    set points {}
    for {set y [expr {$y0 + $pitch / 2.0}]} {$y < $y1} {set y [expr {$y + $pitch}]} {
        for {set x [expr {$x0 + $pitch / 2.0}]} {$x < $x1} {set x [expr {$x + $pitch}]} {
            set blocked 0
            foreach box $macro_boxes {
                lassign $box bx0 by0 bx1 by1
                if {$x > $bx0 - $halo && $x < $bx1 + $halo && $y > $by0 - $halo && $y < $by1 + $halo} { set blocked 1 }
            }
            if {!$blocked} { lappend points [list $x $y] }
        }
    }
    return $points
}

# Cells of one cluster: the tie cell first, then the mix, as {name master} pairs.
proc spare_cluster_cells {cluster} {
    set cells [list [list "spare_${cluster}_tie" $::spare(tie)]]
    foreach {master count} $::spare(mix) {
        set kind [regsub {^sky130_fd_sc_hd__} $master {}]
        for {set copy 0} {$copy < $count} {incr copy} { lappend cells [list "spare_${cluster}_${kind}_$copy" $master] }
    }
    return $cells
}

# Create one cluster's cells, unplaced, with every signal input on the tie cell's low output.
proc spare_cluster_create {cluster} {
    set block [ord::get_db_block]
    set created {}
    set low [odb::dbNet_create $block "spare_${cluster}_low"]
    foreach entry [spare_cluster_cells $cluster] {
        lassign $entry name master_name
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { fail "no master $master_name for the spare cells" }
        set inst [odb::dbInst_create $block $master $name]
        if {$master_name eq $::spare(tie)} {
            [$inst findITerm LO] connect $low
        } else {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} { $iterm connect $low }
            }
        }
        lappend created $inst
    }
    return $created
}
