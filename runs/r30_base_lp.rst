r30: release 1.6, function first and the layout trials
======================================================

Release 1.6 lays out release 1.5's RTL in 1.2's outline with ``clk_core`` at
12.0 ns. Its sources are 1.5's copy with a specification patch at 83.3 MHz,
and its bench runs at 11.95 ns. Before any layout we ran sign-off's function
checks on them, then built the layout twice to GDS to settle the clock tree,
tried the ECO hold target, and signed off the second layout in a trial run
without a record. The closing run r31 is on the same layout.

Function first
--------------

``signoff run signoff/himalia_scl_base_lp.toml --only
lock,design,bench,mutants,coverage`` at 7a28212 (folder
``build/signoff_blp_func``, 11 minutes):

========== ========================================================
check      result
========== ========================================================
lock       3 of 3
design     14 of 14 (the specification read is 1.6's patched one)
bench      17 of 17, flags 23 cycles after the last beat, no stall
coverage   3 of 3
mutants    26 of 30 (86.7%), control 15 of 20 (75%)
========== ========================================================

The draw is 1.5's: we compared the run's ``mutants.csv`` with that of
1.5's release run (r29), line by line with the folder names taken out. All
56 mutants are the same changes with the same verdicts (caught, survived,
equivalent or set aside). One caught mutant (number 23) is now caught by
``+test=reset_min`` instead of ``+test=reset_core``. The mutants that were not caught, in both runs:

====== ======= ============ ==========================================================
number draw    verdict      change
====== ======= ============ ==========================================================
11     all     set aside    ``scl_sram_256x32.sv:28``, ``u_line_buffer.u_ram0.macro_csb0`` stuck at 0
16     all     survived     ``scl_sync.sv:13``, ``u_core_sees_cam_reset.sync_stage2`` stuck at 0
18     all     survived     a constant bit of ``u_weight_store.tag_valid``'s write address
19     all     survived     ``scl_weight_store.sv:487``, ``return_here[21]`` stuck at 1
24     all     equivalent   ``scl_lane.sv:220``, ``resolve_propagate[29]`` inverted
25     all     survived     ``scl_line_buffer.sv:372``, ``!lane_ready[lane]`` stuck at 0
91     control survived     ``scl_line_buffer.sv:471``, the pop term of ``slot_full`` stuck at 0
94     control equivalent   ``scl_valley_search.sv:288``, ``state == FIND_PEAKS`` stuck at 1
96     control set aside    ``scl_line_buffer.sv:258``, ``flush`` stuck at 0
97     control equivalent   ``scl_ahb_slave.sv:84``, the start condition stuck at 1
105    control equivalent   ``scl_correction.sv:190``, ``arrive`` stuck at 1
106    control survived     ``scl_histogram.sv:103``, the first terms of ``gate_enable`` stuck at 1
109    control survived     ``scl_line_buffer.sv:398``, ``head_group == 5'd16`` inverted
110    control survived     ``scl_histogram.sv:103``, ``pipe_busy`` stuck at 1
112    control survived     ``scl_line_buffer.sv:372``, ``lane_ready[1]`` stuck at 1
====== ======= ============ ==========================================================

The other 41 are caught in both runs, each by the same test but number 23.
No survivor is new, so no pending row was needed.

Floorplan and placement
-----------------------

``flow/base_lp/settings/outline.tcl`` is written by ``make base-lp-outline``
from 1.2's routed DEF: die 3083.38 x 2064.48 um, core 10.12 to 3073.26 by
10.88 to 2053.60 um, nine macro places, 404 pin shapes and the grid's hash.
The first placement moved 241 pins: the base global placement places the
pins again once the cells settle. 1.6 takes the speed grade's global
placement script, which holds them, and the floorplan check then found the
die, core, rows, macros, 256 pins and grid as recorded.

Utilization at the floorplan is 45.3% of the 6.257 mm2 core (the base
rule's 45% within two points), 46.2% after detailed placement. The spare
grid at 250 um gives 48 points, and three units out of reach get one more
each: 51 clusters, 459 cells, with every unit within 122 um of a cluster
(``u_core_sees_ahb_pin``). Placed timing with ideal clocks is +0.107 ns at
ss. With the pins moved it had been -0.218 ns, on scan data from the
camera's lockup latches to the AHB slave's first flops.

Clock tree
----------

The tree script is the base's (trunk from the southwest corner along the
lane corridor) with 1.5's leaf gates: 14 copies of the seven SRAM gates,
one at each macro clock pin. The builder's estimate at the tree stage and
the project's clock-tree check on the routed block of each trial (the flow
runs to GDS in about four minutes):

============================================ ================ ================
figure                                       T1, as 1.2        T2, main branch
                                                               delayed
============================================ ================ ================
latest sink at the tree stage, estimate      3.317 ns         3.320 ns
main tree at the tree stage                  2.773-2.962 ns   3.059-3.227 ns
gated groups at the tree stage               3.032-3.317 ns   3.028-3.320 ns
insertion at ss, routed                      2.696-3.257 ns   2.900-3.269 ns
skew at ss, tt, ff, routed                   0.561, 0.282,    0.370, 0.198,
                                             0.184 ns         0.148 ns
pad buffers                                  10               9
============================================ ================ ================

In T1 every register without a gate came early: the gated groups sit behind
a feed and a gate, about 0.3 ns after the main tree's latest register. T2
puts one pair of trunk inverters on the main branch after the trunk's end
(``::clock(main_delay_pairs)``), which the gate feeds leave before. Skew
falls to 0.370 ns at ss and the latest sink moves by 12 ps. Both meet the
limits, and T2 meets both aims (0.1 ns under 3.5 and 0.6 ns).

We also tried the clock-tree check itself on the unrouted tree stage with
the placement estimate. It read 3.858 ns at ss against 3.257 ns once routed,
so that mode was dropped; the trials were judged by the check on the routed
block.

Hold target
-----------

In 1.5 sign-off read the scan-input nets about 0.03 ns below the flow's
extraction. 1.6's ECO round repairs hold up to 0.06 ns on the flow's
extraction, which allows for that. To see its cost we ran the same layout
with the round's margin at 0.04 ns (``ECO_HOLD_MARGIN=0.04``, trial build
``blp_m04``) and read it with ``signoff run --only slack,power``:

================================ ================ ================
figure                           margin 0.04 ns   margin 0.06 ns (kept)
================================ ================ ================
hold at ff, flow's extraction    +0.058 ns        +0.101 ns
hold at ff, sign-off             +0.049 ns        +0.091 ns
worst hold endpoint, sign-off    ``ahb_hsize[2]`` ``cam_data[2]``
cells added by the ECO round     0                459 (400 clkbuf_1)
setup at ss, sign-off            +1.180 ns        +1.179 ns
``power_mw``                     90.03            90.04
================================ ================ ================

On this layout sign-off reads hold about 0.01 ns below the flow, so both
meet the +0.03 ns aim. The kept margin costs 459 cells and 0.01 mW.

Trial sign-off and power
------------------------

``signoff run signoff/himalia_scl_base_lp.toml`` on a copy of T2 (folder
``build/signoff_blp_t2``, 26 minutes): 29 checks pass, and ``record`` fails
as runs/signoff.csv had no row for the configuration yet. Setup +1.179 ns at
ss, hold +0.091 ns at ff, IR 0.266% and 0.269%, power 90.04 mW, wire 3.01 m.

``power_mw`` of 1.2 was measured again for the comparison (``signoff run
signoff/himalia_scl_1_2.toml --only power`` on this build's 1.2 layout,
124.36 mW against r17's 124.4):

================================ ========== ==========
part (mW)                        1.2        1.6 (T2)
================================ ========== ==========
added for the IR check           54.00      54.00
SRAM views, nine macros          29.47      2.01
clock tree (layout)              12.06      11.81
``u_line_buffer``                7.26       7.06
``u_weight_store``               5.93       5.55
repair buffers (layout)          5.37       0.64
``u_decision``                   2.37       2.35
``u_cam_fifo``                   1.97       1.97
logic without a unit name        1.64       0.35
the rest                         4.29       4.30
total                            124.36     90.04
================================ ========== ==========

By class, 1.2 against 1.6: internal 56.26 and 26.71, switching 13.96 and
9.19, leakage 0.14 and 0.14, clock 12.11 and 11.97, sequential 21.73 and
21.04, combinational 7.06 and 1.02 mW. As in 1.5, most of the fall is the
SRAMs' own clock energy and the logic behind their read data, which no
longer moves on idle cycles in the activity run.

Correlation
-----------

``make base-lp-correlation`` on T2 with the base stage margins and wire
values (fitted to 1.0's layout): the 200 worst setup endpoints lie within
-0.168 ns of extracted (``scan_out[7]``, limit 0.3 ns), wire capacitance
+0.0% (600.8 pF estimated, 600.7 pF extracted), and every stage is within
its margin (place 0.85, repair 0.70, global route 0.25 ns). The base fit is
kept and 1.6 has no fit of its own.

Not run
-------

The trial sign-off ran on a copy of the layout with its own folder and
wrote no record. The tree-stage check by estimate was dropped, as above.
