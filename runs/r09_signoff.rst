Sign-off with the search and NOFIRST tests
==========================================

``make signoff`` at commit 3674c6c, again on the r06 layout (no stage was redone). The bench gained
three tests in existing runs: AHB writes of every site word while the valley search runs, which must
all stand; the valley_peaks images streamed with the search on, every table read checked while they
run and the settled table after; and closed second images without a valid first, with an exact
``NOFIRST_COUNT``. The bench's own model now counts ``NOFIRST_COUNT`` as the second image starts, as
the specification says. Each new test was seen to fail on a locally broken copy of the RTL (the AHB
write guard removed, the re-read flag never cleared, the count moved to row 0 of an image) and passes
on the RTL.

::

    PASS  bench        17 of 17 items passed, 343 s
    PASS  coverage     3 of 3 items passed, 397 s
    PASS  gatesim      24 of 24 items passed, 475 s
    OPEN  mutants      1 of 2 items passed, 656 s
    PASS  drc          3 of 3 items passed, 1444 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN himalia_scl (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - figure
     - r08
     - r09
   * - mutants caught, all modules (26 of 30 needed)
     - 25
     - 24
   * - mutants caught, control logic (14 of 20 needed)
     - 15
     - 15
   * - line coverage
     - 99.1%
     - 99.5%
   * - branch coverage
     - 98.6%
     - 99.5%
   * - bench, twelve runs (sign-off's RTL simulation time)
     - 16.2 s
     - 14.8 s

The drop from 25 to 24 is the weight-store mutant at scl_weight_store.sv:440 again: its equivalence
proof ran out of its time limit in this run, where it had finished in r08, so it counts as a survivor.
The other five survivors are those of r08. The uncovered lines of the valley search went from five to
one (the abandon branch of the threshold-bin state).

Every other figure is the r06 one: setup +0.569 ns, hold +0.048 ns, 39,001 placed cells, static drop
0.36%, power 124 mW, no DRC marker, LVS clean. The project's own checks passed in the same run: scan
shift, four-state reset, clock tree, floorplan, correlation and the hand-off views.

Weaknesses of the new tests: the AHB writes meet the search in one of four rounds only (the round that
follows it); only AHB values whose bin is 0 can be checked, because the next pass would move any
other; a missing re-read cannot be told from an earlier read, since one update leaves a histogram that
existed; the ``NOFIRST_COUNT`` test checks the count and not the cycle it changes in.
