r25: second closing run of the speed grade (release 1.4)
========================================================

The first closing layout (r23) passed sign-off but failed the project's
correlation check on five stage-margin findings, all
``u_decision.table_p0_wdata``. Their cause was a 1.1 ns delay cell that
global route's hold repair put on each of their D pins. The hold path, from
``u_valley_search.write_threshold``, met the 0.05 ns margin on the global
routes (+0.069 ns at ff, the launching register's clock coming 0.39 ns
earlier through the valley search's clock gate), but the repair also pads
endpoints that meet the margin narrowly, and the only cell private to that
path is the one before the shared D pin. The setup path from
``u_regs.index`` fell from +1.5 to +0.40 ns, which placement and repair
could not see, and extracted hold there was left at +0.52 ns.

Commit 9c93585 keeps the speed grade's global-route hold repair from padding
endpoints that meet the margin (``::timing(hold_padding_off)``, with the
tool layer's option in f65d4ca). The ECO round on the extracted block
repairs what routing leaves under its own margin of 0.04 ns.

Trials
------

Both trials rebuilt the speed grade from synthesis in a build folder of
their own (``FAST_DIR``), eight threads, and ran ``make fast-correlation``.

========================== ================= ================= ===============
figure                     r23 layout        grt only (taken)  repair and grt
========================== ================= ================= ===============
hold cells, repair stage   198               198               116
hold cells, global route   543               57                125
ECO round: cells, nets     85, 205           261, 526          289, 578
setup at ss after ECO      +0.166 ns         +0.166 ns         +0.138 ns
correlation, place         +1.400 ns (2)     +0.461 ns (0)     +0.730 ns (0)
correlation, repair        +1.158 ns (3)     +0.491 ns (0)     +0.586 ns (0)
correlation, grt           +0.079 ns (0)     +0.177 ns (0)     +0.149 ns (0)
========================== ================= ================= ===============

The correlation rows give the largest amount by which a stage saw a
functional endpoint's slack above the extracted one, with the count over
the margin (0.85, 0.70 and 0.25 ns) in brackets. Both trials pass. Global
route alone was the cause, so only its padding is off. ``table_p0_wdata[23]``
now has +1.495 ns of setup at global route and +0.07 ns of hold there, and no
delay cell.

The closing run
---------------

``signoff run signoff/himalia_scl_fast.toml --record`` on the layout that
``make fast`` builds at 9c93585 (final DEF md5 da54375b). The run read a
build of the same flow in an earlier form of that commit, which named the
option in the flow's settings; ``make fast`` at 9c93585 gave the same final
DEF, synthesized netlist, routed netlist and ss SPEF byte for byte. It ended
SIGNOFF PASS in 24 minutes and wrote the configuration's figures to
``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  design       14 of 14 items passed, 12 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 96 s
    PASS  crossings    9 of 9 items passed, 113 s
    PASS  grid         7 of 7 items passed, 135 s
    PASS  placement    4 of 4 items passed, 186 s
    PASS  parasitics   3 of 3 items passed, 204 s
    PASS  electrical   19 of 19 items passed, 204 s
    PASS  slack        36 of 36 items passed, 218 s
    PASS  corners      12 of 12 items passed, 218 s
    PASS  macros       11 of 11 items passed, 682 s
    PASS  exceptions   3 of 3 items passed, 768 s
    PASS  clocks       22 of 22 items passed, 768 s
    PASS  constrained  19 of 19 items passed, 768 s
    PASS  sdc          24 of 24 items passed, 768 s
    PASS  lvs          11 of 11 items passed, 788 s
    PASS  routing      6 of 6 items passed, 794 s
    PASS  bench        17 of 17 items passed, 811 s
    PASS  power        5 of 5 items passed, 852 s
    PASS  equiv        6 of 6 items passed, 895 s
    PASS  coverage     3 of 3 items passed, 904 s
    PASS  ir           2 of 2 items passed, 981 s
    PASS  rtl          7 of 7 items passed, 1006 s
    PASS  gatesim      24 of 24 items passed, 1099 s
    PASS  drc          3 of 3 items passed, 1304 s
    PASS  mutants      2 of 2 items passed, 1405 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS himalia_scl_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

Sign-off figures are from this run's report; the clock, SRAM slew, scan,
floorplan and correlation figures are the project's checks on the same
layout. The r23 column is the first closing layout (also the r24 release
build).

===================================== ======================================== ========================================
figure                                1.4 first closing layout (r23)           1.4 this layout (r25)
===================================== ======================================== ========================================
setup at ss, worst                    +0.133 ns, ``scan_in[7]`` to             +0.130 ns, the same path; register to
                                      ``b_east_term_sum[2]/SCD``; register to  register +0.406 ns, ``u_histogram.``
                                      register +0.400 ns (``table_p0_wdata``,  ``base[0]`` to ``score_excess[0][20]``
                                      flow's extraction)                       (flow's extraction)
hold at ff, worst                     +0.038 ns, ``scan_in[0]`` to             +0.044 ns, the same path
                                      ``u_weight_store.bank_p0_wdata[3][0]``
last row's flags after the last beat  23 cycles, 230 ns                        23 cycles, 230 ns (goal at most 27)
clk_core insertion at ss              2.967 to 3.453 ns                        2.967 to 3.448 ns
skew at ss, tt, ff                    0.486, 0.310, 0.223 ns                   0.482, 0.306, 0.221 ns
SRAM pin slew at ss                   0.195 data, 0.184 address, 0.197 clock   0.195 data, 0.190 address, 0.198 clock
static IR, VDD and VSS                0.419%, 0.396% (at LB0)                  0.419%, 0.396% (at LB0)
power on the workload, tt             143.4 mW                                 143.4 mW (the nine SRAMs 35.4 mW, at
                                                                               most 5.63 mW each)
global-route overflow                 0                                        0
routed wire                           3.57 m                                   3.57 m
utilization                           60.3% at the floorplan, 62.3% routed     60.3% at the floorplan, 62.3% routed
correlation                           five stage-margin findings               passed: endpoints -0.082 ns, wire C
                                                                               +0.1%, stages in margin
placed cells                          45,311                                   45,000 (57 spare clusters, 513 cells,
                                                                               placed as in r23)
synthesized cells                     33,375 (9,768 registers)                 33,375 (9,768 registers)
delay cells in the final DEF          254                                      178
scan shift                            9,832 bits, 0 wrong                      9,832 bits, 0 wrong (8 chains of 1,221)
coverage, lines and branches          99.57%, 99.01%                           99.57%, 99.01%
mutants                               26 of 30, 14 of 20                       26 of 30, 14 of 20
===================================== ======================================== ========================================

The delay cells are every ``dlygate``, ``dlymetal`` and ``clkdlybuf`` cell
in the final DEF; r23's record gave 246 by another count, and 254 is the
same count as here on r23's DEF.

The camera FIFO's read data (SR3): no delay cell drives a D or DE pin of
``u_cam_fifo.rd_data``, and their worst setup in the flow's extraction at ss
is +3.44 ns (``rd_data[6]`` DE; r23's layout gives +3.49 ns by the same
script).

Project checks on this layout, each with its bad case where it has one, all
passed: the outline record, the floorplan check (drop-in, its bad case's
moved pin found), scan shift, the scan-enable proof (9,768 flops, 889
buffers and inverters), the four-state check on the RTL and the routed
netlist, the clock-tree check, the SRAM pin slew check, the correlation
check, the feed points and the hand-off LEF against 1.3's.

The 'tool:' rows tried again: ``signoff run signoff/himalia_scl.toml --only
mutants`` (the 1.0 configuration) finished the weight-store mutant's proof
this time, 26 of 30 and 14 of 20, and noted that nothing failed under its
pending row. The row stays, since the proof ran out in most earlier runs of
the same commit.

Not checked here: the clock insertion still misses its aim of 0.1 ns under
3.5 ns, by 0.048 ns.
