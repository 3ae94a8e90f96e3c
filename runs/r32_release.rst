r32: release build of 1.6
=========================

A clean checkout of commit 40a4de9 (tag ``release-1.6``) beside the lock
folder, with an empty build folder, ran ``make signoff`` (4,515 s), and
then ``signoff run signoff/himalia_scl_base_lp.toml --release`` on its
results (1,742 s). The final DEFs of 1.6, 1.5 and 1.4 are byte-identical to
those of the closing runs r31, r28 and r25 (md5 80f20bdf, 8005bc88 and
da54375b). CI ran beside the build's first half on a clean clone of
3de9967, whose code the release commit keeps (33 steps, 694 s, all pass).

make signoff
------------

Every flow built, 1.0 to 1.6. All 70 steps passed, with the three sign-off
runs, 1.6's beside 1.5's and then 1.4's::

    == base_lp_signoff: SIGNOFF PASS himalia_scl_base_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == fast_lp_signoff: SIGNOFF PASS himalia_scl_fast_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == fast_signoff: SIGNOFF PASS himalia_scl_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off and the project's checks passed

The steps include every project check on the 1.6 layout (the outline record
against this build's 1.2 layout, floorplan against that record with its bad
case, scan shift, scan-enable proof, four-state of the RTL and the routed
netlist, clock tree, SRAM pin slew and correlation with their bad cases,
hand-off views and their check, the LEF against 1.2's), its gate-enable and
capture-cycle reports, power by unit (90.04 mW, reconciled with the run's
classes) and SRAM duty, the same checks on the 1.3, 1.4 and 1.5 layouts and
the 1.2 layout's, and the base checks: the views of 1.0, 1.1, 1.2, 1.3, 1.4
and 1.5 equal the checksums of r13, r15, r18, r21, r26 and r29, the GDS
aside.

The release run
---------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  crossings    9 of 9 items passed, 95 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  placement    4 of 4 items passed, 510 s
    PASS  grid         7 of 7 items passed, 733 s
    PASS  routing      6 of 6 items passed, 845 s
    PASS  equiv        6 of 6 items passed, 852 s
    PASS  bench        17 of 17 items passed, 854 s
    PASS  parasitics   3 of 3 items passed, 900 s
    PASS  electrical   19 of 19 items passed, 900 s
    PASS  slack        36 of 36 items passed, 902 s
    PASS  corners      12 of 12 items passed, 904 s
    PASS  coverage     3 of 3 items passed, 934 s
    PASS  macros       11 of 11 items passed, 971 s
    PASS  power        5 of 5 items passed, 998 s
    PASS  exceptions   3 of 3 items passed, 1033 s
    PASS  constrained  19 of 19 items passed, 1034 s
    PASS  clocks       22 of 22 items passed, 1035 s
    PASS  sdc          24 of 24 items passed, 1034 s
    PASS  rtl          7 of 7 items passed, 1124 s
    PASS  ir           2 of 2 items passed, 1191 s
    PASS  gatesim      24 of 24 items passed, 1203 s
    PASS  lvs          11 of 11 items passed, 1232 s
    PASS  mutants      2 of 2 items passed, 1322 s
    PASS  drc          3 of 3 items passed, 1732 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS himalia_scl_base_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

1.6 beside 1.2 and 1.5. The 1.6 figures are those of this build, equal to
r31's; 1.2's come from its closing run r17 (power by class from r30's
measurement on the rebuilt 1.2 layout), 1.5's from r28.

====================================== ====================== ====================== ======================
figure                                 1.2 (r17)              1.5 (r28)              1.6
====================================== ====================== ====================== ======================
``clk_core`` period, outline           12.0 ns, base          10.0 ns, compact       12.0 ns, 1.2's
power on the workload, tt              124.4 mW               100.1 mW               90.04 mW
internal, switching, leakage           56.26, 13.96, 0.14     33.05, 12.91, 0.14     26.71, 9.19, 0.14
clock, sequential, combinational       12.11, 21.73, 7.06     18.02, 24.71, 1.22     11.97, 21.04, 1.02
macro (54.0 mW of it added)            83.47                  56.16                  56.01
setup at ss                            +0.539 ns              +0.148 ns              +1.179 ns
worst setup path                       ``u_regs.hist_base``   ``scan_in[2]`` to      ``scan_lockup_5_16``
                                       to ``u_histogram``     ``u_weight_store``     to ``u_ahb_slave``
hold at ff                             +0.051 ns              +0.012 ns              +0.091 ns
worst hold path                        ``cam_data[43]``       ``scan_in[3]``         ``cam_data[2]``
gate enables at ss, SRAM and unit      unit gates only        +4.730, +5.424 ns      +7.98, +7.79 ns
last row's flags after the last beat   23 cycles, 276 ns      23 cycles, 230 ns      23 cycles, 276 ns
insertion at ss                        2.678 to 3.262 ns      3.029 to 3.419 ns      2.900 to 3.269 ns
skew at ss, tt, ff                     0.583, 0.292, 0.179    0.391, 0.214, 0.149    0.370, 0.198, 0.148
SRAM pin slews, data, address, clock   0.183, 0.169, 0.213    0.242, 0.221, 0.150    0.187, 0.172, 0.153
IR, ``VDD`` and ``VSS``                0.34%, 0.36%           0.302%, 0.291%         0.266%, 0.269%
global route overflow                  0                      0                      0
routed wire                            3.05 m                 3.50 m                 3.01 m
utilization at the floorplan           45% (1.0 netlist)      60.3%                  45.3%
correlation, endpoints and wire C      met (1.0 layout, r12)  +0.134 ns, -0.2%       -0.168 ns, +0.0%
placed and synthesized cells           38,938, 31,191         45,685, 33,547         41,411, 33,217
spare clusters, cells                  50, 450                58, 522                51, 459
mutants, all and control               25 of 30, 15 of 20     26 of 30, 15 of 20     26 of 30, 15 of 20
====================================== ====================== ====================== ======================

The gate-enable figures are the flow's extraction (``make
base-lp-gate-enables``); the others are sign-off's or the project checks'.
The routed picture is ``doc/images/routed_1_6.png``.

Hand-off
--------

``make handoff RELEASE=1.6`` built the views into ``build/handoff_1.6/``,
and ``make handoff-check`` passed on them with its bad case. Their
checksums, the GDS aside (its records carry the time of writing), are in
``runs/r32_handoff.sha256``, and the working build's views give the same
sums. The LEF has 1.2's size and 256 pins (``make
base-lp-lef-check``).

The 'tool:' rows
----------------

The mutant checks of the 1.1, 1.2 and 1.3 configurations ran again alone in
the working build (``signoff run CONFIG --only mutants``: 488 s, 722 s and
634 s). In each the weight-store mutant's proof ran out of its fixed limit
once more, so the check counts 25 of 30 and ends OPEN on its 'tool:' row.
The rows of 1.0 to 1.3 stay as recorded.
