# Himalia-SCL base outline with power recovery: release 1.5's design at 83.3 MHz as a drop-in for 1.2
kind = "block"
kit = "sky130hd"
cells = 76000                 # ceiling: twice the planned 38,000 placed cells, as the base

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# power from the whole workload run; each SRAM taken at 6 mW for static IR
[power]
workload = "+test=workload"

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

[timing]
max_delay_ns = 12.0

# functional clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = ["clk_cam"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# camera stream, west edge, frame grabber adjacent
[[timing.port]]
name = ["cam_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# flags and their ready, east edge
[[timing.port]]
name = ["flag_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# AHB-Lite, north edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# scan ports, south edge
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# drivers and loads
[[timing.port]]
name = ["flag_*"]
load_ff = 40.0

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# last site row's flags after the image's last beat, four lanes
[[goal]]
figure = "bench_flag_latency_cycles"
max = 40

# one beat per camera cycle, no back-pressure
[[goal]]
figure = "bench_cam_stall_cycles"
max = 0

# outline of 1.2: 3:2, 45% starting utilization at the 1.0 netlist (die 3083.38 x 2064.48 um)
[[goal]]
figure = "die_area_um2"
max = 6366600

# power on the workload run, within the 1.2 block's 124.4 mW in the same slot;
# the figure includes the 6.0 mW that [power.macro_mw] adds to each SRAM
[[goal]]
figure = "power_mw"
max = 124.0
