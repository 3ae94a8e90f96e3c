Pre-route RC fit and correlation
================================

The pre-route stages of himalia_scl estimate wire RC from per-layer values that flow/setup.tcl takes
from the kit's max-corner OpenRCX rules. We fitted those values to the block's own slow-corner
extraction and measured how well each pre-route stage foretells the extracted setup slack at func_ss
(ss_100C_1v60, clk_core 12.0 ns).

Fit
---

``make rc-fit`` times every net of the routed block (38,353 nets with a route and a load, 604 pF of
wire). The global-route and placement estimates are linear in the wire values, so raising one layer's
value at a time gives each net's length on that layer. met1 to met4 capacitance is then fitted by least
squares over the nets, held to the extracted total. The resistance fit carries an extra term for the via
stack at each pin (17.7 ohm), which the estimates have no place for. li1 and met5 hold under 0.03% of
the routed length and keep the kit's values. The fit was taken on the block routed with the kit's
values from bcda770 with the working-tree changes of the time.

.. list-table::
   :header-rows: 1

   * - layer
     - C kit (fF/um)
     - C fitted (fF/um)
     - R kit (ohm/um)
     - R fitted (ohm/um)
   * - met1
     - 0.1667
     - 0.1798
     - 1.665
     - 0.949
   * - met2
     - 0.1658
     - 0.1530
     - 1.665
     - 0.855
   * - met3
     - 0.1934
     - 0.2070
     - 0.232
     - 0.662
   * - met4
     - 0.1857
     - 0.1547
     - 0.232
     - 0.469

The kit's capacitance already gave the global-route total to within 0.8%, and the fit mainly moves
capacitance from met2 and met4 to met1 and met3. The kit's resistance was 52% high in total and put
far too little on met3 and met4, where the long nets run. The placement estimate was 13% low on
capacitance, because Steiner lengths are shorter than the routes. The fit gives 0.206 fF/um and
0.924 ohm/um for placement signal wires, and 0.210 fF/um and 1.216 ohm/um for clock wires.

Correlation
-----------

``make correlation`` picks the 200 worst setup endpoints by extracted slack and times them again with the
global-route estimate of the same database, and with each stage's own database and estimate. The limits
are 0.3 ns per endpoint and 5% on total wire capacitance. A stage margin bounds how far a stage's slack may
exceed the extracted slack.

::

    endpoint slack: worst +0.272 ns at u_ahb_slave.req_index[10]$_DFFE_PP_/SCD (limit 0.30 ns), 0 of 200 over, mean +0.053 ns
    wire capacitance: estimated 618.7 pF, extracted 611.7 pF, +1.1% (limit 5%)
    stage place: slack above extracted by up to +5.043 ns at u_cam_fifo.rd_data[0]$_DFFE_PP_/D, below by up to -0.892 ns (margin 5.05 ns), 0 over
    stage repair: slack above extracted by up to +1.385 ns at u_cam_fifo.rd_data[0]$_DFFE_PP_/D, below by up to -1.128 ns (margin 1.40 ns), 0 over
    stage grt: slack above extracted by up to +0.272 ns at u_ahb_slave.req_index[10]$_DFFE_PP_/SCD, below by up to -0.173 ns (margin 0.30 ns), 0 over

.. list-table::
   :header-rows: 1

   * - block, estimate
     - worst endpoint error (ns)
     - wire capacitance
     - place (ns)
     - repair (ns)
     - grt (ns)
   * - kit-built, kit values
     - -0.307 (fails)
     - +0.8%
     - +0.650
     - +0.629
     - +0.227
   * - kit-built, fitted values
     - -0.172
     - +0.0%
     - +0.740
     - +0.540
     - +0.152
   * - fit-built, fitted values
     - +0.272
     - +1.1%
     - +5.043
     - +1.385
     - +0.272

The stage columns give the most that the stage's slack exceeded the extracted slack. With the kit's
values, one endpoint (u_ahb_slave.req_wdata[22], a scan data pin) was 0.307 ns more pessimistic than
extracted. The fit brings the same block to 0.17 ns. On the block rebuilt with the fit, the endpoint
figure is 0.27 ns, all of it optimism on the AHB scan data pins, and the capacitance is 1.1% high.

Stage margins
-------------

The margins in flow/settings/stage_margins.tcl are the fit-built column rounded up to 50 ps: placement
5.05 ns, repair 1.40 ns and global route 0.30 ns. The placement and repair figures come from the eight
clk_cam to clk_core crossing bounds into u_cam_fifo.rd_data, which the rebuilt block brought into the
worst 200. Those stages time them 1.4 to 5.0 ns more kindly than the extraction, which is a clock
effect (ideal clocks at placement, no routed tree at repair) and not a wire one. Without them the
figures are 0.44 ns (placement) and 0.48 ns (repair).

Bad case
--------

``make correlation-bad`` raises every fitted value by half (tests/cases/correlation_bad). The check then
fails with the capacitance 51.7% high and 45 of the 200 endpoints more than 0.3 ns pessimistic (worst
-1.44 ns). The stage figures stay inside their margins, because they bound optimism only.

Open items
----------

- flow/common.tcl sets the placement wires from the met2/met3 and met3/met4 layer values after it reads
  the fitted file, so the fitted ``set_wire_rc`` lines have no effect yet. The placement estimate then
  takes (met2 + met3) / 2 = 0.180 fF/um against the fitted 0.206 fF/um. The fitted file must be read after
  those two lines for them to take effect.
- The estimator prices clock trunks by the met3 and met4 values and every other clock net by the signal
  value, so ``set_wire_rc -clock`` changes no estimate in this flow.
- The repair stages still use ``::timing(setup_margin)`` of 0. The stage margins are checked on the
  routed block, but no repair aims at them yet.
- The crossing bounds set the placement and repair margins. The ideal-clock timing of those bounds at
  placement has not been analysed.
- Only func_ss was correlated. Hold at ff with the min rules, the shift mode and the typical corner
  were not checked, and the fit was not repeated on the fit-built block.

Fitted placement values in effect
---------------------------------

The first fit never reached placement: the flow set the placement wire
values from the layer average after it had read the fitted file, so
placement still used 0.180 fF/um. With the fitted file read last, the
block was rebuilt and measured again (layout scripts of the commit that
carries this record):

::

    endpoint slack: worst +0.215 ns at u_decision.e_nibble[1][2]$_DFF_P_/D (limit 0.30 ns), 0 of 200 over, mean +0.013 ns
    wire capacitance: estimated 600.5 pF, extracted 598.3 pF, +0.4% (limit 5%)
    stage place: slack above extracted by up to +0.372 ns (margin 0.40 ns), 0 over
    stage repair: slack above extracted by up to +0.661 ns (margin 0.70 ns), 0 over
    stage grt: slack above extracted by up to +0.215 ns (margin 0.25 ns), 0 over

The large placement and repair figures of the first fit, set by the
crossing bounds into ``u_cam_fifo.rd_data``, are gone: those endpoints
were timed with the layer-average wires. The stage margins now stated in
flow/settings/stage_margins.tcl are 0.40 ns (placement), 0.70 ns (repair)
and 0.25 ns (global route), from this run rounded up to 50 ps. The fit
itself was not taken again on the rebuilt block. Only func_ss was checked:
hold at ff with the minimum rules, the shift mode and the typical corner
were not.
