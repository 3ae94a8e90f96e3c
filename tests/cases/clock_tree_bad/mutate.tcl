# Bad case for the clock tree check: two cells of the clk_core tree swapped for drive-1 cells of the
# same function. The second trunk inverter then drives its 860 um of trunk slowly, which delays every
# sink, and the feed of the clock gate in front of one SRAM clock pin falls far behind the others.

set block [ord::get_db_block]
proc weaken {inst} {
    set weak [regsub {_[0-9]+$} [[$inst getMaster] getName] _1]
    $inst swapMaster [[ord::get_db] findMaster $weak]
    puts "note: [$inst getName] is now $weak"
}

set trunk [$block findInst clk_core_trunk_1]
if {$trunk eq "NULL"} { error "no instance clk_core_trunk_1" }
weaken $trunk

set sram [$block findInst u_histogram.u_hist0.u_macro]
if {$sram eq "NULL"} { error "no instance u_histogram.u_hist0.u_macro" }
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "no driver on [$net getName]"
}
set gate [driver [[$sram findITerm clk1] getNet]]
weaken [driver [[$gate findITerm CLK] getNet]]
