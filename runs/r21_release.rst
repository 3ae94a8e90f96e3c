r21: release 1.3
================

The release build of release 1.3, the compact derivative, from a clean
checkout of commit a3cd817 (tag ``release-1.3``) beside the lock folder, with
an empty build folder (a link to an empty folder outside the checkout).

make signoff
------------

``make signoff`` took 2,860 s (47.7 minutes). It built 1.0, 1.1, 1.2 and the
derivative, ran the 1.2 and the derivative's sign-off side by side, and
every project check passed::

    == flow: make final                                  pass
    == eco_flow: make eco                                pass
    == eco12_flow: make eco12                            pass
    == compact_flow: make compact                        pass
    == eco12_scan_shift, eco12_four_state, eco12_clock_tree, eco12_sram_slew   pass
    == last_totals_proof, mutant_proof, handoff          pass
    == compact_floorplan: make compact-floorplan-check compact-floorplan-check-bad-compact   pass
    == compact_scan_shift: make compact-scan-check compact-scan-check-bad                   pass
    == compact_four_state: make compact-xcheck compact-xcheck-bad                           pass
    == compact_clock_tree: make compact-clock-check compact-clock-check-bad-compact         pass
    == compact_sram_slew: make compact-sram-slew-check compact-sram-slew-check-bad-compact  pass
    == compact_correlation: make compact-correlation compact-correlation-bad                pass
    == compact_feed_points: make compact-feed-points-check compact-feed-points-check-bad    pass
    == compact_handoff: make handoff handoff-check handoff-check-bad RELEASE=1.3            pass
    == floorplan, correlation (1.0)                      pass
    == base_views: make base-check base-check-bad        pass
    == base_views_1_1: make base-check-1.1 base-check-1.1-bad   pass
    == base_views_1_2: make base-check-1.2 base-check-1.2-bad   pass
    == eco12_signoff: SIGNOFF OPEN himalia_scl_1_2 (not signed off): 30 passed; open: mutants; not applicable: rebuilt, levels, faults
    == compact_signoff: SIGNOFF OPEN himalia_scl_compact (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

It ends with "failed: eco12_signoff, compact_signoff" and exit status 2,
since its sign-off steps pass on SIGNOFF PASS alone. Both runs' record
checks passed (17 of 17): their figures equal r17's and r20's in
``runs/signoff.csv``. The 1.2 run's IR figures are r17's (0.343% on VDD,
0.359% on VSS), so moving the base's feed points into their own file
changed nothing. The base checks found r13's, r15's and r18's hand-off
checksums for 1.0, 1.1 and 1.2.

The release run
---------------

``signoff run signoff/himalia_scl_compact.toml --release`` on those results,
26 minutes::

    PASS  slack        36 of 36 items passed
    PASS  lvs          11 of 11 items passed
    PASS  ir           2 of 2 items passed
    FAIL  mutants      1 of 2 items passed, 1352 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1553 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL himalia_scl_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release run takes no pending row, so the mutant check, which the
derivative's 'tool:' row holds open in every other run, fails it; the
command's proof of the weight-store mutant ran out of its fixed CPU limit
again. Every other check passed, lock, goals and record among them. Release
1.3 is not signed off.

Layout and figures
------------------

The derivative's final DEF of this build is byte-identical to that of the
closing run r20 (both 517b6d18b48eb653552e8a45f37bea75 by MD5), and the 1.2
final DEF to r18's, so the figures of ``runs/r20_closing.rst`` (beside 1.2's)
are those of this release: die 2663.40 x 1784.32 um (4,752,358 um2), 60.0%
at the floorplan, setup +0.758 ns, hold +0.055 ns, insertion 2.793 to
3.345 ns with skew 0.552 ns at ss, SRAM pin slews within 0.227 ns, IR
0.378% and 0.358%, 128.2 mW, no global-route overflow, 3.43 m of wire,
correlation within its limits, 40,843 placed cells (31,180 synthesized).
The picture is ``doc/images/routed_1_3.png``.

Hand-off views
--------------

``runs/r21_handoff.sha256`` holds the SHA-256 of the derivative's hand-off
views in ``build/handoff_1.3/`` (``make handoff RELEASE=1.3``), the GDS aside,
whose records carry the time of writing. A build of the same commit in the
working checkout gave the same checksums.
