r20: closing run of the compact derivative (release 1.3)
========================================================

The closing run of the derivative's configuration, ``signoff run
signoff/himalia_scl_compact.toml --record``, on the layout that ``make
compact`` built at commit de9768c (spare pitch 190 um; the layout of trial
T8 in ``runs/r19_compact.rst``). It ended SIGNOFF OPEN with every check
passing but the mutant score, which stands under its 'tool:' row, in 23.5
minutes (while CI ran beside it)::

    PASS  structure    7 of 7 items passed, 37 s
    PASS  grid         7 of 7 items passed, 82 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  electrical   19 of 19 items passed, 203 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  bench        17 of 17 items passed, 686 s
    PASS  equiv        6 of 6 items passed, 889 s
    PASS  lvs          11 of 11 items passed, 989 s
    PASS  rtl          7 of 7 items passed, 996 s
    PASS  power        5 of 5 items passed, 1275 s
    PASS  gatesim      24 of 24 items passed, 1289 s
    PASS  ir           2 of 2 items passed, 1343 s
    OPEN  mutants      1 of 2 items passed, 1382 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1409 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN himalia_scl_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

Figures beside release 1.2
--------------------------

The 1.2 column is its closing run r17 (the same layout as its release run
r18). Sign-off figures are from each run's report; the clock, SRAM slew,
scan, four-state, floorplan and correlation figures are the project's checks
on the same layouts.

===================================== ======================================== ========================================
figure                                1.2 (r17)                                1.3 compact (r20)
===================================== ======================================== ========================================
die                                   3083.38 x 2064.48 um, 6,365,576 um2      2663.40 x 1784.32 um, 4,752,358 um2
core                                  3063.14 x 2042.72 um                     2643.16 x 1762.56 um
utilization                           45% target, 46.4% at sign-off            60.0% at the floorplan, 62.0% routed
setup at ss, worst                    +0.539 ns, ``u_regs.hist_base[1]`` to    +0.758 ns, ``gen_lane[1].u_lane.``
                                      ``u_histogram.score_excess[0][20]``      ``accumulator_sum[2]`` to
                                                                               ``gen_lane[1].u_lane.score_raw[20]``
hold at ff, worst                     +0.051 ns, ``cam_data[43]`` to           +0.055 ns, ``cam_data[39]`` to
                                      ``u_cam_in.beat_data[43]``               ``u_cam_in.beat_data[39]``
clk_core insertion at ss              2.678 to 3.262 ns                        2.793 to 3.345 ns
skew at ss, tt, ff                    0.583, 0.292, 0.179 ns                   0.552, 0.284, 0.190 ns
SRAM pin slew at ss                   0.183 data, 0.169 address, 0.213 clock   0.183 data, 0.227 address, 0.143 clock
static IR, VDD and VSS                0.34%, 0.36%                             0.378%, 0.358% (at LB0)
power on the workload, tt             124.4 mW                                 128.2 mW (SRAMs 83.5 mW)
global-route overflow                 0                                        0 (tightest 118%, in the band above LB0)
routed wire                           3.05 m                                   3.43 m
correlation, worst endpoint           (1.0 layout, r12: +0.208 ns)             +0.169 ns, wire C -0.3%, stages in margin
placed cells                          38,938                                   40,843 (35 spare clusters, 315 cells)
synthesized cells                     31,191                                   31,180 (9,711 registers)
scan shift                            9,777 bits, 0 wrong                      9,777 bits, 0 wrong (chains of 1,213
                                                                               and 1,214 flops)
four-state reset check                RTL                                      RTL and the routed netlist
coverage, lines and branches          99.5%, 99.5%                             99.53%, 99.47%
mutants, all and control              25 of 30, 15 of 20                       25 of 30, 15 of 20
DRC, LVS, antennas                    clean                                    0 markers, clean (161,165 instances,
                                                                               42,420 nets, 256 ports), 0 nets
===================================== ======================================== ========================================

Setup is 0.22 ns better than 1.2's and the worst path is another one; the
paths were not compared further. The derivative's wire is 13% longer in all
and its power 3% higher. Its hold repair put in 690 cells named ``hold*``
(1.2: 521); where they stand was not analysed on this layout.

Mutants
-------

The derivative's RTL is the 1.2 RTL and draws the same 30 and 20 mutants
with the same verdicts as the 1.2 run r18, compared line by line. The
command's proof of the weight-store mutant at ``scl_weight_store.sv:440``
ran out of its fixed CPU limit, so the row ends OPEN (``make mutant-proof``
stands in).

What was not checked
--------------------

DRC density (the command's own note), the SRAMs' insides (black boxes in
DRC and LVS), glitch power, and paths through the SRAMs beyond their
typical-only views, as for 1.2.

Correction
----------

The 83.5 mW given for the SRAMs holds the 54.0 mW (6.0 mW on each SRAM) that
``[power.macro_mw]`` adds to the power figure for the static IR check. Of
the 128.2 mW, the SRAMs' own views give 29.5 mW and the standard cells
44.7 mW. The IR check took each SRAM at its view's power plus 6 mW, about
9.3 mW on average.
