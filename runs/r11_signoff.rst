Sign-off with the ECO stage in the flow
=======================================

``make signoff`` at commit add835c, the first run through the flow's ECO stage. The stage found no
endpoint below its margins and copied the extracted block unchanged::

    eco: margins: setup 0.000 ns, hold 0.000 ns
    eco: no violation, the final stage is a copy of the extract stage

The final DEF, netlist, SPEF files and GDS have the same checksums as before the ECO stage was added,
so this is still the r06 layout. The whole run, with the project's own checks, took 26 minutes.

::

    PASS  bench        17 of 17 items passed, 321 s
    PASS  coverage     3 of 3 items passed, 373 s
    PASS  gatesim      24 of 24 items passed, 485 s
    OPEN  mutants      1 of 2 items passed, 689 s
    PASS  drc          3 of 3 items passed, 1435 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN himalia_scl (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

Figures: setup +0.569 ns, hold +0.048 ns, 39,001 placed cells, coverage 99.5% of lines and of
branches, mutants 25 of 30 over all modules (the weight-store mutant's proof finished this time, as in
r08 and not in r09) and 15 of 20 in control logic, static drop 0.36%, power 124 mW, no DRC marker,
LVS clean. The project's own checks passed: scan shift, four-state reset, clock tree, floorplan,
correlation and the hand-off views.
