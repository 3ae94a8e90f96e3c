# Floorplan settings

# Outline
# Utilization counts standard cells with taps and the macros over the core, on the scan netlist.
set ::floorplan(utilization) 0.45
set ::floorplan(tolerance) 0.02
set ::floorplan(aspect) 1.5
set ::floorplan(core_margin) 10.0
set ::floorplan(site) unithd

# Taps
# A tap every 28 um in each row, offset by 14 um from one row to the next, keeps every cell within
# 15 um of a tap along both wells.
set ::floorplan(tap_cell) sky130_fd_sc_hd__tapvpwrvgnd_1
set ::floorplan(tap_distance) 14
set ::floorplan(tap_reach) 15.0
set ::floorplan(row_min_width) 14.0

# Macros
# Every SRAM has signal pins on all four edges, so each keeps this much clear on every side, also
# towards the core edge, and the same width of rows is cut around it.
set ::floorplan(sram_masters) {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set ::floorplan(macro_clearance) 40.0
set ::floorplan(macro_halo) 40.0

# Lane corridor between the two rows of weight banks, and the channel between the line-buffer macros
# that port 0 of both faces.
set ::floorplan(corridor_height) 600.0
set ::floorplan(line_buffer_channel) 120.0

# Share of the spare width in each gap between the macro columns, west to east: the camera logic at the
# west edge, line buffer to banks, between the banks, banks to the east column, and the east edge.
# About 220 nets cross the north strip through the channel between the banks. At a share of 0.14 (75 um)
# it was the global router's tightest spot, which then sent the address logic of W0 and W1 round the
# west end of W0 while the detailed router went straight through, so that estimate was 0.44 ns off.
set ::floorplan(column_gap_shares) {0.34 0.20 0.20 0.14 0.12}

# The router did best on SRAM columns whose top edge sits 0.8 um above a multiple of 6.9 um.
set ::floorplan(sram_top_grid) 6.9
set ::floorplan(sram_top_offset) 0.8

# Macro groups: floorplan name, instance pattern, orientation. FS mirrors about the x axis (port 0, whose
# data pins are on the bottom edge in R0, then faces north), FN mirrors about the y axis.
set ::floorplan(macros) {
    LB0 *u_line_buffer.u_ram0.u_macro     FS
    LB1 *u_line_buffer.u_ram1.u_macro     R0
    W0  *u_weight_store.u_bank0.u_macro   FS
    W1  *u_weight_store.u_bank1.u_macro   FS
    W2  *u_weight_store.u_bank2.u_macro   R0
    W3  *u_weight_store.u_bank3.u_macro   R0
    H0  *u_histogram.u_hist0.u_macro      FS
    ST  *u_decision.u_site_table.u_macro  FN
    H1  *u_histogram.u_hist1.u_macro      R0
}

# Pins
# Groups by edge: ports (patterns), edge, and where along it. centre puts the group in the middle of the
# edge, between takes two floorplan macros and uses the gap between them, corner takes the stretch
# from the west end.
set ::floorplan(pin_layers) {met3 met2}
set ::floorplan(pin_groups) {
    camera {cam_valid cam_ready cam_data[*] cam_sof cam_eol cam_image clk_cam rst_cam_n}  left   centre
    flags  {flag_valid flag_ready flag_data[*] flag_row[*] flag_image}                  right  {between ST H0}
    ahb    {ahb_* hclk hresetn}                                                         top    centre
    core   {clk_core rst_core_n}                                                        bottom {corner 60}
    scan   {scan_en scan_mode scan_in[*] scan_out[*]}                                   bottom centre
}
