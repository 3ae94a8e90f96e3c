# Clock tree settings of the compact derivative, read after flow/settings/clock.tcl

# Gate feeds: at most this many feeds behind one inverter at the trunk's end (flow/compact/clock_tree.tcl)
set ::compact(feeds_per_inverter) 16

# Balance: a group gets a pad only where its latest sink stays this far ahead of the block's latest,
# the delay of a clkbuf_4 pad at ss in the first trial (0.354 ns).
set ::compact(pad_delay) 0.36

# Trunk end: grid of the search for the point that makes the longest port-to-sink path shortest
set ::compact(trunk_end_step) 20.0
