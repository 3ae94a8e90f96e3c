# SRAM input slew limits
# The SRAM views are characterised for input slews up to 0.04 ns only, so every figure through a macro
# is extrapolated beyond that, the further the slower the edge. Their default_max_transition of 0.5 ns
# is the loosest bound we could defend. Repair holds 0.3 ns on the data, address and control pins for
# about 135 buffers more than at 0.5 ns, and the tree drives the clock pins below 0.2 ns at ss without
# help, so those are the limits.
set ::sram_pin_slew(data) 0.3
set ::sram_pin_slew(clock) 0.25
