r28: closing run of power recovery (release 1.5)
================================================

The layout is the one that ``make fast-lp`` builds at commit e194028: the
speed grade's sources with a clock gate in front of each of the seven SRAMs
on the ungated clock (r27), and the speed grade's flow with those gates hung
on the main tree as leaf gates. The final DEF's md5 is 8005bc88. After this
run the release 1.5 tree script moved from the compact derivative's file to
``flow/fast_lp/clock_tree.tcl`` and the register gating trial's synthesis to
``tools/synth_gating.tcl``, so that no input of 1.0 to 1.4 changes; ``make
fast-lp`` then built the same final DEF (8005bc88), synthesized netlist
(1e1daedd), routed netlist (a7964205) and ss SPEF (7da4cec9).

The run
-------

``signoff run signoff/himalia_scl_fast_lp.toml --record`` ended SIGNOFF
PASS in 32 minutes, with every check of the configuration passing, the power
goal of at most 128.0 mW among them, and wrote the configuration's figures
to ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 41 s
    PASS  antenna      1 of 1 items passed, 130 s
    PASS  crossings    9 of 9 items passed, 139 s
    PASS  grid         7 of 7 items passed, 145 s
    PASS  placement    4 of 4 items passed, 202 s
    PASS  electrical   19 of 19 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 235 s
    PASS  slack        36 of 36 items passed, 243 s
    PASS  corners      12 of 12 items passed, 250 s
    PASS  routing      6 of 6 items passed, 640 s
    PASS  macros       11 of 11 items passed, 865 s
    PASS  bench        17 of 17 items passed, 882 s
    PASS  coverage     3 of 3 items passed, 933 s
    PASS  exceptions   3 of 3 items passed, 958 s
    PASS  clocks       22 of 22 items passed, 959 s
    PASS  constrained  19 of 19 items passed, 959 s
    PASS  sdc          24 of 24 items passed, 959 s
    PASS  equiv        6 of 6 items passed, 976 s
    PASS  rtl          7 of 7 items passed, 1094 s
    PASS  power        5 of 5 items passed, 1184 s
    PASS  lvs          11 of 11 items passed, 1246 s
    PASS  gatesim      24 of 24 items passed, 1264 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  mutants      2 of 2 items passed, 1453 s
    PASS  drc          3 of 3 items passed, 1904 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS himalia_scl_fast_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

Sign-off figures are from this run; the clock, SRAM slew, scan, gate enable,
floorplan and correlation figures are the project's checks on the same
layout, and the register-to-register setup is the flow's extraction.

===================================== ======================================== ========================================
figure                                1.4 (r25)                                1.5 (this run)
===================================== ======================================== ========================================
power on the workload, tt             143.4 mW                                 100.1 mW (goal at most 128.0, aim 120)
of which added for the IR check       54.0 mW                                  54.0 mW
of which SRAM views                   35.4 mW                                  2.2 mW
of which standard cells               54.0 mW                                  44.0 mW
setup at ss, worst                    +0.130 ns, ``scan_in[7]`` to             +0.148 ns, ``scan_in[2]`` to
                                      ``b_east_term_sum[2]/SCD``               ``u_weight_store.bank_p0_wdata[3][3]/SCD``
setup, register to register           +0.41 ns (``score_excess[0][20]``)       +0.47 ns (``u_line_buffer.image_count[2]``)
hold at ff, worst                     +0.044 ns, ``scan_in[0]`` to             +0.012 ns, ``scan_in[3]`` to
                                      ``bank_p0_wdata[3][0]/SCD``              ``bank_p0_wdata[3][4]/SCD``
gate enables at ss, worst             unit gates +5.636 ns                     SRAM gates +4.730 ns (``bank_p0_en[2]``),
                                                                               unit gates +5.424 ns
``flag_ready`` to a register, ss      +0.479 ns                                +0.511 ns
last row's flags after the last beat  23 cycles, 230 ns                        23 cycles, 230 ns (goal at most 27)
clk_core insertion at ss, tt, ff      2.967 to 3.448, 1.647 to 1.953,          3.029 to 3.419, 1.700 to 1.914,
                                      1.109 to 1.330 ns                        1.140 to 1.289 ns
skew at ss, tt, ff                    0.482, 0.306, 0.221 ns                   0.391, 0.214, 0.149 ns
SRAM pin slew at ss                   0.195 data, 0.190 address, 0.198 clock   0.242 data (``web0``), 0.221 address,
                                                                               0.150 clock
static IR, VDD and VSS                0.419%, 0.396% (at LB0)                  0.302%, 0.291% (at the trunk's end)
global-route overflow                 0                                        0
routed wire                           3.57 m                                   3.50 m
cell area                             597,507 um2                              591,602 um2
utilization at the floorplan          60.3%                                    60.3%
correlation                           passed: endpoints -0.082 ns, wire C      passed: endpoints +0.134 ns, wire C
                                      +0.1%                                    -0.2%, stages in margin
placed cells                          45,000                                   45,685 (58 spare clusters, 522 cells)
synthesized cells                     33,366 (9,768 registers)                 33,547 (9,768 registers)
delay cells in the final DEF          178                                      32
scan shift                            9,832 bits, 0 wrong                      9,832 bits, 0 wrong (8 chains of 1,221)
coverage, lines and branches          99.57%, 99.01%                           99.57%, 99.01%
mutants                               26 of 30, 14 of 20                       26 of 30, 15 of 20
===================================== ======================================== ========================================

========================== ============ ============
class (mW)                 1.4 (r25)    1.5 (r28)
========================== ============ ============
internal                   66.33        33.05
switching                  22.93        12.91
leakage                    0.14         0.14
clock                      17.90        18.02
sequential                 25.83        24.71
combinational              10.27        1.22
macro                      89.39        56.16
========================== ============ ============

The power figure counts the SRAMs' own views and the 6.0 mW that the
configuration adds to each for the static IR check; ``make power-breakdown
POWER_RUN=build/signoff_fast_lp`` gives the standard cells by unit. An idle
SRAM edge that the gate now stops would still toggle the macro's clock
buffers and input registers in silicon, which its view does not separate
from an access, so the silicon saving is below the figure's.

The hold slack at ff fell from +0.044 to +0.012 ns on the same kind of path,
a scan input into the weight store's write data. The flow's ECO round
repairs hold to 0.04 ns on its own extraction, which sign-off's reads about
0.03 ns lower on these nets (as for 1.4).

Project checks on this layout, each with its bad case where it has one, all
passed: the floorplan check (1.3's outline and pins, utilization 60.3%), scan
shift on the routed netlist (8 chains, 9,768 flops), the scan-enable proof
(888 buffers and inverters), the four-state check of the RTL and the routed
netlist, the clock-tree check, the SRAM pin slew check, the correlation
check, the feed points, the hand-off views (``make handoff RELEASE=1.5``,
with the LEF's size and 256 pins equal to 1.3's), the capture-cycle hold
report and the gate enable report.

Not checked
-----------

The SRAMs' insides (black boxes in DRC and LVS), glitch power, paths
through the SRAMs beyond their typical-only views, and the silicon effect of
an idle macro edge, as for 1.4.
