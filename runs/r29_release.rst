r29: release build of 1.5
=========================

A clean checkout of commit b16b39d (tag ``release-1.5``) beside the lock
folder, with an empty build folder, ran ``make signoff`` (2,628 s), and
then ``signoff run signoff/himalia_scl_fast_lp.toml --release`` on its
results (1,536 s). The final DEFs of 1.5 and 1.4 are byte-identical
to those of the closing runs r28 and r25 (md5 8005bc88 and da54375b).

A first clean build, of commit 4af82b6, ran ``make signoff`` in 3,115 s with
CI beside it. Every step passed but one: the SRAM duty step read the power
table of a sign-off folder that only the working build had
(``signoff_fast_r25``) and stopped::

    power_breakdown: build/signoff_fast_r25/activity/run.log: no clk_core cycle count of the sign-off's workload run
    failed: sram_duty

Commit b16b39d runs the duty reports after the two sign-off runs and
compares them with those runs; it changes nothing else, and the release
build above is of that commit.

make signoff
------------

Every flow built, 1.0 to 1.5. All 56 steps passed, with the two sign-off
runs::

    == fast_signoff: SIGNOFF PASS himalia_scl_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == fast_lp_signoff: SIGNOFF PASS himalia_scl_fast_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off and the project's checks passed

The steps include every project check on the 1.5 layout (floorplan against
1.3's outline and pins, scan shift, scan-enable proof, four-state of the RTL
and the routed netlist, clock tree, SRAM pin slew, correlation with the
stage margins, feed points, hand-off views and their LEF against 1.3's), the
same checks on the 1.3 and 1.4 layouts, the 1.2 layout's scan, four-state,
clock-tree and SRAM pin checks, the gate enable
and capture-cycle reports of 1.4 and 1.5, 1.5's power by unit (100.10 mW,
reconciled with the run's classes) and the SRAM duty of both, and the base
checks: the views of 1.0, 1.1, 1.2, 1.3 and 1.4 equal the checksums of r13,
r15, r18, r21 and r26, the GDS aside. 1.2 and 1.3 are no longer signed off in
``make signoff``; their verdicts stand from r18 and r21 while their views
hold.

The release run
---------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 79 s
    PASS  antenna      1 of 1 items passed, 84 s
    PASS  crossings    9 of 9 items passed, 109 s
    PASS  placement    4 of 4 items passed, 119 s
    PASS  parasitics   3 of 3 items passed, 169 s
    PASS  electrical   19 of 19 items passed, 169 s
    PASS  slack        36 of 36 items passed, 181 s
    PASS  corners      12 of 12 items passed, 188 s
    PASS  macros       11 of 11 items passed, 647 s
    PASS  lvs          11 of 11 items passed, 733 s
    PASS  equiv        6 of 6 items passed, 762 s
    PASS  bench        17 of 17 items passed, 793 s
    PASS  coverage     3 of 3 items passed, 812 s
    PASS  clocks       22 of 22 items passed, 878 s
    PASS  constrained  19 of 19 items passed, 878 s
    PASS  exceptions   3 of 3 items passed, 878 s
    PASS  sdc          24 of 24 items passed, 878 s
    PASS  power        5 of 5 items passed, 905 s
    PASS  routing      6 of 6 items passed, 941 s
    PASS  gatesim      24 of 24 items passed, 982 s
    PASS  ir           2 of 2 items passed, 1035 s
    PASS  rtl          7 of 7 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 1526 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS himalia_scl_fast_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures
-------

The release run's figures equal r28's: power 100.1 mW (at most 128.0), setup
+0.148 ns at ss (``scan_in[2]`` to ``u_weight_store.bank_p0_wdata[3][3]``),
hold +0.012 ns at ff, the last row's flags 23 cycles after the last beat,
33,547 synthesized cells, routed wire 3.50 m. The clock, slew, scan and
correlation figures of r28 are those of the same layout.

Hand-off
--------

``make handoff RELEASE=1.5`` in the release build; the checksums of the
views, the GDS aside (its records carry the time of writing), are in
``runs/r29_handoff.sha256``, and the working build's views match them. The
LEF has 1.3's size and 256 pins (``make fast-lp-lef-check``).

The 'tool:' rows
----------------

In the working build, ``signoff run signoff/himalia_scl_1_2.toml --only
mutants`` ran out on the weight-store mutant's proof again (25 of 30, open
on its 'tool:' row), as in r21, r24 and r26. The rows stay.
