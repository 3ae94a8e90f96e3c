First sign-off run on a routed GDS
==================================

The flow took the RTL of commit 3677f74, with the layout scripts of
ccbbceb before its net rename, to
GDS, and sign-off ran every group except the function checks (bench,
gatesim, coverage and mutants, which wait for the bench), in both modes
at all three corners. The run took about 25 minutes, most of it in the
KLayout DRC deck.

.. list-table::
   :header-rows: 1

   * - result
     - checks
   * - pass
     - lock, size, grid, macros, slack, placement, corners, clocks,
       constrained, exceptions, sdc, routing, lvs
   * - fail
     - equiv, rtl, structure, crossings, power, ir (netlist not read),
       parasitics, electrical, antenna, drc, goals, record

Figures: setup slack +0.546 ns (func, ss), hold +0.056 ns (ff), clock
latency 2.38 ns and skew 0.57 ns as sign-off counts them, 36,903 placed
cells, utilization 46.2%, wire length 3.04 m on met1 to met4.

Causes and fixes:

* The netlist reader stopped on ``clk_core_gate_feed_0_0``, a name that
  the clock-tree script gave to a buffer and to its output net. Every
  check that reads the final netlist failed with it, and so did the
  parasitics of those 29 nets. The nets now carry an ``_out`` suffix.
* electrical: the clock gates' test enable is one OR gate driving all 19
  clock-gate copies across the die (10.7 ns slew), the scan-enable tree's
  leaf buffers are overloaded, and the two enable flops of the cloned
  clock gates drive too much capacitance. Each needs a buffer tree.
* antenna: 87 nets break the rule by sign-off's check, though the router
  reported none. The flow's antenna repair gets a ratio margin.
* drc: one npc.2 marker at (1987.28, 1040.53), the known conb_1
  neighbour fault. Tie cells get placement padding.
* goals and record fail because the bench figures and runs/signoff.csv
  do not exist yet.

Not run: design, bench, coverage, mutants, gatesim.
