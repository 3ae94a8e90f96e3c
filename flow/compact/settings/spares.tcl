# Spare cells of the compact derivative, as the 1.1 plan: clusters on a grid over the standard-cell
# area, one more at the centre of any unit that the grid leaves out of reach, inputs tied low,
# dont_touch. The mix is the 1.1 mix; the pitch is closer than 1.1's 260 um because the macros take a
# larger share of the smaller core: 190 um gave 33 clusters (0.76% of the cells), 180 um 72 (1.6%),
# 170 um 57 (1.3%).
set ::spare(pitch) 170.0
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
