r23: closing run of the speed grade (release 1.4)
=================================================

The closing run of the speed grade's configuration, ``signoff run
signoff/himalia_scl_fast.toml --record``, on the layout that ``make fast``
built at commit 9d1e37d (the seven retiming patches, the fast constraints
and flow, the final ECO round's hold margin of 0.04 ns; final DEF md5
ec755368). It ended SIGNOFF PASS, every check passing, in 29 minutes, and
wrote the configuration's 15 figures to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 43 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  antenna      1 of 1 items passed, 98 s
    PASS  crossings    9 of 9 items passed, 122 s
    PASS  placement    4 of 4 items passed, 157 s
    PASS  parasitics   3 of 3 items passed, 178 s
    PASS  electrical   19 of 19 items passed, 178 s
    PASS  slack        36 of 36 items passed, 183 s
    PASS  corners      12 of 12 items passed, 200 s
    PASS  macros       11 of 11 items passed, 747 s
    PASS  routing      6 of 6 items passed, 812 s
    PASS  bench        17 of 17 items passed, 854 s
    PASS  lvs          11 of 11 items passed, 875 s
    PASS  coverage     3 of 3 items passed, 890 s
    PASS  equiv        6 of 6 items passed, 971 s
    PASS  exceptions   3 of 3 items passed, 1020 s
    PASS  clocks       22 of 22 items passed, 1020 s
    PASS  constrained  19 of 19 items passed, 1021 s
    PASS  sdc          24 of 24 items passed, 1021 s
    PASS  power        5 of 5 items passed, 1022 s
    PASS  rtl          7 of 7 items passed, 1050 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  gatesim      24 of 24 items passed, 1238 s
    PASS  mutants      2 of 2 items passed, 1320 s
    PASS  drc          3 of 3 items passed, 1718 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS himalia_scl_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first closing run of the commit before, whose final ECO round repaired
hold to 0.0 ns, failed the slack check on hold at ff: -0.012 ns on six scan
inputs (``scan_in[1]`` to ``u_weight_store.bank_p0_wdata[3][1]/SCD``),
whose hold delay comes from that round alone, read 0.03 ns lower by
sign-off's extraction than by the flow's. It was stopped, and the round now
repairs hold up to 0.04 ns (85 ``clkbuf_1``).

Figures beside release 1.3
--------------------------

The 1.3 column is its closing run r20 (the same layout as its release run
r21). Sign-off figures are from each run's report; the clock, SRAM slew,
scan, four-state, floorplan and correlation figures are the project's
checks on the same layouts.

===================================== ======================================== ========================================
figure                                1.3 compact (r20)                        1.4 speed grade (r23)
===================================== ======================================== ========================================
clk_core period                       12.0 ns                                  10.0 ns (bench at 9.95 ns)
die, core                             2663.40 x 1784.32 um, 4,752,358 um2      the same, with 1.3's rows, macro places,
                                                                               pins and grid (floorplan check)
utilization                           60.0% at the floorplan, 62.0% routed     60.3% at the floorplan, 62.3% routed
setup at ss, worst                    +0.758 ns, ``gen_lane[1].u_lane.``       +0.133 ns, ``scan_in[7]`` to
                                      ``accumulator_sum[2]`` to ``score_raw``  ``u_correction.b_east_term_sum[2]/SCD``;
                                                                               register to register +0.400 ns,
                                                                               ``u_regs.index[2]`` to
                                                                               ``u_decision.table_p0_wdata[23]``
                                                                               (flow's extraction)
hold at ff, worst                     +0.055 ns, ``cam_data[39]`` to           +0.038 ns, ``scan_in[0]`` to
                                      ``u_cam_in.beat_data[39]``               ``u_weight_store.bank_p0_wdata[3][0]/SCD``
last row's flags after the last beat  23 cycles, 276 ns                        23 cycles, 230 ns (goal at most 27)
clk_core insertion at ss              2.793 to 3.345 ns                        2.967 to 3.453 ns
skew at ss, tt, ff                    0.552, 0.284, 0.190 ns                   0.486, 0.310, 0.223 ns
port registers from the mean, ss      within sign-off's limit                  clk_core 0.120 ns, clk_cam 0.024,
                                                                               hclk 0.068 (297, 89, 88 registers)
SRAM pin slew at ss                   0.183 data, 0.227 address, 0.143 clock   0.195 data, 0.184 address, 0.197 clock
static IR, VDD and VSS                0.378%, 0.358% (at LB0)                  0.419%, 0.396% (at LB0)
power on the workload, tt             128.2 mW                                 143.4 mW (the nine SRAMs 35.4 mW, at
                                                                               most 5.63 mW each, against 6 mW in
                                                                               the IR check)
global-route overflow                 0                                        0
routed wire                           3.43 m                                   3.57 m
correlation                           worst +0.169 ns, -0.3%, stages in margin worst -0.116 ns, -0.1%; five stage-margin
                                                                               findings (open, ``doc/correlation.rst``)
placed cells                          40,843 (35 spare clusters, 315 cells)    45,311 (57 spare clusters, 513 cells)
synthesized cells                     31,180 (9,711 registers)                 33,375 (9,768 registers)
delay cells                           245                                      246, none on the camera FIFO's read data
scan shift                            9,777 bits, 0 wrong                      9,832 bits, 0 wrong (8 chains of 1,221)
coverage, lines and branches          99.53%, 99.47%                           99.57%, 99.01%
mutants                               25 of 30 (open, 'tool:' row), 15 of 20   26 of 30, 14 of 20 (pass)
===================================== ======================================== ========================================

The camera FIFO's read data (SR3): no delay cell drives a read data pin in
this layout, and its worst setup is +2.63 ns (``u_cam_fifo.rd_data[4]``).
The scan ports (SR2): the chains' first flops were 261 to 524 um from their
pins before they were moved next to them, the last flops 97 to 162 um.

Project checks on this layout, each with its bad case where it has one: the
floorplan check (drop-in, 60.3%, its bad case's moved pin found), scan
shift, the scan-enable proof (9,768 flops, 889 buffers and inverters), the
four-state check on the RTL and the routed netlist, the clock-tree check,
the SRAM pin slew check and the feed points pass. The correlation check
fails on five stage-margin findings, all ``u_decision.table_p0_wdata``, whose
global-route hold cell the placement and repair stages can't see
(``doc/correlation.rst``).

Not checked here: the mutant draw is 1.4's own (the retiming patches moved
it), so its verdicts can't be compared line by line with 1.3's.

Correction
----------

The IR check took each SRAM at its view's power plus 6 mW, up to 11.63 mW,
not at 6 mW as the table says. The 6.0 mW on each SRAM (``[power.macro_mw]``,
54.0 mW in all) is also in the 143.4 mW, which splits into 54.0 mW added for
the IR check, 35.4 mW from the SRAM views and 54.0 mW of standard cells.
