r24: release build of 1.4
=========================

A clean checkout of commit 295d64b beside the lock folder, with an empty
build folder, ran ``make signoff`` (5,808 s, while CI ran beside it for its
first 14 minutes), and then ``signoff run signoff/himalia_scl_fast.toml
--release`` on its results (1,894 s, beside the 1.2 sign-off run). The fast
final DEF is byte-identical to that of the closing run r23 (md5
ec755368).

make signoff
------------

Every flow built, and every project check passed on the 1.2, 1.3 and 1.4
layouts, with the 1.0, 1.1, 1.2 and 1.3 base checks (their views equal the
checksums of r13, r15, r18 and r21, the GDS aside), except these steps::

    failed: fast_correlation
    failed: fast_handoff
    failed: compact_signoff
    failed: eco12_signoff

* ``fast_correlation`` is the open item of ``doc/correlation.rst``: five
  stage-margin findings on ``u_decision.table_p0_wdata``, as in r23.
* ``fast_handoff``: the hand-off check compared the 1.4 views' functional
  SDC with the 1.0 constraints (``clk_core`` 10 ns against 12 ns). Commit
  d4c8d9d passes ``constraints/fast`` to the check for ``RELEASE=1.4`` and
  adds ``make fast-lef-check``; it changes no input of the layout. On the
  same build at d4c8d9d, ``make handoff handoff-check handoff-check-bad
  RELEASE=1.4`` and ``make fast-lef-check fast-lef-check-bad`` passed::

      handoff check: pass
      LEF: release 1.4 has 1.3's size and 256 pins
      detected: pin ahb_haddr[0] differs

* ``compact_signoff`` and ``eco12_signoff`` count as failed because the step
  takes only SIGNOFF PASS. Both ended SIGNOFF OPEN on the mutant row alone,
  as in r21, and the 'tool:' rows were tried again: the weight-store
  mutant's proof ran out of its fixed CPU limit in both runs (25 of 30)::

      SIGNOFF OPEN himalia_scl_compact (not signed off): 29 passed; open: mutants
      SIGNOFF OPEN himalia_scl_1_2 (not signed off): 30 passed; open: mutants

The speed grade's sign-off in ``make signoff``::

    SIGNOFF PASS himalia_scl_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release run
---------------

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 2 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  crossings    9 of 9 items passed, 169 s
    PASS  antenna      1 of 1 items passed, 173 s
    PASS  placement    4 of 4 items passed, 174 s
    PASS  grid         7 of 7 items passed, 193 s
    PASS  parasitics   3 of 3 items passed, 499 s
    PASS  electrical   19 of 19 items passed, 501 s
    PASS  slack        36 of 36 items passed, 542 s
    PASS  corners      12 of 12 items passed, 558 s
    PASS  routing      6 of 6 items passed, 584 s
    PASS  equiv        6 of 6 items passed, 1020 s
    PASS  exceptions   3 of 3 items passed, 1122 s
    PASS  clocks       22 of 22 items passed, 1123 s
    PASS  constrained  19 of 19 items passed, 1123 s
    PASS  sdc          24 of 24 items passed, 1124 s
    PASS  bench        17 of 17 items passed, 1169 s
    PASS  macros       11 of 11 items passed, 1170 s
    PASS  coverage     3 of 3 items passed, 1180 s
    PASS  lvs          11 of 11 items passed, 1185 s
    PASS  rtl          7 of 7 items passed, 1442 s
    PASS  power        5 of 5 items passed, 1718 s
    PASS  gatesim      24 of 24 items passed, 1722 s
    PASS  ir           2 of 2 items passed, 1795 s
    PASS  mutants      2 of 2 items passed, 1850 s
    PASS  drc          3 of 3 items passed, 1881 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_flag_latency_cycles=23 bench_cam_stall_cycles=0 synth_cells=33366 die_area_um2=4.7524e+06 core_area_um2=4.6587e+06 cell_area_um2=5.9918e+05 wire_length_um=3.57e+06 power_mw=143.43 period_ns=10 setup_slack_ns=0.13348 hold_slack_ns=0.037788 timed_endpoints=55194 exceptions=17 excepted_endpoints=9989 max_delays_ns=10
    SIGNOFF PASS himalia_scl_fast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    exit 0 after 1894 s

The release run took every check with no pending row, and compared the
figures with ``runs/signoff.csv`` (record passes): release 1.4 is signed
off. Its figures are those of r23 (``runs/r23_closing.rst``).

Hand-off views
--------------

``make handoff RELEASE=1.4`` in the release build wrote the views into
``build/handoff_1.4/``; ``runs/r24_handoff.sha256`` holds their checksums,
the GDS aside, whose records carry the time of writing. The working build's
views equal them.
