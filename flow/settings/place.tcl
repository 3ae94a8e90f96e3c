# Placement settings

# Pre-route wire estimate
set ::place(signal_rc_layers) {met2 met3}
set ::place(clock_rc_layers) {met3 met4}

# Signal routing layers; met5 carries the power grid only.
set ::place(min_layer) met1
set ::place(max_layer) met4

# Global placement
set ::place(density) 0.60

# Placement ends at this share of overflow. The stock 0.1 left cells over the macros and in their
# halos, which legalization then carried 250 um away.
set ::place(overflow) 0.05

# tie cells keep a site of room on each side, since conb_1 beside some cells breaks npc.2.
set ::place(tie_padding) 1

# Electrical repair keeps a margin on the limits for the wires that routing adds.
set ::place(slew_margin) 20
set ::place(cap_margin) 20

# Longest wire without a repeater. A net of 1,800 um behind a buf_12 came out at 1.14 ns of slew at
# the slow corner once extracted, where the estimates had kept it inside the margin.
set ::place(max_wire_length) 1000
