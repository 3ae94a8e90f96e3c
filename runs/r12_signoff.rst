Closing run: array names, SRAM pin slews, channel width
=======================================================

``make signoff`` at commit 82b0196, on a layout rebuilt from synthesis. Three changes moved the
layout, and the bench gained two groups of checks:

* Synthesis names the bits of unpacked arrays as the sign-off reader does (``tools/synth.tcl``,
  ``-arrays bits``), so the weight store's multi-dimensional registers pair by name and its
  ``[[retimed]]`` entry is gone. The scan stitch now finds a synchronizer's second stage by its
  connection, because a stage that drives its module's output straight takes the port's name.
* Every SRAM input pin has a slew limit in the run-time SRAM views, 0.30 ns on data, address and
  control pins and 0.25 ns on clock pins (``flow/settings/sram_pins.tcl``). Repair holds them, and
  ``make sram-slew-check`` fails above them.
* The channel between the weight banks went from 75 um to 107 um (below).
* The bench checks the flag, camera and AHB outputs on every edge, idle or not, and times a histogram
  halving into the valley search's two reads of a site.

The whole run took 41 minutes. The ECO stage found no endpoint below its margins and copied the
extracted block::

    eco: no violation, the final stage is a copy of the extract stage

    PASS  bench        17 of 17 items passed, 463 s
    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  rtl          7 of 7 items passed, 835 s
    OPEN  mutants      1 of 2 items passed, 977 s
    PASS  drc          3 of 3 items passed, 2198 s
    FAIL  record       16 of 17 items passed, 0 s
            fail excepted_endpoints: 362, recorded as 358 (within 0.02)
    SIGNOFF FAIL himalia_scl (not signed off): 28 passed; failed: record; open: mutants; not applicable: frozen, rebuilt, levels, faults

The record failed because ``runs/signoff.csv`` held the r11 figures. A run of the figure checks with
``--record`` (design, bench, size, placement, slack, exceptions, power, routing) renewed it on the
same layout. The project's own checks passed in the same ``make signoff``: scan shift, four-state
reset, clock tree, SRAM pin slew, floorplan, correlation and the hand-off views, each with its bad
case. The hand-off bad case first missed its die-size finding, whose expected line held the old die
width. The line no longer holds the figure (commit 7fef9c2), and the bad case then gave all 16
findings.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - setup slack, worst over modes and corners (ns)
     - +0.569
     - +0.615
   * - hold slack at ff (ns)
     - +0.048
     - +0.051
   * - synthesized cells, placed cells
     - 30,507, 39,001
     - 30,761, 37,883
   * - die (um)
     - 3083.84 x 2064.48
     - 3083.38 x 2064.48
   * - utilization
     - 46.2%
     - 46.3%
   * - clk_core insertion at ss, skew (clock-tree check)
     - 2.81 to 3.35 ns, 0.545 ns
     - 2.66 to 3.26 ns, 0.596 ns
   * - static drop, power
     - 0.36%, 124 mW
     - 0.36%, 124 mW
   * - correlation: 200 endpoints, wire capacitance
     - 0.23 ns, -0.1%
     - 0.21 ns, +0.3%
   * - stage figures, functional (place, repair, grt), scan data at grt (ns)
     - 0.78, 0.46, 0.20, 0.12
     - 0.35, 0.39, 0.21, 0.10
   * - coverage, lines and branches
     - 99.5%, 99.5%
     - 99.5%, 99.5%
   * - mutants, all modules and control
     - 25 of 30, 15 of 20
     - 25 of 30, 15 of 20
   * - DRC markers, LVS
     - 0, clean
     - 0, clean

The worst setup path at func ss runs from ``u_correction.final_score[24]`` to
``u_decision.e_nibble[1][1]`` (+0.615 ns). The worst hold path at ff runs from the input
``cam_data[43]`` to ``u_cam_in.beat_data[43]`` (+0.051 ns), with the SDC's zero minimum input delay.
In shift, setup at ss has +9.47 ns.

SRAM pin slews
--------------

The kit's SRAM views are characterised for input slews up to 0.04 ns, so every figure through the
macros is extrapolated. Before the limits, the r11 layout had up to 0.66 ns at an ``addr1`` pin and
0.52 ns at ``din0`` at ss. The worst slew of each group on the r12 layout, from
``make sram-slew-check`` (the flow's ss extraction), is the same in both modes::

    scene      group     pins  limit_ns  worst_ns  pin
    func_ss    addr0       78      0.30     0.150  u_histogram.u_hist0.u_macro/addr0[0]
    func_ss    addr1       78      0.30     0.169  u_line_buffer.u_ram1.u_macro/addr1[3]
    func_ss    clk0         9      0.25     0.212  u_weight_store.u_bank1.u_macro/clk0
    func_ss    clk1         9      0.25     0.146  u_decision.u_site_table.u_macro/clk1
    func_ss    csb0         9      0.30     0.154  u_line_buffer.u_ram1.u_macro/csb0
    func_ss    csb1         9      0.30     0.115  u_weight_store.u_bank2.u_macro/csb1
    func_ss    din0       288      0.30     0.183  u_histogram.u_hist0.u_macro/din0[6]
    func_ss    web0         9      0.30     0.117  u_weight_store.u_bank1.u_macro/web0
    func_ss    wmask0      36      0.30     0.166  u_histogram.u_hist1.u_macro/wmask0[3]

A trial with 0.5 ns on the data pins left up to 0.34 ns; 0.3 ns cost about 135 buffers and no
setup. The bad case (drive-1 drivers on the address and ``clk1`` pins of one histogram SRAM) gives
0.76 ns at ``addr0[0]`` and 0.264 ns at ``clk1``, and the check fails on both in both modes.

Channel between the weight banks
--------------------------------

The first layout with the new names and the limits failed the correlation check: 8 of the 200
worst endpoints missed the 0.3 ns limit, worst 0.444 ns at ``u_weight_store.bank_p0_addr[0][4]``.
All eight were port-0 address registers of W0 and W1. The placer had put half of them on the north
strip, above the banks, and their fan-in stayed below. The global router's tightest spot was the
75 um channel between W0 and W1 (115%), where about 220 nets cross, so it sent the fan-in round the
west end of W0 (1,540 um of guide) while the detailed router went straight through the channel
(about 900 um). A build without the pin limits failed the check too, at the repair stage, so the
limits were not the cause. The spare width between the macro columns is now shared 0.34, 0.20,
0.20, 0.14 and 0.12 (west to east), which widens the channel to 107 um at the cost of the camera
edge band. A trial at 0.18 (96 um) still left one endpoint at 0.34 ns. At 0.20 the check passes:

    endpoint slack: worst +0.208 ns at u_decision.e_nibble[0][1]$_DFFE_PP_/D (limit 0.30 ns), 0 of 200 over, mean +0.020 ns
    wire capacitance: estimated 585.7 pF, extracted 584.0 pF, +0.3% (limit 5%)

The correlation bad case had set the placement wires back to the layer average after scaling the
fitted file, which the flow does not do. It now halves every fitted value and leaves them standing,
and gives all its findings (wire capacitance -49.9%, 66 endpoints over, stage findings at all three
stages).

Register names
--------------

With the weight store's ``[[retimed]]`` entry removed, ``rtl`` passes::

    registers 9668 of 9676 registers' next states proved equal to the RTL

Its ``points.txt`` lists eight undecided registers, the same eight as in r11:
``gen_lane[0].u_lane.score_site[0]``, ``[1]``, ``gen_lane[1].u_lane.score_site[1]``,
``gen_lane[2].u_lane.score_site[0]`` and ``u_weight_store.fetch_asked[0..3][3]``. So 1,396 of the
weight store's 1,400 registers are proved by name, and the four top bits of ``fetch_asked`` rest on
the 64 random runs (no difference). ``equiv`` took 503 s in r12 beside the other checks (411 s in
r11), and 29 s in a run of its own on a scratch build with the new names.

Mutants
-------

The fourth attempt built the timing into the tests and checks the ports on every edge.

* ``scl_valley_search.sv:230`` (the changed flag after the second read) is caught: inside the
  collisions run, 48 saturating sites get histograms whose threshold stands before and after a
  halving while a read that mixes the old word 0 with halved bins 4 to 7 gives another, and one site
  at a time saturates with its image timed, over +-4 cycles, to the search's reads of it. The mutant
  fails with ``site 34 word 80022000 after its bins were halved during the search, expected
  8001a000``. No port shows whether a trial landed inside the three-cycle window, and the timing
  constants were fitted to the present search, so a later change of the search's timing can leave
  the test passing without a hit.
* The idle-output monitor (flag port, ``cam_ready``, ``ahb_hrdata``, flag reset values) fails on
  four locally broken RTL copies and catches none of the survivors.

The count stays at 25 of 30, because the weight-store mutant at ``scl_weight_store.sv:440`` survived
this time. It changes no output: its proof finished in r08 and r11, and its redraw was caught. Its
command carries a fixed ``prlimit --cpu=20`` at patience 3 and at patience 6, so raising patience
gives the proof no more time. The problem that the proof gets differs from run to run: in r12 and
in three runs of the function checks it was a larger one and ran out, while a run of the function
checks on a clean checkout before synthesis proved it in 18 s and counted 26 of 30. The release
run r13 then proved it with the netlist in place, so the netlist is not what decides it
(``runs/r13_release.rst`` counts the runs).

.. list-table::
   :header-rows: 1

   * - survivor
     - what it needs
     - why no run reaches it
   * - ``scl_sync.sv:13``, the core's view of the camera reset stuck inactive
     - a port that shows when the core leaves its flush after a camera reset
     - the core leaves it about 80 ns early, while the camera side is still stopped and the FIFO
       empty (``scl_cam_in.sv:55``, ``scl_async_fifo.sv:41``). Only the register copy lands
       earlier, so ``cam_ready`` rises sooner, inside the 1 us that the specification allows
   * - weight-store read tag of one bank not cleared at a flush or image start
       (``scl_weight_store.sv:216-224``)
     - a lane read in flight on the edge of the flush or image start
     - an image starts only with no read in flight, and a flush clears the lanes and returns for
       many cycles, so the stale tag is never used
   * - ``scl_line_buffer.sv:365``, a lane waiting for its weights not counted as busy
     - a full window whose weights have not arrived, with nothing else pending
     - the next site's words are fetched while the current site issues its columns, and each lane
       reads its own bank, where AHB gets port 0 only when no lane needs it. A window fills at
       camera speed (a site is 16 pixels, about five core cycles), so the weights are always there
       first at the specification's clocks
   * - ``scl_weight_store.sv:102``, one lane's readiness taken from its neighbour
     - the neighbour's words present while the lane's own are missing
     - both lanes' words are present whenever a window is full, apart from words 5 to 7 for a few
       cycles after the neighbour advances. That can delay a column by a few cycles, which leaves
       the row-15 latency (23 edges, limit 40) and every value as they are

The mutant target stays open in ``signoff/pending``.

Not checked here: the bench cannot tell the RTL from the netlist, so ``scan_out`` (0 in the RTL, the
chain ends in the netlist) is not checked by the monitor. The monitors were not run by themselves at
gate level; sign-off's gatesim ran the whole bench on both netlists and passed.
