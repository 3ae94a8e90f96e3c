r31: closing run of release 1.6
===============================

The layout is the one that ``make base-lp`` builds at commit e36357a:
release 1.5's RTL with 1.6's specification patch, synthesized at 12.0 ns,
in 1.2's outline, with the base tree and leaf gates (trial T2 of r30). The
final DEF's md5 is 80f20bdf, the synthesized netlist's b0c0a327, the routed
netlist's ba308e8f and the ss SPEF's f31704e6. The build was made afresh at
that commit after a settings change and gave the same final DEF as the
trial's.

The run
-------

``signoff run signoff/himalia_scl_base_lp.toml --record`` ended SIGNOFF
PASS after 38 minutes, with every check of the configuration passing, the
power goal of at most 124.0 mW among them, and wrote the configuration's
figures to ``runs/signoff.csv``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  structure    7 of 7 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 97 s
    PASS  crossings    9 of 9 items passed, 111 s
    PASS  grid         7 of 7 items passed, 166 s
    PASS  placement    4 of 4 items passed, 175 s
    PASS  parasitics   3 of 3 items passed, 189 s
    PASS  electrical   19 of 19 items passed, 189 s
    PASS  slack        36 of 36 items passed, 199 s
    PASS  corners      12 of 12 items passed, 221 s
    PASS  macros       11 of 11 items passed, 637 s
    PASS  bench        17 of 17 items passed, 638 s
    PASS  coverage     3 of 3 items passed, 672 s
    PASS  exceptions   3 of 3 items passed, 692 s
    PASS  constrained  19 of 19 items passed, 693 s
    PASS  clocks       22 of 22 items passed, 693 s
    PASS  sdc          24 of 24 items passed, 694 s
    PASS  equiv        6 of 6 items passed, 817 s
    PASS  rtl          7 of 7 items passed, 824 s
    PASS  routing      6 of 6 items passed, 832 s
    PASS  power        5 of 5 items passed, 871 s
    PASS  ir           2 of 2 items passed, 1048 s
    PASS  gatesim      24 of 24 items passed, 1089 s
    PASS  lvs          11 of 11 items passed, 1089 s
    PASS  mutants      2 of 2 items passed, 1172 s
    PASS  drc          3 of 3 items passed, 1624 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS himalia_scl_base_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures
-------

Sign-off's figures, with 1.2's closing run and 1.5's beside them:

====================================== ===================== ===================== =====================
figure                                 1.2 (r17)             1.5 (r28)             1.6
====================================== ===================== ===================== =====================
``clk_core`` period                    12.0 ns               10.0 ns               12.0 ns
setup at ss                            +0.539 ns             +0.148 ns             +1.179 ns
worst setup path                       ``u_regs.hist_base``  ``scan_in[2]`` to     ``scan_lockup_5_16``
                                       to ``u_histogram``    ``u_weight_store``    to ``u_ahb_slave``
                                                                                   (scan data)
hold at ff                             +0.051 ns             +0.012 ns             +0.091 ns
worst hold path                        ``cam_data[43]``      ``scan_in[3]``        ``cam_data[2]`` to
                                                                                   ``u_cam_in``
power on the workload, tt              124.4 mW              100.1 mW              90.04 mW
last row's flags after the last beat   23 cycles             23, 230 ns            23, 276 ns
IR, ``VDD`` and ``VSS``                0.34%, 0.36%          0.302%, 0.291%        0.266%, 0.269%
wire                                   3.05 m                3.50 m                3.01 m
synthesized cells                      31,191                33,547                33,217
coverage, lines and branches           99.5%, 99.5%          99.57%, 99.01%        99.44%, 99.18%
mutants, all and control               25 of 30, 15 of 20    26 of 30, 15 of 20    26 of 30, 15 of 20
====================================== ===================== ===================== =====================

Power by class (``make base-lp-power-breakdown``): internal 26.71, switching
9.19, leakage 0.14, clock 11.97, sequential 21.04, combinational 1.02,
macro 56.01 mW, of which 54.00 mW is added by ``[power.macro_mw]`` and
2.01 mW comes from the SRAM views; standard cells 34.03 mW. By unit the
largest parts are the clock tree (11.81 mW), the line buffer (7.06), the
weight store (5.55), the site-table logic in ``u_decision`` (2.35) and the
camera FIFO (1.97). ``make base-lp-sram-duty`` on the same workload finds
the SRAMs enabled on 2.0 to 5.0% of the cycles (line buffers 4.97 and
5.00%, weight banks 3.02 to 3.03%, site table 2.02%, histograms 2.74 and
2.72%), and its gated clock power agrees with the sign-off's SRAM rows
(2.02 mW in all against 2.01).

The project's checks ran on this layout (the same final DEF as r30's
trial T2): the floorplan check found die, core, rows, nine macros, 256 pins
and the grid as recorded (utilization 45.3% at the floorplan, with its bad
case); the clock-tree check 2.900 to 3.269 ns and skew 0.370 ns at ss
(0.198 tt, 0.148 ff) over 9,007 sinks with the 18 macro clock pins; SRAM
pin slews at most 0.187 ns (data), 0.172 ns (address) and 0.153 ns (clock);
eight chains of 1,221 flops shift 9,832 bits with none wrong; the
scan-enable proof and the four-state checks of the RTL and the routed
netlist pass, each with its bad case; the correlation check passes with the
base margins (``doc/correlation.rst``); the LEF has 1.2's size and 256
pins; the hand-off check passes with its bad case. Gate enables at ss: SRAM
gates +7.98 ns and unit gates +7.79 ns routed (+9.30 and +10.38 ns at
placement), ``flag_ready`` +1.66 ns, all on the flow's extraction. The
capture-cycle report finds hold met at ff for every clock pair
(``doc/integration.rst``, Release 1.6).

Not run
-------

``make signoff`` and the release run come in r32. No 'tool:' row or other
pending row applies to this configuration.
