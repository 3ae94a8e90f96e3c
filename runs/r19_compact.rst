r19: the compact derivative, floorplan and clock-tree trials
============================================================

The trials that took the compact derivative (release 1.3) from its first
floorplan to a layout that meets every target, with ``make compact`` and its
checks. Each trial is a full run from synthesis to GDS (about 2.5 minutes at
eight threads). Figures are the flow's own final report (setup at ss, hold at
ff, functional mode) and the project's clock-tree check on the routed DEF.

Floorplan
---------

The plan's topology went first and stayed: the six 512x32 banks in two rows
of three along the north and south core edges (north row FS, south row R0,
port 1 toward the band), LB1 and LB0 side by side at the band's west end
(R0), ST at its east end (FN), camera west, flags east, AHB north,
``clk_core`` at the southwest corner, scan south. The floorplan script sizes
the core by the base's rule with the grid's spare cells counted: core
2643.16 x 1762.56 um, die 2663.40 x 1784.32 um (4,752,358 um2, the locked
goal is 4,900,000), and the floorplan check measures 60.0%. The band is
729 um tall, with 168 um of space below the line buffers and 163 um above.

Judged at placement and global route, it needed no second floorplan:

* placed timing of the first trial (ideal clocks, scan flops, OCV and
  uncertainty in): worst -0.408 ns, on shift-mode paths from lockup latches
  to scan inputs (``u_ahb_slave.req_wdata[3]/SCD``), which the tree and the
  repairs close, and -0.272 ns on the worst functional path
  (``u_histogram.queue_head[0]`` to ``queue_count[5]``);
* global route ends without overflow (all four layers 0 in the final
  congestion report); its tightest spot in the final layout is in the band
  above the northeast corner of LB0, below the gap between W0 and W1 (118%
  of what detailed routing can fill there, 4.2% of the die above 100%);
  detailed routing ends with 0 violations;
* the picture of the placed block (``doc/images/placed_1_3.png``) shows the
  logic in the band and the three column gaps, with the strips along the
  north and south edges lightly used and the camera logic west of LB1.

Routed wire is 3.43 m (3.05 m in 1.2, whose die is 34% larger).

Nets across each gap of the released layout, counted on the routed DEF by
``python3 flow/compact/gap_nets.py build/compact/flow/final/himalia_scl.def``
(a column gap is crossed by a net whose vertical wires inside it reach from
the band to the strip at the core edge; the rows beside the line buffers
count every net with a horizontal wire in them)::

    north row, west edge to W0        149 um wide      1 nets
    north row, W0 to W1               149 um wide     49 nets
    north row, W1 to H0               148 um wide     90 nets
    north row, H0 to east edge        149 um wide      0 nets
    south row, west edge to W2        149 um wide      2 nets
    south row, W2 to W3               149 um wide     71 nets
    south row, W3 to H1               148 um wide     64 nets
    south row, H1 to east edge        149 um wide      0 nets
    band, LB1 to LB0                   80 um wide    126 nets
    band, above LB1 and LB0           163 um wide   3548 nets
    band, below LB1 and LB0           168 um wide   3675 nets

The column gaps carry 49 to 90 nets each between the band and the strips, in
149 um; the base's channel between its bank columns carried about 220 in
107 um. The rows beside the line buffers are the busiest: most of the band's
east-west traffic runs through them, and the global router's tightest spot
(118%) is at their east end.

Clock tree
----------

The limits are 3.5 ns of insertion delay and 0.6 ns of skew at every corner
and mode. The base's tree structure (trunk to the centre of the sinks, one
inverter feeding every gate, a balance pad on any group more than 0.3 ns
early) missed the insertion limit, and the trials below read the latest
paths and changed what they showed:

=== ======================================================= ======== ======== ================= ========
run change                                                  setup    hold     ss insertion      verdict
=== ======================================================= ======== ======== ================= ========
T1  base structure, base wire values                        +0.700   +0.047   2.962 to 3.524    miss
T2  T1 with the builder's leaf clusters at 32 sinks, 120 um +0.872   +0.062   2.996 to 3.562    miss
T3  T1, no pad that makes its group the latest, three gate  +0.683   +0.051   3.025 to 3.502    miss
    feed inverters
T4  T3, the ungated sinks in 37 groups with feeds of their  +0.675   +0.054   3.297 to 3.928    miss
    own
T5  T3, trunk end at the shortest longest path, two gate    +0.612   +0.048   2.898 to 3.352    met
    feed inverters (commit 1169573)
T6  T5 with the derivative's own wire fit                   +0.334   +0.061   2.997 to 3.579    miss
T7  T6, gate feeds of clkinv_16 pairs                       +0.535   +0.029   2.786 to 3.840    miss
T8  T6, gate groups of 250 registers over 500 um, 24 feeds  +0.628   +0.061   2.793 to 3.345    met
    an inverter (commit 1b67bc2)
=== ======================================================= ======== ======== ================= ========

What the paths showed:

* T1: the latest sinks sat behind a gate whose feed had taken a balance pad
  (a ``clkbuf_4`` of 0.354 ns) for being just over the 0.3 ns budget early,
  and one inverter drove all 32 gate feeds (0.385 ns). The ungated tree below
  the trunk took six levels of ``clkinv_16``.
* T2: larger leaf clusters took no level out and moved the latest sink to
  another padded group; the option was dropped.
* T3: with three feed inverters the trunk's third inverter drove four loads
  and the ungated tree became the latest.
* T4: 37 feed buffers on the trunk's last net slowed every group; dropped.
* T5: from the southwest corner, the centre of the sinks makes the path to
  the northwest sinks the longest (port to trunk end to sink, 4.54 mm);
  the end that makes the longest such path shortest cut it to 3.93 mm.
* T6: the derivative's own fit moved placement; the latest sinks were then
  behind far ``u_correction`` gate copies, whose trees took three to five
  levels (0.8 to 1.4 ns) below the gate.
* T7: inverter feeds put the ``clkinv_16`` input capacitance of eleven feeds
  on one gate-feed inverter (0.493 ns); dropped.
* T8: smaller gate groups put each copy nearer its registers and shortened
  the trees below them.

Spare cells
-----------

The grid's cluster count does not follow the pitch smoothly. With T8's
settings:

======= ================================ ======== ======== ================ =====================
pitch   clusters (grid + out of reach)   setup    hold     ss insertion     checks
======= ================================ ======== ======== ================ =====================
190 um  30 + 5, 315 cells (0.8%)         +0.628   +0.061   2.793 to 3.345   all pass
170 um  55 + 2, 513 cells (1.3%)         +0.348   +0.059   2.908 to 3.366   correlation misses
180 um  72 + 0, 648 cells (1.6%)         +0.284   +0.056   2.974 to 3.503   insertion misses
======= ================================ ======== ======== ================ =====================

At 170 um the full sign-off run below passed every check but the mutant
score, but the project's correlation check failed: five read-data endpoints
of the camera FIFO (``u_cam_fifo.rd_data[2, 11, 14, 15]`` among them) came
among the 200 worst setup endpoints (about 0.87 ns extracted), and their
slack at placement (4.9 ns) and after repair (2.6 ns) was far above it,
over the 0.85 and 0.70 ns margins, because global route's hold repair puts
three ``dlygate4sd3_1`` (about 1.2 ns each at ss) on the segment that these
paths share with the camera-to-core paths; one more endpoint
(``scan_out[0]``) was estimated 0.311 ns below its extracted slack, over
0.3 ns. The release keeps 190 um, whose layout passed every check, and the
miss stands as a weakness of the stage margins (see below).

The sign-off run at 170 um
--------------------------

``signoff run signoff/himalia_scl_compact.toml --record`` on the 170 um
layout (commit a2f4768), before the pending row for the mutant check was
written: SIGNOFF FAIL, 28 passed, failed: mutants (25 of 30, the command's
proof of the weight-store mutant ran out), 22 minutes. Setup +0.527 ns, hold
+0.051 ns, IR and power pass (127.8 mW), DRC, LVS and antennas clean. The
30 and 20 mutants and their verdicts are those of the 1.2 run r18, line for
line. Its figures were not kept in ``runs/signoff.csv``, since that layout
was set aside; the closing run is r20 (``runs/r20_closing.rst``).

Weakness found
--------------

The stage margins of the correlation check (``flow/settings/
stage_margins.tcl``, which the derivative shares) allow placement to be
0.85 ns above the extracted slack. A path whose shared segment later takes
hold delay cells can be several nanoseconds above it, and only falls among
the 200 worst endpoints in some layouts; the check then fails on a flow
effect, not on a wire estimate. The released layout passes, with those
endpoints outside the 200.
