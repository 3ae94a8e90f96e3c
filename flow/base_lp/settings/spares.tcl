# Spare cells of release 1.6, on the compact derivative's grid (flow/compact/spare_grid.tcl): clusters
# on a square grid over the standard-cell area, one more at the centre of any unit that the grid leaves
# out of reach, inputs tied low, dont_touch, with the compact derivative's mix of nine cells. The
# base core is 3063 x 2043 um; the grid's count does not follow the pitch smoothly: 240 um gives 63
# points (567 cells, 1.2% of about 46,000 placed cells), 250 um 48 points (432 cells, 0.9%),
# 270 um 44 points. 250 um comes nearest 1%.
set ::spare(pitch) 250.0
set ::spare(mix) {
    sky130_fd_sc_hd__inv_2 2
    sky130_fd_sc_hd__buf_4 1
    sky130_fd_sc_hd__nand2_2 1
    sky130_fd_sc_hd__nor2_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__mux2_2 1
}
set ::spare(tie) sky130_fd_sc_hd__conb_1
set ::spare(reach) 150.0
