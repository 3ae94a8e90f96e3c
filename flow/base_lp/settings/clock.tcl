# Clock tree settings of release 1.6, read after the base's

# SRAM gates
# Each stands at its macro clock pin and hangs on a leaf of the main tree, as in release 1.5; a feed of
# its own from the trunk's end for each would put seven more feeds on the trunk's last net.
set ::clock(leaf_gates) {*.gen_gate.u_clock_gate.u_cell}

# Main branch
# Inverter pairs on the main branch after the trunk's end (flow/base_lp/clock_tree.tcl). On the first
# layout without them the main tree's registers came 0.1 to 0.5 ns before the gated groups at ss, for
# 0.561 ns of skew routed.
set ::clock(main_delay_pairs) 1
