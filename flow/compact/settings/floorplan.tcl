# Floorplan settings of the compact derivative, read after flow/settings/floorplan.tcl

# Outline: the base's rule (macros, scan-netlist cells, taps and the grid's spare cells over the core)
# at 60%, held to one point.
set ::floorplan(utilization) 0.60
set ::floorplan(tolerance) 0.01

# Macro rows
# The six 512x32 banks stand in two rows of three along the north and south core edges, with this much
# of rows between each row and its core edge for port 0's logic (60 um outside the 40 um keep-out).
set ::compact(row_edge_gap) 100.0
# Share of the spare width in each gap of the rows, west to east: west edge, W0/W2 to W1/W3,
# W1/W3 to H0/H1, east edge.
set ::compact(column_gap_shares) {0.25 0.25 0.25 0.25}
# The band between the rows holds LB1 and LB0 side by side at its west end, LB1 at the west edge gap
# and LB0 this far east of it, and ST at its east end, as far from the east core edge as the rows'
# east edge gap.
set ::compact(line_buffer_gap) 80.0

# Macro groups: floorplan name, instance pattern, orientation. Port 1 of every bank faces the band:
# the north row is mirrored about the x axis (FS), the south row is not (R0). The line buffers keep
# port 0 to the south, ST is mirrored about the y axis (FN) as in the base.
set ::floorplan(macros) {
    LB0 *u_line_buffer.u_ram0.u_macro     R0
    LB1 *u_line_buffer.u_ram1.u_macro     R0
    W0  *u_weight_store.u_bank0.u_macro   FS
    W1  *u_weight_store.u_bank1.u_macro   FS
    H0  *u_histogram.u_hist0.u_macro      FS
    W2  *u_weight_store.u_bank2.u_macro   R0
    W3  *u_weight_store.u_bank3.u_macro   R0
    H1  *u_histogram.u_hist1.u_macro      R0
    ST  *u_decision.u_site_table.u_macro  FN
}

# Pins: camera west, flags east, AHB north, clk_core at the southwest corner, scan south
set ::floorplan(pin_groups) {
    camera {cam_valid cam_ready cam_data[*] cam_sof cam_eol cam_image clk_cam rst_cam_n}  left   centre
    flags  {flag_valid flag_ready flag_data[*] flag_row[*] flag_image}                  right  centre
    ahb    {ahb_* hclk hresetn}                                                         top    centre
    core   {clk_core rst_core_n}                                                        bottom {corner 60}
    scan   {scan_en scan_mode scan_in[*] scan_out[*]}                                   bottom centre
}

# The clk_core trunk runs between the south row and the band's macros (flow/compact/clock_tree.tcl).
set ::compact(south_row) {W2 W3 H1}
set ::compact(band_macros) {LB0 LB1 ST}
