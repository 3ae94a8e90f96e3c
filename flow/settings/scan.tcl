# Scan settings

set ::scan(chains) 8
set ::scan(enable_port) scan_en
set ::scan(in_ports) scan_in
set ::scan(out_ports) scan_out

# Chains may differ in length by at most this many flops.
set ::scan(length_spread) 1

# Lockup latch, transparent while the launching clock is low.
set ::scan(lockup_cell) sky130_fd_sc_hd__dlxtn_1

# Synchronizer first stages, by register name; each is chained with the flop that it feeds.
set ::scan(sync_first) *sync_stage1*

# scan_en tree: one buffer for each tile of flops, and one level above for every group of tiles.
set ::scan(enable_tile) 150.0
set ::scan(enable_group) 12
set ::scan(enable_buffer) sky130_fd_sc_hd__buf_8
