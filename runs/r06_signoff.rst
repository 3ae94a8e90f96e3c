Sign-off on the routed GDS, both modes
======================================

The RTL and flow of commit 436dfb7 went from a clean synthesis to GDS in
about four minutes, and the whole sign-off run (``make signoff`` runs the
same command) took about 40 minutes, most of it in the KLayout DRC deck
and the mutants. Both modes were timed at the three corners with
extracted parasitics and 5% OCV.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, design, bench, coverage, gatesim, size, equiv, rtl, structure,
       crossings, placement, macros, grid, routing, antenna, power, ir,
       drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
       constrained, exceptions, goals
   * - open
     - mutants (on the pending list)

Main figures: setup slack +0.569 ns and hold slack +0.048 ns over both
modes and all corners, 39,001 placed cells at 46.2% utilization,
coverage 98.4% of lines and 97.7% of branches, static drop 0.36%, power
124 mW on the workload at the typical corner (83 mW of it the
SRAMs, an estimate from their typical views), no DRC marker.

Excerpt of the sign-off report (verdict lines)::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  grid         7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      12 of 12 items passed
    PASS  placement    4 of 4 items passed
    PASS  clocks       22 of 22 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  sdc          24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  equiv        6 of 6 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  routing      6 of 6 items passed
    OPEN  mutants      1 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          11 of 11 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN himalia_scl (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The changes since r04, each from a failing check:

.. list-table::
   :header-rows: 1

   * - check
     - cause
     - fix
   * - rtl, structure, crossings, equiv, power, ir
     - a clock-tree buffer and its net shared a name
     - nets renamed, and a name check in the flow
   * - electrical
     - case analysis hid the scan-enable and test-enable nets from repair
     - repair drops the case analysis on them, ports get buffers, long
       wires are split
   * - antenna
     - the flow's cell LEF gave the antenna diode a gate area
     - a copy of the LEF without it, as sign-off reads
   * - drc (npc.2)
     - and2_0 and o21ai_0 beside some neighbours
     - both cells excluded in the set-up
   * - crossings
     - no entries
     - a scheme for every crossing
   * - rtl
     - the weight store's multi-dimensional registers pair wrongly by name
     - listed under [[retimed]]; the project's equivalence proof covers them
   * - ir
     - feed points off the straps after the outline shrank
     - east points moved to x = 3050 um
   * - mutants
     - a variable part-select in the decision unit, read by the mutant
       flow as one that starts below bit 0
     - a compare per column; the check now runs

Mutants: 21 of 30 caught over all modules (26 needed) and 15 of 20 in
control logic (14 needed). The survivors, each of which needs a better
test and not a change of the design:

::

    scl_valley_search.sv:265  high_peak[3] stuck at 1
    scl_correction.sv:229     b_raw[1] inverted
    scl_regs.sv:300           closed_count[7] stuck at 0
    scl_sync.sv:13            u_core_sees_cam_reset.sync_stage2 stuck at 0
    scl_weight_store          tag_valid write address bit 1 inverted
    scl_weight_store.sv:440   return_here[21] stuck at 1
    scl_line_buffer.sv:365    !lane_ready[lane] stuck at 0
    scl_weight_store.sv:102   present_current read address bit 0 inverted
    scl_line_buffer.sv:464    slot_full release stuck at 0   (control)
    scl_histogram.sv:91       gate_enable terms stuck at 1   (control, two)
    scl_line_buffer.sv:391    head_group == 16 inverted      (control)
    scl_line_buffer.sv:365    lane_ready[1] stuck at 1       (control)

Several of them (the clock-gate enables, the stall paths of the line
buffer) only change when work is done, not what is computed, so the
bench sees no wrong output. Tests that measure the enables' effect or
force the stall paths are still to be written.

The project's own checks on the same layout: clock tree 2.81 to 3.35 ns
insertion, 0.55 ns skew at ss (pass); scan shift through all eight chains
(pass); four-state reset (pass); floorplan (pass); correlation: endpoints
within 0.23 ns and wire capacitance -0.1% (pass), but the placement and
repair stages exceeded their stated margins on scan-data endpoints (open).

Correction
----------

The 83 mW given for the SRAMs holds the 54.0 mW (6.0 mW on each of the nine)
that the configuration's ``[power.macro_mw]`` adds to the power figure for
the static IR check. Of the 124 mW, the SRAMs' own typical views give about
29 mW and the standard cells about 41 mW. The IR check took each SRAM at its
view's power plus 6 mW.
