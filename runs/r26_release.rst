r26: release build of 1.4
=========================

A clean checkout of commit 2108178 beside the lock folder, with an empty
build folder, ran ``make signoff`` (4,667 s, with CI beside it for its first
13 minutes), and then ``signoff run signoff/himalia_scl_fast.toml
--release`` on its results (1,335 s, beside the 1.2 sign-off run). The fast
final DEF is byte-identical to that of the closing run r25 (md5 da54375b).

make signoff
------------

Every flow built, and every project check passed on the 1.2, 1.3 and 1.4
layouts, the speed grade's correlation check and the histogram unit bench
among them, with the 1.0, 1.1, 1.2 and 1.3 base checks (their views equal
the checksums of r13, r15, r18 and r21, the GDS aside). 38 steps passed and
two failed::

    failed: compact_signoff
    failed: eco12_signoff

Both count as failed because the step takes only SIGNOFF PASS. Both ended
SIGNOFF OPEN on the mutant row alone, as in r21 and r24. The 'tool:' rows
were tried again: the weight-store mutant's proof ran out of its fixed CPU
limit in both runs (25 of 30)::

    SIGNOFF OPEN himalia_scl_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF OPEN himalia_scl_1_2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults

The speed grade's sign-off in ``make signoff``::

    SIGNOFF PASS himalia_scl_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

In the working build, ``signoff run signoff/himalia_scl_eco.toml --only
mutants`` (1.1) ran out the same way (25 of 30), and the 1.0 run of r25
finished it (26 of 30).

The release run
---------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  antenna      1 of 1 items passed, 91 s
    PASS  crossings    9 of 9 items passed, 122 s
    PASS  grid         7 of 7 items passed, 125 s
    PASS  parasitics   3 of 3 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 184 s
    PASS  slack        36 of 36 items passed, 190 s
    PASS  corners      12 of 12 items passed, 194 s
    PASS  exceptions   3 of 3 items passed, 392 s
    PASS  constrained  19 of 19 items passed, 392 s
    PASS  clocks       22 of 22 items passed, 392 s
    PASS  sdc          24 of 24 items passed, 393 s
    PASS  placement    4 of 4 items passed, 476 s
    PASS  routing      6 of 6 items passed, 568 s
    PASS  macros       11 of 11 items passed, 576 s
    PASS  bench        17 of 17 items passed, 731 s
    PASS  equiv        6 of 6 items passed, 836 s
    PASS  coverage     3 of 3 items passed, 847 s
    PASS  lvs          11 of 11 items passed, 959 s
    PASS  rtl          7 of 7 items passed, 1043 s
    PASS  gatesim      24 of 24 items passed, 1140 s
    PASS  power        5 of 5 items passed, 1212 s
    PASS  ir           2 of 2 items passed, 1275 s
    PASS  mutants      2 of 2 items passed, 1300 s
    PASS  drc          3 of 3 items passed, 1326 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_flag_latency_cycles=23 bench_cam_stall_cycles=0 synth_cells=33366 die_area_um2=4.7524e+06 core_area_um2=4.6587e+06 cell_area_um2=5.9751e+05 wire_length_um=3.5675e+06 power_mw=143.39 period_ns=10 setup_slack_ns=0.13024 hold_slack_ns=0.043598 timed_endpoints=55194 exceptions=17 excepted_endpoints=9989 max_delays_ns=10
    SIGNOFF PASS himalia_scl_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run took every check with no pending row, and compared the
figures with ``runs/signoff.csv`` (record passes): release 1.4 is signed
off at commit 2108178. Its figures are those of r25
(``runs/r25_closing.rst``).

Hand-off views
--------------

``make handoff RELEASE=1.4`` in the release build wrote the views into
``build/handoff_1.4/``; ``runs/r26_handoff.sha256`` holds their checksums,
the GDS aside, whose records carry the time of writing. They differ from
r24's: the netlist, SPEF and Liberty follow the new hold cells, the LEF's
antenna figures the new wires, and the SDC's port budgets name another
reference register. The LEF keeps 1.3's size and 256 pins (``make
fast-lef-check`` in the same build).
