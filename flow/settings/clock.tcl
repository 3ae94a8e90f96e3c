# Clock tree settings

# clk_core trunk
# Pairs of clkinv_16 carry the edge faster than clkbuf_16 at the slow corner (0.46 against 0.69 ns/mm
# at placement), so the trunk is built of inverters, always an even number of them.
set ::clock(trunk_cell) sky130_fd_sc_hd__clkinv_16
set ::clock(trunk_spacing) 900.0
set ::clock(port_offset) 15.0

# Clock gate groups
# A gate whose registers exceed either bound is copied, and each copy takes one group of them.
set ::clock(gate_group_size) 500
set ::clock(gate_group_span) 900.0
set ::clock(feed_cell) sky130_fd_sc_hd__clkbuf_16

# Balance after the tree is built
set ::clock(skew_budget) 0.30
set ::clock(pad_cell) sky130_fd_sc_hd__clkbuf_4
set ::clock(pad_rounds) 4
