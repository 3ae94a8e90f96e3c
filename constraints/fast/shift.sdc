# Himalia-SCL speed grade, scan shift at 25 MHz

# Clocks
# The tester drives all three clock ports from one 40 ns source during shift, so the clocks are timed
# against each other here; lockup latches take the skew where a chain changes domain.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_cam -period 40.0 [get_ports clk_cam]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Insertion delay estimate
# Ideal clocks carry the expected insertion delay until the tree is built, as in functional mode.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 2.5 [get_clocks clk_core]
    set_clock_latency 1.5 [get_clocks {clk_cam hclk}]
}

# Scan on
# Shift holds the scan enable and the test mode high, which selects SI on every scan flop and opens
# every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en] ;# flops take SCD
set_case_analysis 1 [get_ports scan_mode] ;# test mode on for the whole of scan

# Scan flops' D pins
# With SCE high every scan flop loads SCD, so nothing that a register sends to its D pin is captured in
# shift. The hold checks on D between the clocks asked for delay cells on the camera FIFO's read data,
# which core paths share at 10.0 ns, so D has no hold check from registers in this mode. Hold stays
# checked on SCD, on the lockup latches and from the ports, and functional mode checks D within each
# clock. make fast-scan-enable-check proves that scan_en reaches the SCE pin of every flop matched here
# through buffers and inverter pairs alone.
set scan_data_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__s*df*"] -filter "lib_pin_name == D"]
set_false_path -hold -from [all_registers] -to $scan_data_pins ;# D is not loaded while SCE is high

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.040 [get_ports {flag_valid flag_data[*] flag_row[*] flag_image}]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}] ;# typical-only SRAM view

# Port budgets count from the mean clock arrival at the registers; late budgets from the slow corner's
# mean register and early ones from the fast corner's where the flow loads both.
source /opt/signoff/sdc.tcl
source constraints/fast/port_reference.tcl

# Camera stream, west edge (clk_cam)
set camera_late [port_reference clk_cam max]
set camera_early [port_reference clk_cam min]
set_input_delay {*}$camera_late -max 8.0 [get_ports {cam_valid cam_data[*] cam_sof cam_eol cam_image}]
set_input_delay {*}$camera_early -min 0.0 [get_ports {cam_valid cam_data[*] cam_sof cam_eol cam_image}]
set_output_delay {*}$camera_late -max 8.0 [get_ports cam_ready]
set_output_delay {*}$camera_early -min 0.0 [get_ports cam_ready]

# Flags, east edge (clk_core)
set core_late [port_reference clk_core max]
set core_early [port_reference clk_core min]
set_input_delay {*}$core_late -max 8.0 [get_ports flag_ready]
set_input_delay {*}$core_early -min 0.0 [get_ports flag_ready]
set_output_delay {*}$core_late -max 8.0 [get_ports {flag_valid flag_data[*] flag_row[*] flag_image}]
set_output_delay {*}$core_early -min 0.0 [get_ports {flag_valid flag_data[*] flag_row[*] flag_image}]

# AHB-Lite, north edge (hclk)
set bus_late [port_reference hclk max]
set bus_early [port_reference hclk min]
set_input_delay {*}$bus_late -max 8.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$bus_early -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$bus_late -max 8.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_output_delay {*}$bus_early -min 0.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Scan, south edge (clk_core)
set_input_delay {*}$core_late -max 8.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core_early -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core_late -max 8.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_early -min 0.0 [get_ports {scan_out[*]}]

# Resets
# Each reset pin is sampled only by synchronizer chains, in its own domain and in the neighbouring ones,
# and every flop is reset synchronously from the end of its domain's chain. Assertion and release both
# pass through the chains, so the pins carry no clock and need no hold check. The bound keeps each pin
# within one core period of the first stages; the minimum reset lengths leave at least 32 ns for it.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_cam_n hresetn}]
set_false_path -hold -from [get_ports {rst_core_n rst_cam_n hresetn}] ;# released through synchronizers, so no hold check
