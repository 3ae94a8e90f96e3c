# One cell's power pin taken off the grid
foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm VPWR]
    if {$pin ne "NULL"} {
        $pin disconnect
        break
    }
}
