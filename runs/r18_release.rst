r18: release 1.2
================

Release 1.2 is commit eb6021d. It was built from a clean checkout of that
commit beside the lock folder, with the build folder linked to an empty
folder: ``make signoff``, then ``signoff run signoff/himalia_scl_1_2.toml
--release`` on its results. Neither gave SIGNOFF PASS, so the block is not
signed off; every check but the mutant score passed in both.

make signoff
------------

The three flows ran in turn (1.0 to GDS, the 1.1 ECO, the 1.2 metal-only
ECO), then the 1.2 sign-off in the background beside the project's checks,
in 37 minutes. Every project check passed:

::

    == eco12_scan_shift: make eco12-scan-check                      pass
    == eco12_four_state: make eco12-xcheck                          pass
    == eco12_clock_tree: make eco12-clock-check                     pass
    == eco12_sram_slew: make eco12-sram-slew-check                  pass
    == last_totals_proof: make last-totals-proof last-totals-proof-bad  pass
    == mutant_proof: make mutant-proof mutant-proof-bad             pass
    == handoff: make handoff handoff-check handoff-check-bad        pass
    == floorplan: make floorplan-check floorplan-check-bad          pass
    == correlation: make correlation correlation-bad                pass
    == base_views: make base-check base-check-bad                   pass
    == base_views_1_1: make base-check-1.1 base-check-1.1-bad       pass
    == eco12_signoff: SIGNOFF OPEN himalia_scl_1_2 (not signed off): 30 passed; open: mutants

The sign-off run compared its figures with those that r17 recorded
(``record`` passed), and its mutant row ran out of the proof's CPU limit as
in r17 (25 of 30, 15 of 20 in control logic). The 1.0 views equal r13's
checksums and the 1.1 views equal r15's, the GDS aside. The 1.1 and 1.2 DEFs
of this build are byte-identical to those of the working build that r17
judged.

Release run
-----------

``signoff run signoff/himalia_scl_1_2.toml --release`` on the same build
took 28 minutes and ended SIGNOFF FAIL: 30 checks passed, the lock check
among them, and the mutant check failed, since a release run takes no
pending row::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       7 of 7 items passed
    FAIL  mutants      1 of 2 items passed, 1235 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL himalia_scl_1_2 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The weight-store mutant's proof ran out of its CPU limit again, as in every
full run of 1.1 and 1.2; ``make mutant-proof`` passed in the same build.

Figures
-------

===================================== ============================== ==============================
figure                                1.1 (r15)                      1.2 (r18)
===================================== ============================== ==============================
setup, worst over modes and corners   +0.540 ns                      +0.539 ns, ``u_regs.hist_base[1]``
                                                                     to ``u_histogram.score_excess[0][20]``
hold, worst                           +0.051 ns                      +0.051 ns, ``cam_data[43]`` to
                                                                     ``u_cam_in.beat_data[43]``
clk_core insertion and skew, ss       2.678 to 3.262 ns, 0.584 ns    2.678 to 3.262 ns, 0.583 ns
clk_core skew, tt and ff              0.292, 0.179 ns                0.292, 0.179 ns
SRAM pin slews, data, address, clock  0.183, 0.169, 0.213 ns         0.183, 0.169, 0.213 ns
frozen                                0 moved, 0 resized             0 added, removed, moved or
                                                                     resized; base layers, clock
                                                                     tree, pins, pin order, outline,
                                                                     via4 and met5 unchanged
layers that carry the change                                         li1, mcon, met1, via, met2,
                                                                     via2, met3, via3, met4
nets rerouted                                                        37 (goal at most 37)
placed cells, die                     38,938, 6,365,576 um2          38,938, 6,365,576 um2
IR drop, power                        0.36%, 124.3 mW                0.36%, 124.4 mW
mutants                               25 of 30, 15 of 20             25 of 30, 15 of 20
===================================== ============================== ==============================

The hand-off views that ``make handoff`` built from the 1.2 layout have the
checksums in ``runs/r18_handoff.sha256`` (the GDS aside, whose records carry
the time of writing; it is 114,832,610 bytes). The SDC of both modes equal
1.1's, and the other views differ from 1.1's as the layout does.
