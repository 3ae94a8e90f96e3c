Stage margins by endpoint class
===============================

The correlation check compares each pre-route stage's setup slack at func_ss with the extracted slack
of the routed block, on its 200 worst endpoints. On the r06 layout the stage part failed: placement was
1.42 ns more optimistic than extraction and repair 1.02 ns, against stated margins of 0.40 and 0.70 ns.
Those margins had been taken from a single earlier run (r05) and rounded up, so they held only for the
endpoints that happened to be worst then.

Cause
-----

We reported the three worst endpoints on the routed database with the flow's slow-corner extraction.

- ``u_ahb_slave.ahb_hrdata[22]`` SCD, from the lockup latch ``scan_lockup_0_1`` (clk_cam, falling edge)
  to an hclk flop, 0.46 ns. In the functional mode this is a 4 ns window between two unrelated clocks
  that only a scan stitch uses. Four inverters and a long-wire buffer were added on it by the repairs
  at global route.
- ``u_weight_store.bank_p0_wdata[2][1]`` SCD, from ``scan_in[0]`` with its 8.0 ns input budget, 0.98 ns.
  A hold delay cell (``dlygate4sd3_1``, 1.16 ns at ss) was added after the repair stage.
- ``u_correction.a_north_partial[25]`` D, a functional path from a lane's gated clock to the
  correction's gated clock, 1.55 ns. Placement times it with ideal clocks, and the tree then clocks the
  capture 0.30 ns early, while repair puts five slew buffers on its high-fanout nets.

So the scan-data endpoints (SCD pins and ``scan_out`` ports, which carry data only in shift) lose
slack to hold and long-wire buffers that appear only at global route, and the functional endpoints
lose up to the clock tree's skew, which placement cannot see.

Fix
---

flow/settings/stage_margins.tcl now gives the placement margin from the skew limit that the clock-tree
check holds (0.6 ns) plus the global-route margin (0.25 ns), so 0.85 ns, and keeps repair at 0.70 ns
and global route at 0.25 ns. Scan-data endpoints get their own margin, judged from global route on
(0.25 ns), and are still reported at placement and repair. ``make correlation-bad`` also judges the
bad case against margins far below what the stages achieve, and requires a finding at every stage and
one on a scan-data endpoint.

Result
------

On the same routed layout (the r06 layout, ``make correlation``):

::

    endpoint slack: worst -0.233 ns at scan_out[7] (limit 0.30 ns), 0 of 200 over, mean +0.046 ns
    wire capacitance: estimated 596.9 pF, extracted 597.8 pF, -0.1% (limit 5%)
    stage place, 183 functional: ... up to +0.782 ns ... (margin 0.85 ns), 0 over
    stage place, 17 scan-data: ... up to +1.422 ns ... (not judged at this stage)
    stage repair, 183 functional: ... up to +0.464 ns ... (margin 0.70 ns), 0 over
    stage grt, 183 functional: ... up to +0.198 ns ... (margin 0.25 ns), 0 over
    stage grt, 17 scan-data: ... up to +0.119 ns ... (margin 0.25 ns), 0 over
    correlation check: passed

.. list-table::
   :header-rows: 1

   * - stage
     - before: margin, worst (ns)
     - after: functional margin, worst (ns)
     - after: scan-data margin, worst (ns)
   * - place
     - 0.40, 1.422
     - 0.85, 0.782
     - not judged, 1.422
   * - repair
     - 0.70, 1.021
     - 0.70, 0.464
     - not judged, 1.021
   * - grt
     - 0.25, 0.198
     - 0.25, 0.198
     - 0.25, 0.119

For the next block: keep 0.85 ns of setup slack on functional paths at placement, 0.70 ns after the
tree and 0.25 ns at global route. Scan-data paths can be judged only once the global-route repairs
have run.

Not checked: the margins were measured on one layout, the hold side and the shift mode were not
correlated, and the functional mode still times the scan stitches between clk_cam and hclk in a 4 ns
window that no functional path uses.
