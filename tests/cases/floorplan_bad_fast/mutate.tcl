# flag_ready moved 10 um north along the east edge
set bterm [[ord::get_db_block] findBTerm flag_ready]
foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shifted [list [$box xMin] [expr {[$box yMin] + 10000}] [$box xMax] [expr {[$box yMax] + 10000}]]
        odb::dbBox_destroy $box
        odb::dbBox_create $bpin $layer {*}$shifted
    }
}
