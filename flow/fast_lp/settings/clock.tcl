# Clock tree settings of release 1.5, read after the speed grade's

# SRAM gates
# Each stands at its macro and hangs on a leaf of the main tree. A feed of its own from the trunk's end
# for each would put seven more feeds on the trunk's last net, where in the compact trials a few more
# pushed the latest sink over 3.5 ns.
set ::clock(leaf_gates) {*.gen_gate.u_clock_gate.u_cell}
