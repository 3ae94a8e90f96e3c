# Bad case for the SRAM pin slew check: the cells that drive the address pins and the clk1 pin of one
# histogram SRAM are swapped for drive-1 cells of the same function, as a repair that had stopped short
# would leave them.

set block [ord::get_db_block]
proc weaken {inst} {
    set weak [regsub {_[0-9]+$} [[$inst getMaster] getName] _1]
    $inst swapMaster [[ord::get_db] findMaster $weak]
    puts "note: [$inst getName] is now $weak"
}
proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "no driver on [$net getName]"
}

set sram [$block findInst u_histogram.u_hist0.u_macro]
if {$sram eq "NULL"} { error "no instance u_histogram.u_hist0.u_macro" }
foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match {addr0*} $pin] || $pin eq "clk1"} { weaken [driver [$iterm getNet]] }
}
