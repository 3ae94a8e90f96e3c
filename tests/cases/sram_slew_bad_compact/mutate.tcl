# Bad case for the SRAM pin slew check on the compact derivative: the drivers of H0's port 0 address
# and of its port 1 clock cut to their weakest cell. As the base's case, but a driver whose family has
# no drive 1 (such as bufbuf) becomes buf_1, and an inverting one inv_1 (or clkinv_1 in the tree).

set block [ord::get_db_block]
proc weaken {inst} {
    set name [[$inst getMaster] getName]
    set lib [ord::get_db]
    set weak [regsub {_[0-9]+$} $name _1]
    if {[$lib findMaster $weak] eq "NULL"} {
        if {[regexp {__clkinv} $name]} {
            set weak sky130_fd_sc_hd__clkinv_1
        } elseif {[regexp {__(inv|bufinv)_} $name]} {
            set weak sky130_fd_sc_hd__inv_1
        } else {
            set weak sky130_fd_sc_hd__buf_1
        }
    }
    $inst swapMaster [$lib findMaster $weak]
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
