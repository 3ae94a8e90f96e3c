# Spare cells of the compact derivative, as the 1.1 plan: clusters on a grid over the standard-cell
# area, one more at the centre of any unit that the grid leaves out of reach, inputs tied low,
# dont_touch. The mix is the 1.1 mix; the pitch is closer than 1.1's 260 um because the macros take a
# larger share of the smaller core. The grid's count does not follow the pitch smoothly: 190 um gives
# 30 grid points (35 clusters with those for units out of reach, 315 cells, 0.8% of the placed cells),
# 180 um 72 points (1.6%), 170 um 55 (57 clusters, 1.3%). At 170 um five FIFO read-data
# endpoints, whose paths get hold delay cells at global route, came among the 200 worst and missed the
# correlation check's placement and repair margins (runs/r19_compact.rst); 190 um passed every check.
set ::spare(pitch) 190.0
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
