r35: release build of 1.6.1
===========================

A clean checkout of commit d353d44 beside the lock folder, with an empty
build folder, ran ``make signoff`` (4,482 s), and then ``signoff run
signoff/himalia_scl_base_lp.toml --release`` on its results (3,072 s, beside the 'tool:' rows below).
The final DEFs of 1.6.1, 1.5 and 1.4 are byte-identical to those of the
closing runs r34, r28 and r25 (md5 08642bbb, 8005bc88 and da54375b). CI ran
beside the build's first quarter on a clean clone of the same commit (35
steps, 706 s, all pass).

make signoff
------------

Every flow built, 1.0 to 1.5 and 1.6.1. All 71 steps passed, with the three
sign-off runs, 1.6.1's beside 1.5's and then 1.4's::

    == base_lp_signoff: SIGNOFF PASS himalia_scl_base_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == fast_lp_signoff: SIGNOFF PASS himalia_scl_fast_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    == fast_signoff: SIGNOFF PASS himalia_scl_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    sign-off and the project's checks passed

1.6.1's run compared its figures with those that r34 wrote to
``runs/signoff.csv`` (record, 30th check) and found them equal. The steps
include every project check on the 1.6.1 layout (the outline record against
this build's 1.2 layout, floorplan against that record with its bad case,
scan shift, scan-enable proof, four-state of the RTL and the routed netlist,
clock tree, SRAM pin slew and correlation with their bad cases, hand-off
views and their check, the LEF against 1.2's, which has 1.2's size and 256
pins), the port-cases bench with its bad case (each of the three cases
detected on the RTL before the mend), its gate-enable and capture-cycle
reports, power by unit (91.57 mW, reconciled with the run's classes) and
SRAM duty, the same checks on the 1.3, 1.4 and 1.5 layouts and the 1.2
layout's, and the base checks: the views of 1.0, 1.1, 1.2, 1.3, 1.4 and 1.5
equal the checksums of r13, r15, r18, r21, r26 and r29, the GDS aside.

The release run
---------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  crossings    9 of 9 items passed, 189 s
    PASS  antenna      1 of 1 items passed, 222 s
    PASS  grid         7 of 7 items passed, 280 s
    PASS  placement    4 of 4 items passed, 313 s
    PASS  electrical   19 of 19 items passed, 925 s
    PASS  parasitics   3 of 3 items passed, 926 s
    PASS  slack        36 of 36 items passed, 929 s
    PASS  corners      12 of 12 items passed, 932 s
    PASS  routing      6 of 6 items passed, 1442 s
    PASS  bench        17 of 17 items passed, 1444 s
    PASS  coverage     3 of 3 items passed, 1448 s
    PASS  equiv        6 of 6 items passed, 1460 s
    PASS  macros       11 of 11 items passed, 1464 s
    PASS  exceptions   3 of 3 items passed, 1486 s
    PASS  clocks       22 of 22 items passed, 1486 s
    PASS  constrained  19 of 19 items passed, 1487 s
    PASS  sdc          24 of 24 items passed, 1487 s
    PASS  power        5 of 5 items passed, 1536 s
    PASS  rtl          7 of 7 items passed, 1592 s
    PASS  gatesim      24 of 24 items passed, 1772 s
    PASS  ir           2 of 2 items passed, 1967 s
    PASS  lvs          11 of 11 items passed, 2091 s
    PASS  mutants      2 of 2 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 3060 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS himalia_scl_base_lp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Hand-off
--------

``make handoff RELEASE=1.6`` built 1.6.1's views into
``build/handoff_1.6/``, and ``make handoff-check`` passed on them with its
bad case. Their checksums, the GDS aside (its records carry the time of
writing), are in ``runs/r35_handoff.sha256``, and the working build's views
give the same sums. They replace r32's views of 1.6, which carry the port
faults.

The 'tool:' rows
----------------

The mutant checks of the 1.0, 1.1, 1.2 and 1.3 configurations ran again
alone in the working build (``signoff run CONFIG --only mutants``: 930 s,
1,041 s, 1,135 s and 1,149 s, beside the release build). In each the
weight-store mutant's proof ran out of its fixed limit once more, so the
check counts 25 of 30 and ends OPEN on its 'tool:' row. The rows of 1.0 to
1.3 stay as recorded.
