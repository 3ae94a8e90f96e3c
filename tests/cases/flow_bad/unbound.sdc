# Functional constraints with a bound between two clocks that share no path
source constraints/func.sdc
# AHB to camera (no such crossing)
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_cam]
