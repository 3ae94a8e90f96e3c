# Settings of the image-totals ECO on the routed 1.0 block

# New cells
# Each new cell starts at the centre of the pins that it connects, found over a few rounds since
# new cells also connect to each other, and the legalizer then takes the nearest free sites.
set ::eco(place_rounds) 12
set ::eco(name_prefix) eco_

# Clock leaves of the new flops
# A new flop hangs on a clk_core leaf net of the ungated tree whose driver lies within the search
# radius of the flop's logic, and whose sinks arrive inside the band that keeps the leaf clear of
# the tree's earliest and latest sinks at ss in the functional mode. A leaf takes at most this many
# new flops, so that the extra load moves its other sinks by a few picoseconds only. The flop is
# placed among the leaf's sinks, not at its logic, so that its wire from the leaf is as short as theirs.
set ::eco(leaf_radius) 300.0
set ::eco(leaf_band) 0.12
set ::eco(leaf_new_flops) 3

# Repair
# The new nets are repaired on placement estimates and routed afterwards, and a long one came out of
# routing 2% over the 1 ns slew limit at the 1.0 flow's 20% margin, so the ECO keeps 40%.
set ::eco(hold_margin) 0.05
set ::eco(setup_margin) 0.1
set ::eco(slew_margin) 40
set ::eco(cap_margin) 40
set ::eco(repair_rounds) 2

# Spare cells
# One cluster per grid point of the standard-cell area, so that every unit has one within about
# 150 um of its logic. The mix covers the usual metal-only fixes: inversions and buffering, a
# two-input gate of each polarity, the and-or and or-and forms for a qualified term, and a mux for
# a changed selection. Spare flops are left out: they would hang on the tree as sinks that the
# builder did not balance, so a fix that needs a register is not a metal-only change here.
set ::eco(spare_pitch) 260.0
set ::eco(spare_mix) {
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__buf_4 1
    sky130_fd_sc_hd__nand2_2 1
    sky130_fd_sc_hd__nor2_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__mux2_2 1
}
set ::eco(spare_tie) sky130_fd_sc_hd__conb_1
set ::eco(spare_reach) 150.0
