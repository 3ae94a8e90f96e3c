Release 1.1 closing run: image totals by ECO
============================================

Run r14 is the full sign-off run of ``signoff/himalia_scl_eco.toml`` with ``--record``, on the
layout that ``make eco`` built at commit c949b43, with the project's 1.1 checks on the same
layout. It followed five trial rounds of the ECO stage, whose causes and fixes are below.

The ECO stage
-------------

``make eco`` takes about two minutes: the patched copy, its synthesis (8 s), the patch (3 s), the
ECO stage on the 1.0 database (about 60 s on 8 threads) and the GDS. Its report
(``build/eco/flow/reports/eco_totals.rpt``) says::

    patch: 49 registers, 439 cone gates, 2 enable muxes, 69 register pins moved to the patched cones
    dead 1.0 gates removed: 120
    clk_core sinks at func_ss before the patch: 8883, 2.663 to 3.260 ns, skew 0.596 ns
    ungated clk_core leaves inside the arrival band: 182 of 454
    new flops on 18 leaves
    chains: 1214, 1214, 1214, 1214, 1214, 1214, 1214, 1213 flops
    spares: 50 clusters (48 on the grid, 2 for units out of its reach), 450 cells
    nets rerouted: 1088
    electrical violations on the extracted wires before repair round 1
    repair round 1: _26393_ is a 1.0 cell and keeps its size
    repair round 1: 1 drivers, 2 nets rerouted
    cells added: 1175 (fill: 1092), removed: 120 (fill: 1504), moved: 0, resized: 0
    routing violations: 0, antenna violations: 0

The nearest spare cluster was 6 to 74 um from each unit's registers, and each new flop is at most
162 um from the logic that it was placed for, among the sinks of its leaf.

What the trial rounds found
---------------------------

* **Changed registers.** A first version of ``eco/cones.py`` took every register whose fan-in cone
  differed in structure between the 1.0 and the patched netlist. Synthesis restructures the whole
  netlist after any change, so that was 8,250 registers and 20,624 gates. The changed registers are
  now listed from the RTL change (``eco/changed_registers.txt``), and the sign-off equivalence and
  register checks refuse a list that misses one. A listed register's pin whose cone has the same
  structure keeps its 1.0 wiring, which kept ``ahb_hrdata``'s data pins on their buffered 1.0 nets
  after a first try had tied them straight to ``u_regs.rsp_rdata`` (1.49 ns slew).
* **1.0 cells moved.** Detailed placement moved 49 tap cells, and the repair commands, which
  legalize their own buffers, pushed a flop and a diode two sites aside. Every 1.0 cell is now
  locked through both, and the stage stops if any of them moves or changes size.
* **Electrical limits after routing.** The new nets are repaired on placement estimates, and sign-off
  found two pins at 1.015 ns against the 1 ns slew limit and three ``ahb_hwdata`` ports feeding new
  gates without their input buffer. The ECO stage now takes a port's net behind its buffer, repairs
  at a 40% margin, extracts the routed block and reroutes, or upsizes an ECO driver, while a pin
  breaks a limit, and stops on any that is left.
* **A bug of 1.0.** The 1.1 bench found that the 1.0 slave loads ``ahb_hrdata`` at the end of a
  transfer that a core reset ends with ERROR, when the acknowledge comes in the same cycle, against
  the specification's idle rule (``+test=sweep_cam``). The RTL patch fixes it and
  ``ahb_hrdata``'s enable joined the changed registers. A sign-off run then still failed the
  register check and gate simulation on those 32 registers, because the copy's synthesis depended
  on ``design.json`` alone and had not run again; it now depends on the patches and sources.
* **Timing.** With the fix in, the counting path from ``u_decision.row_index[2]`` through the
  popcount and the 9-bit add to ``u_regs.last_erasure[8]`` came out at -0.012 ns at ss. The two
  row counts are now registered (13 more flops), and the totals change one edge after
  ``IMAGE_COUNT``; the window at the ports did not change.

Sign-off
--------

The run took 43 minutes beside other work on the machine::

    PASS  frozen       5 of 5 items passed, 391 s
            note: placement: frozen.except allows 120 changes
    PASS  bench        17 of 17 items passed, 567 s
    PASS  slack        36 of 36 items passed, 630 s
    PASS  equiv        6 of 6 items passed, 894 s
    PASS  gatesim      24 of 24 items passed, 1251 s
    PASS  rtl          7 of 7 items passed, 1257 s
            note: not a full proof: 14 of 29785 compare points rest on 20000 random cycles
    FAIL  mutants      1 of 2 items passed, 1481 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  lvs          11 of 11 items passed, 1620 s
    PASS  drc          3 of 3 items passed, 2468 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL himalia_scl_eco (not signed off): 29 passed; failed: mutants; not applicable: rebuilt, levels, faults, record

The mutant check failed because the run started before ``signoff/pending`` had the
``himalia_scl_eco:mutants`` row, which now keeps it open. Every other check passed, lock
included. The frozen check found no change to pins, pin order, outline or placement beyond the 120
removed gates that ``[frozen] except`` lists, and gave 1,175 cells added, 0 moved and 0 resized.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 (r12)
     - 1.1 (r14)
   * - setup slack, worst over modes and corners (ns)
     - +0.615
     - +0.540, ``u_regs.hist_base[1]`` to ``u_histogram.score_excess[0][20]``
   * - hold slack (ns)
     - +0.051
     - +0.051, ``cam_data[43]`` to ``u_cam_in.beat_data[43]``
   * - placed cells
     - 37,883
     - 38,938
   * - synthesized cells, registers
     - 30,761, 9,662
     - 30,865, 9,711
   * - utilization
     - 46.3%
     - 46.4%
   * - static drop, worst rail
     - 0.36%
     - 0.36%
   * - power, workload at tt (mW)
     - 124
     - 124.3
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 99.5%, 99.3%
   * - mutants, all and control
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20
   * - DRC, LVS, antennas
     - clean
     - clean

The worst setup path moved because ``u_regs.hist_base`` now also feeds the new read data cones,
which loads its outputs; it starts and ends in 1.0 cells.

The project's checks on the same layout: ``make eco-clock-check`` passed with 8,950 sinks, 2.678 to
3.262 ns and 0.584 ns of skew at ss (0.292 at tt, 0.179 at ff); ``make eco-scan-check`` traced all
9,711 scan flops in eight chains and shifted 9,777 bits with 0 wrong, and its bad case was found;
``make eco-sram-slew-check`` passed with 0.183 ns on data, 0.169 ns on address and 0.213 ns on clock
pins; ``make eco-xcheck`` passed; ``make handoff handoff-check handoff-check-bad`` passed with all 16
findings of the bad case; ``make base-check`` found the 1.0 views that ``make final`` rebuilds equal
to release 1.0's checksums (the GDS aside) and its bad case failed on the altered line.

What was not run or is open
---------------------------

The mutant bar stays open (25 of 30, 26 needed), in the 'tool:' row ``himalia_scl_eco:mutants``,
and ``make mutant-proof`` stands in for the weight-store mutant's proof. The patched RTL moved the
draw by one mutant, which fell in the new code (``u_regs.image_erasure[0]`` stuck at 0) and was
caught; the five survivors are 1.0's. The register check left 14 of 29,785 compare points to random
simulation, among them ``u_regs.count_erasure[1]`` to ``[3]``, the outputs of the new popcount.
