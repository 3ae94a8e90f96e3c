# Bad case for the clock-tree check on the compact derivative: the second trunk inverter and the
# first gate feed's buffer cut to drive 1. The whole tree comes later (insertion delay over 3.5 ns),
# the gate group behind that feed later still (skew over 0.6 ns), and both cells are no clock cells
# of drive 2 or more. The base's bad case weakens the trunk alone, which here delays every sink
# alike, since the gate feeds leave the trunk after it too.

set block [ord::get_db_block]
proc weaken {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no instance $name" }
    set weak [regsub {_[0-9]+$} [[$inst getMaster] getName] _1]
    $inst swapMaster [[ord::get_db] findMaster $weak]
    puts "note: $name is now $weak"
}
weaken clk_core_trunk_1
weaken clk_core_gate_feed_0_0
