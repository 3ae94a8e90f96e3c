First placement at the real clock
=================================

The first complete pass from synthesis to detailed placement ran on the
RTL as it stood during integration (commit f76e3b8 records the flow), at
clk_core 12.0 ns, at ss_100C_1v60 with 5% OCV, the 0.36 ns setup
uncertainty, scan flops and clock gates in, and ideal clocks carrying a
2.5 ns insertion estimate.

::

    slack    endpoint                                        startpoint
    -0.062   gen_lane[3].u_lane.score_raw[20]$_DFFE_PP_/D      gen_lane[3].u_lane.accumulator_carry[0]$_DFFE_PP_/Q
    0.179    gen_lane[2].u_lane.score_raw[20]$_DFFE_PP_/D      gen_lane[2].u_lane.accumulator_sum[0]$_DFFE_PP_/Q

Nine of the ten worst paths were the lanes' final carry-save resolve: a
0.96 ns clock-to-Q from the scan-enable flop (sedfxtp_1), seven full-adder
carries of about 0.75 ns each, then an and-or carry chain of 2.5 ns, and
0.95 ns of setup at the sedfxtp_1 endpoint.

The RTL was still being completed. With the RTL of commit 3677f74 the
same flow placed with positive slack (r03), and the worst paths were then
the correction's leak sum and the same lane resolve, at +0.24 to +0.34 ns.
Timing repair is off during global placement and runs after stitching,
which on this netlist moved WNS from -0.16 to +0.23 ns.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - r02
     - integration snapshot
     - -0.062
     - -0.062
     - 1
   * - r03
     - 3677f74
     - +0.243
     - 0
     - 0
