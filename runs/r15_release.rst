Release 1.1
===========

Release 1.1 is commit 547dfc1 (local tag ``release-1.1``). It was built from a clean checkout of
that commit beside the lock folder, with an empty build folder: ``make signoff``, which builds both
releases and runs both sign-off configurations and the project's checks, then ``signoff run
signoff/himalia_scl_eco.toml --release`` on its results. The block is not signed off. ``make signoff`` ended
SIGNOFF OPEN for both configurations, each with only the mutant row open, and the release run ended
SIGNOFF FAIL on that row alone, with the lock check passing in every run.

``make signoff``
----------------

``make signoff`` took 64 minutes. Both flows took about five minutes together, and the two sign-off
runs went one after the other beside the project's checks::

    == signoff: SIGNOFF OPEN himalia_scl (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 928 s
    == eco_signoff: SIGNOFF OPEN himalia_scl_eco (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    OPEN  mutants      1 of 2 items passed, 1043 s

In the 1.1 run lock, frozen, drc, goals and record passed among the 30. Every project check passed:
scan shift, four-state reset, clock tree, SRAM pin slew, floorplan, correlation, the own mutant
proof (proved in 36 s, its bad case refuted in 37 s), the 1.0 base views, the 1.1 scan shift,
four-state reset, clock tree and SRAM pin slew, and the 1.1 hand-off views, each with its bad case
where it has one. The script exits 1 because it counts only SIGNOFF PASS as a pass.

Two earlier attempts were stopped. The first, at commit 116b8ed, ran both sign-off runs side by
side, and the 1.1 run's routing check lost a tile router (exit -9) and ended in ERROR while the
machine also ran the continuous integration. The runs now go one after the other (commit ccce33f).
The second, at ccce33f, was stopped during its 1.0 sign-off run to take the final bench (commit
547dfc1). Each attempt started from a new checkout and an empty build folder.

The release run
---------------

The release run took 33 minutes on the results of ``make signoff``, beside that run's 1.1 sign-off
run::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 365 s
    PASS  slack        36 of 36 items passed, 634 s
    PASS  bench        17 of 17 items passed, 856 s
    PASS  equiv        6 of 6 items passed, 1010 s
    PASS  gatesim      24 of 24 items passed, 1035 s
    PASS  rtl          7 of 7 items passed, 1088 s
    PASS  lvs          11 of 11 items passed, 1147 s
    FAIL  mutants      1 of 2 items passed, 1268 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1985 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL himalia_scl_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

A release run takes no pending row, so the mutant bar, open under its 'tool:' row, fails it. The
weight-store mutant's proof ran out of its CPU limit again, and the count was 25 of 30 (15 of 20 in
control logic). Every other check passed, the lock check included, since this checkout stood beside
the lock folder.

Figures
-------

The 1.1 layout of the release build is byte-identical to r14's (final DEF SHA-256 ``4a4acca9...``),
and so is its 1.0 base (``1830f057...``), so every layout figure equals r14's
(``runs/r14_eco.rst``): setup +0.540 ns (``u_regs.hist_base[1]`` to
``u_histogram.score_excess[0][20]``), hold +0.051 ns (``cam_data[43]`` to
``u_cam_in.beat_data[43]``), 38,938 placed cells, die 6,365,576 um2, static drop 0.36%, power
124.3 mW, clk_core skew 0.584 ns at ss (insertion 2.678 to 3.262 ns, 8,950 sinks; 0.292 ns at tt,
0.179 ns at ff), SRAM pin slews 0.183 ns data, 0.169 ns address and 0.213 ns clock, 9,711 scan flops
shifted with 0 wrong. The frozen figures: 0 cells moved, 0 resized, 1,175 added, 120 removed (all
listed), pins, pin order and outline unchanged. The bench of the release build is the final one
(the window sweep over 480 ns, commit 547dfc1), where r14 ran the earlier sweep over 240 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r13)
     - 1.1 (r15)
   * - setup slack (ns)
     - +0.615
     - +0.540
   * - hold slack (ns)
     - +0.051
     - +0.051
   * - placed cells
     - 37,883
     - 38,938
   * - registers
     - 9,662
     - 9,711
   * - clk_core skew at ss (ns)
     - 0.596
     - 0.584
   * - worst SRAM clock pin slew (ns)
     - 0.212
     - 0.213
   * - static drop, worst rail
     - 0.36%
     - 0.36%
   * - mutants, all and control
     - 25 or 26 of 30, 15 of 20
     - 25 of 30, 15 of 20

Hand-off views
--------------

``make handoff`` wrote these views of the 1.1 layout (SHA-256). All but the GDS are byte-identical to
the views that r14's build wrote. The two GDS files are identical once the dates of their 543
library and structure records, which the writer sets to the time of writing, are blanked. The LEF
and both SDC files equal release 1.0's, since pins, outline and constraints did not change.

::

    14cc80c352d7ca337808e9075a9f5bb78dadde3fed5857f9f2f993e556fb802f  himalia_scl.gds
    7b94f89f898ad862b14ddf989fec12026c947f7ddde9676d091b0a81a9615d3c  himalia_scl.lef
    97414370f7f7d9042476fc78cff6f4a0c2371a51de21d3dc173207983c70a2f0  himalia_scl.v
    350e7e85bd47f372040da719e6b249220af1302c3c3bbcf47514c5839d8f1ca1  himalia_scl_ff_n40C_1v95.lib
    d8bed1e2bb451007c71c45dc32726e86080e94585da4c0027ef937dc9429b83e  himalia_scl_ff_n40C_1v95.spef
    eedf3cc175f88bfc5314b6d9b27522aacb53375b58aab39605c4c0e38bd0efd2  himalia_scl_func.sdc
    2a9bf74d6e64f20447768bd5086024e2dc4f4b50894011a8f91b30a180f09ca4  himalia_scl_shift.sdc
    3eb6c70f096d8c93b346840dc2cbfeb11d5a91f56b7490bc015f655127a46e4e  himalia_scl_ss_100C_1v60.lib
    d290badebef64b85f1277fa229e8a27328da3ba20f646d6e3df9989afc92cac4  himalia_scl_ss_100C_1v60.spef
    b31814265bce933ba91c5813e208df6f42c2fce48fbb54890590994f0ae1b529  himalia_scl_tt_025C_1v80.lib
    854b5cb901531a4ce5470a6a5c4a1c62d6ea9620c2c125874220811730249a20  himalia_scl_tt_025C_1v80.spef

``make base-check`` in the same run rebuilt the 1.0 views from the unchanged files and found every
one equal to release 1.0's checksums (``runs/r13_handoff.sha256``, the GDS aside), and its bad case
failed on the altered line.

What is open
------------

Only the mutant bar, in the 'tool:' rows ``himalia_scl:mutants`` and ``himalia_scl_eco:mutants``.
The weight-store mutant's proof ran out of its fixed CPU limit in every full run of 1.1, which then
counts 25 of 30 where 26 are needed. ``make mutant-proof`` stands in for that proof and passed in
the same ``make signoff``. The other four survivors are 1.0's and change nothing that the ports
show within the specification (``runs/r12_signoff.rst``). The register check leaves 14 compare
points to random simulation, among them the new popcount's outputs.
