# Himalia-SCL speed grade, functional mode

# clk_core
create_clock -name clk_core -period 10.0 [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# clk_cam
create_clock -name clk_cam -period 16.0 [get_ports clk_cam]
set_clock_uncertainty -setup 0.5 [get_clocks clk_cam]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cam]

# hclk
create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Insertion delay estimate
# Until the tree is built the clocks are ideal and carry the insertion delay we expect, so that port paths
# and macro clock pins see a realistic launch time. clk_core has the 3.5 ns limit and the longest trunk.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
} else {
    set_clock_latency 2.5 [get_clocks clk_core]
    set_clock_latency 1.5 [get_clocks {clk_cam hclk}]
}

# Scan off
# Functional mode holds the scan enable and the test mode low, which selects D on every scan flop
# and leaves each clock gate to its functional enable.
set_case_analysis 0 [get_ports scan_en] ;# flops take D
set_case_analysis 0 [get_ports scan_mode] ;# test mode off, static in functional use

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
set_input_delay {*}$camera_late -max 6.4 [get_ports {cam_valid cam_data[*] cam_sof cam_eol cam_image}]
set_input_delay {*}$camera_early -min 0.0 [get_ports {cam_valid cam_data[*] cam_sof cam_eol cam_image}]
set_output_delay {*}$camera_late -max 6.4 [get_ports cam_ready]
set_output_delay {*}$camera_early -min 0.0 [get_ports cam_ready]

# Flags, east edge (clk_core)
set core_late [port_reference clk_core max]
set core_early [port_reference clk_core min]
set_input_delay {*}$core_late -max 6.0 [get_ports flag_ready]
set_input_delay {*}$core_early -min 0.0 [get_ports flag_ready]
set_output_delay {*}$core_late -max 6.0 [get_ports {flag_valid flag_data[*] flag_row[*] flag_image}]
set_output_delay {*}$core_early -min 0.0 [get_ports {flag_valid flag_data[*] flag_row[*] flag_image}]

# AHB-Lite, north edge (hclk)
set bus_late [port_reference hclk max]
set bus_early [port_reference hclk min]
set_input_delay {*}$bus_late -max 9.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$bus_early -min 0.0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$bus_late -max 9.0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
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

# Camera to core
# FIFO words and Gray write pointer; the core reads a word only after its pointer has crossed a two-flop
# synchronizer, so the bound keeps pointer bits within one core period of each other.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_cam] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_cam] -to [get_clocks clk_core] ;# no hold check across the asynchronous boundary

# Core to camera
# Gray read pointer, reset view and the dark-offset copy, all into synchronizers or into shadow
# registers loaded after a synchronized toggle.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_cam]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_cam] ;# no hold check across the asynchronous boundary

# AHB to core
# Request fields are held stable in the hclk domain while the request toggle crosses a synchronizer.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core] ;# no hold check across the asynchronous boundary

# Core to AHB
# Response fields are held stable in the core domain while the acknowledge toggle crosses back.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk] ;# no hold check across the asynchronous boundary
