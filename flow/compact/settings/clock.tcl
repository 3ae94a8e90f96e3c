# Clock tree settings of the compact derivative, read after flow/settings/clock.tcl

# Clock gate groups
# The derivative's gated registers lie around the macros. With the base's groups (up to 500 registers
# over 900 um) the tree below a far gate copy took three to five levels, 0.8 to 1.4 ns at ss, and such
# groups were the latest of the block, over the 3.5 ns limit. Smaller groups put each gate copy nearer
# its registers and take levels out of the trees below them.
set ::clock(gate_group_size) 250
set ::clock(gate_group_span) 500.0

# Gate feeds: at most this many feeds behind one inverter at the trunk's end (flow/compact/clock_tree.tcl).
# One inverter for the 32 feeds of the first trial took 0.385 ns at ss.
set ::compact(feeds_per_inverter) 24

# Balance: a group gets a pad only where its latest sink stays this far ahead of the block's latest,
# the delay of a clkbuf_4 pad at ss in the first trial (0.354 ns).
set ::compact(pad_delay) 0.36

# Trunk end: grid of the search for the point that makes the longest port-to-sink path shortest
set ::compact(trunk_end_step) 20.0
