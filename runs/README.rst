Runs
====

One row per run that reached a stage worth recording. WNS and TNS are
setup at ss_100C_1v60 in the functional mode, hold is the worst at
ff_n40C_1v95; figures after routing are from sign-off's own extraction
where the sign-off column names a run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - r01
     - e2a9980
     - synthesis, 3 to 6 lanes
     - 
     - 
     - 
     - 
     - 
     - 30,493 cells at 4 lanes
     - r01_lane_count.rst
   * - r02
     - f76e3b8
     - detailed placement
     - -0.062
     - -0.062
     - not timed
     - 
     - 
     - 45.0% of 6.41 mm2
     - r02_first_placement.rst
   * - r03
     - 3677f74
     - detailed placement
     - +0.243
     - 0
     - not timed
     - 
     - 
     - 45.0%, 33,572 cells
     - r02_first_placement.rst
   * - r04
     - ccbbceb
     - GDS, sign-off without the bench
     - +0.546
     - 0
     - +0.056
     - 0
     - 1 (npc.2)
     - 46.2% of 6.26 mm2, 36,903 cells
     - r04_first_signoff.rst
   * - r05
     - da757e7
     - GDS, correlation of the pre-route stages
     - +0.675 (flow)
     - 0
     - +0.056 (flow)
     - 0
     - not run
     - 46.3%
     - r05_correlation.rst
   * - r06
     - 436dfb7
     - GDS, whole sign-off run in both modes
     - +0.569
     - 0
     - +0.048
     - 0
     - 0
     - 46.2% of 6.26 mm2, 39,001 cells
     - r06_signoff.rst
   * - r07
     - 436dfb7 layout
     - correlation by endpoint class, no new layout
     - 
     - 
     - 
     - 
     - 
     - 
     - r07_stage_margins.rst
   * - r08
     - f0df724
     - whole sign-off run on the r06 layout, new bench tests
     - +0.569
     - 0
     - +0.048
     - 0
     - 0
     - 46.2% of 6.26 mm2, 39,001 cells
     - r08_signoff.rst
   * - r09
     - 3674c6c
     - whole sign-off run on the r06 layout, search and NOFIRST tests
     - +0.569
     - 0
     - +0.048
     - 0
     - 0
     - 46.2% of 6.26 mm2, 39,001 cells
     - r09_signoff.rst
   * - r10
     - after 9f531e8
     - GDS, ECO stage: no violation on the r06 layout, hold trial at 0.10 ns
     - +0.464 (flow)
     - 0
     - +0.057 (flow)
     - 0
     - 0 (flow)
     - 46.2% of 6.26 mm2, 39,001 cells
     - r10_eco.rst
   * - r11
     - add835c
     - whole sign-off run through the ECO stage (no violation), r06 layout
     - +0.569
     - 0
     - +0.048
     - 0
     - 0
     - 46.2% of 6.26 mm2, 39,001 cells
     - r11_signoff.rst
   * - r12
     - 82b0196
     - whole sign-off run on a new layout: array names, SRAM pin limits, 107 um bank channel
     - +0.615
     - 0
     - +0.051
     - 0
     - 0
     - 46.3% of 6.26 mm2, 37,883 cells
     - r12_signoff.rst
   * - r13
     - c41b21f
     - release 1.0 from a clean checkout: make signoff and the release run
     - +0.615
     - 0
     - +0.051
     - 0
     - 0
     - 46.3% of 6.26 mm2, 37,883 cells
     - r13_release.rst
   * - r14
     - c949b43
     - release 1.1: the image-totals ECO on the r12 layout, full sign-off of himalia_scl_eco with --record
     - +0.540
     - 0
     - +0.051
     - 0
     - 0
     - 46.4% of 6.26 mm2, 38,938 cells
     - r14_eco.rst
   * - r15
     - 547dfc1
     - release 1.1 from a clean checkout beside the lock: make signoff and the release run
     - +0.540
     - 0
     - +0.051
     - 0
     - 0
     - 46.4% of 6.26 mm2, 38,938 cells
     - r15_release.rst
   * - r16
     - 3e234ac + work
     - 1.2 metal-only ECO, spliced route; stops at the slew check
     - +0.370
     - 0
     - +0.053
     - 
     - 0
     - 14 spare cells used, 34 nets rerouted
     - r16_metal_eco.rst
   * - r17
     - 23cb903
     - 1.2 closing run, --record; SIGNOFF OPEN on mutants
     - +0.539
     - 0
     - +0.051
     - 
     - 0
     - 46.4% of 6.26 mm2, 38,938 cells, 0 added
     - r17_closing.rst
   * - r18
     - eb6021d
     - release 1.2: make signoff OPEN, --release FAIL on mutants alone
     - +0.539
     - 0
     - +0.051
     - 
     - 0
     - 46.4% of 6.26 mm2, 38,938 cells
     - r18_release.rst
   * - r19
     - 1169573 to a2f4768
     - compact derivative: floorplan, eight clock-tree trials, three spare pitches; sign-off at 170 um FAIL on mutants (no pending row yet)
     - +0.527 (170 um layout, sign-off)
     - 0
     - +0.051
     - 0
     - 0
     - 60.0% of 4.66 mm2 at the floorplan
     - r19_compact.rst
   * - r20
     - de9768c
     - release 1.3 closing run (--record): SIGNOFF OPEN on mutants alone
     - +0.758
     - 0
     - +0.055
     - 0
     - 0
     - 62.0% of 4.66 mm2, 40,843 cells
     - r20_closing.rst
   * - r21
     - a3cd817
     - release 1.3: make signoff (all project checks pass, both sign-offs OPEN on mutants), --release FAIL on mutants alone
     - +0.758
     - 0
     - +0.055
     - 0
     - 0
     - 62.0% of 4.66 mm2, 40,843 cells
     - r21_release.rst
   * - r22
     - 1504f99
     - speed grade trials: the 1.3 layout at 10.0 ns, the shift-mode D-pin exception, the drop-in floorplan, spare pitches, retiming and scan-port trials
     - +0.322 (flow)
     - 0
     - +0.021 (flow)
     - 0
     - 0
     - 60.3% of 4.66 mm2
     - r22_fast.rst
   * - r23
     - 9d1e37d
     - speed grade closing run (--record): SIGNOFF PASS, 29 checks
     - +0.133
     - 0
     - +0.038
     - 0
     - 0
     - 62.3% of 4.66 mm2, 45,311 cells
     - r23_closing.rst
   * - r24
     - 295d64b, d4c8d9d
     - release 1.4: make signoff (every project check but the fast correlation passes; 1.4 SIGNOFF PASS, 1.2 and 1.3 OPEN on mutants), --release SIGNOFF PASS
     - +0.133
     - 0
     - +0.038
     - 0
     - 0
     - 62.3% of 4.66 mm2, 45,311 cells
     - r24_release.rst
   * - r25
     - 9c93585
     - speed grade, second closing run (--record) after global route's hold padding was turned off: SIGNOFF PASS, 29 checks; correlation check passes
     - +0.130
     - 0
     - +0.044
     - 0
     - 0
     - 62.3% of 4.66 mm2, 45,000 cells
     - r25_closing.rst
   * - r26
     - 2108178
     - release 1.4: make signoff (every project check passes; 1.4 SIGNOFF PASS, 1.2 and 1.3 OPEN on mutants), --release SIGNOFF PASS
     - +0.130
     - 0
     - +0.044
     - 0
     - 0
     - 62.3% of 4.66 mm2, 45,000 cells
     - r26_release.rst
   * - r27
     - e194028
     - power of the speed grade by class, unit and SRAM duty; SRAM clock gates (power 100.1 mW by ``--only power`` on the trial layout); register gating trials to the tree stage, not adopted; mutants on the 1.5 sources
     - +0.069 (flow)
     - 0
     - +0.061 (flow)
     - 0
     - 0
     - 
     - r27_power.rst
   * - r28
     - e194028
     - release 1.5 closing run (--record): SIGNOFF PASS, 29 checks, power 100.1 mW; every project check passes
     - +0.148
     - 0
     - +0.012
     - 0
     - 0
     - 60.3% of 4.66 mm2, 45,685 cells
     - r28_closing.rst
   * - r29
     - b16b39d
     - release 1.5: make signoff from a clean checkout (all 56 steps pass; 1.4 and 1.5 SIGNOFF PASS), --release SIGNOFF PASS
     - +0.148
     - 0
     - +0.012
     - 0
     - 0
     - 60.3% of 4.66 mm2, 45,685 cells
     - r29_release.rst
   * - r30
     - 8020391
     - release 1.6: function checks on its sources before any layout (26 of 30, 15 of 20, the draw and verdicts of 1.5), two tree trials to GDS, the ECO hold target tried at 0.04 ns, a trial sign-off (29 of 30, record not yet written) and 1.2's power measured again
     - +1.179
     - 0
     - +0.091
     - 0
     - 0
     - 45.3% of 6.26 mm2, 41,411 cells
     - r30_base_lp.rst
   * - r31
     - e36357a
     - release 1.6 closing run (--record): SIGNOFF PASS, 29 checks, power 90.0 mW; every project check passes
     - +1.179
     - 0
     - +0.091
     - 0
     - 0
     - 45.3% of 6.26 mm2, 41,411 cells
     - r31_closing.rst
   * - r32
     - 40a4de9
     - release 1.6: make signoff from a clean checkout (all 70 steps pass; 1.6, 1.5 and 1.4 SIGNOFF PASS), --release SIGNOFF PASS; the mutant checks of 1.1, 1.2 and 1.3 alone OPEN on their 'tool:' rows again
     - +1.179
     - 0
     - +0.091
     - 0
     - 0
     - 45.3% of 6.26 mm2, 41,411 cells
     - r32_release.rst
   * - r33
     - d35f889
     - release 1.6.1: the port mends, the port-cases bench (each case fails before the mend and passes after), a layout to GDS (flow's extraction)
     - +1.051
     - 0
     - +0.105
     - 0
     - 0
     - 45.5% of 6.26 mm2, 43,082 cells
     - r33_port_mends.rst
   * - r34
     - e01919b
     - release 1.6.1 closing run (--record): SIGNOFF PASS, 29 checks, power 91.6 mW; every project check run passes, three of them after a change of their 1.6 bad cases or margin
     - +1.119
     - 0
     - +0.100
     - 0
     - 0
     - 45.5% of 6.26 mm2, 43,082 cells
     - r34_closing.rst
   * - r35
     - d353d44
     - release 1.6.1: make signoff from a clean checkout (all 71 steps pass; 1.6.1, 1.5 and 1.4 SIGNOFF PASS), --release SIGNOFF PASS; the mutant checks of 1.0 to 1.3 alone OPEN on their 'tool:' rows again
     - +1.119
     - 0
     - +0.100
     - 0
     - 0
     - 45.5% of 6.26 mm2, 43,082 cells
     - r35_release.rst
