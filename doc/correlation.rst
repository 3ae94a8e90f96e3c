Himalia-SCL wire correlation and stage margins
==============================================

Before routing, the flow prices every wire from per-layer resistance and
capacitance. For Himalia-SCL we fitted those values to the block's own
slow-corner extraction, and we hold each pre-route stage to a stated margin
against the extracted slack of the routed block. This record gives the fit,
the figures of the last full run and what the next block can reuse. Every
figure names its run. The run records are in ``runs/``, and the Himalia-SCL
design plan, section Verification, sets the limits.

Fit of the layer values
-----------------------

The sample is the routed block of run r05, built with the kit's values
(from bcda770 with the working-tree changes of the time). It holds the
38,353 nets that have a route and a load, with 604.3 pF of extracted wire
at the slow corner (the kit's max rules).

``make rc-fit`` runs ``flow/rc_sample.tcl`` and then ``flow/fit_rc.py``. The
sample script sets every layer to 1 fF/um and raises one layer at a time to
2 fF/um. The global-route and placement estimates are linear in these
values, so the difference gives each net's length on each layer as the
estimator sees it. It then reads the slow-corner SPEF for each net's
extracted capacitance, and the fit script sums each net's resistors from the
same SPEF. The fit works as follows:

* met1 to met4 capacitance is fitted by least squares over the nets,
  constrained so that the fitted total equals the extracted total;
* resistance is fitted by least squares with one extra term per pin for the
  via stack (17.7 ohm), which no estimate has a place for and which is left
  out of the fitted values;
* li1 and met5 carry under 0.03% of the routed length and keep the kit's
  values;
* the placement wire values are the extracted totals, less the part that the
  estimator prices by layer (clock trunks), over the Steiner length, taken
  separately for signal and clock nets.

The kit's values are those that ``flow/setup.tcl`` takes from the max-corner
OpenRCX rules into ``build/flow/setup/layer_rc.tcl``. The fitted ones are in
``flow/settings/rc_fitted.tcl`` (run r05).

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
   * - placement, signal
     - 0.1796 (met2 and met3 average)
     - 0.2062
     -
     - 0.924
   * - placement, clock
     -
     - 0.2103
     -
     - 1.216

The kit's capacitance already gave the global-route total within 0.8%, and
the fit mainly moves capacitance from met2 and met4 to met1 and met3. The
kit's resistance was 52.4% high in total and put far too little on met3 and
met4, where the long nets run. The fit brings it to 2.7% (rms per net 119 to
64 ohm). At placement the kit's layer average was 12.9% low on capacitance,
because Steiner lengths are shorter than the routes. The fit corrects the
total, but the rms error per net rises slightly (6.97 to 7.34 fF), so the
placement estimate stays the coarsest one. ``flow/common.tcl`` sources the
fitted file after the kit's values and the layer-average placement wires, so
the fitted placement values are the ones in effect.

Correlation on the final layout
-------------------------------

``make correlation`` takes the 200 worst setup endpoints at func_ss
(ss_100C_1v60, clk_core 12.0 ns) by extracted slack on the final layout. It
times them again with the global-route estimate of the same database and
with each stage's own database and estimate (placement with ideal clocks,
repair with placement wires after the tree, global route). The extraction is
the flow's own (``build/flow/final/himalia_scl.ss.spef``). The limits are
0.3 ns per endpoint and 5% on total wire capacitance, and a stage's slack
may exceed the extracted slack by at most its margin.

In the full run r12 the check passed on a layout built again from a new
netlist (synthesis now names the bits of unpacked arrays as the sign-off
reader does), with the fit of r05 unchanged::

    endpoint slack: worst +0.208 ns at u_decision.e_nibble[0][1]$_DFFE_PP_/D (limit 0.30 ns), 0 of 200 over, mean +0.020 ns
    wire capacitance: estimated 585.7 pF, extracted 584.0 pF, +0.3% (limit 5%)

Note that the correlation target is the flow's extraction, not sign-off's.
Sign-off's own extraction of the same layout gives 546.6 pF of wire at
ss_100C_1v60 (run r12), 6.4% less. On the endpoint with the least slack
(``u_decision.e_nibble[1][1]`` D) the flow's extraction gives +0.414 ns and
sign-off +0.615 ns (run r12), so sign-off's figure is the more optimistic of
the two.

Stage margins
-------------

The margins are in ``flow/settings/stage_margins.tcl``. Of the 200
endpoints in run r12, 186 are functional and 14 are scan data (SCD pins and
the ``scan_out`` ports), which carry data only in shift. The table gives, for
each stage, the most that its slack exceeded the extracted slack in run r12.
A negative figure means that the stage was slower than the routed block on
every endpoint of the class.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 12 16 34

   * - stage
     - functional margin (ns)
     - functional, r12 (ns)
     - scan-data margin (ns)
     - scan-data, r12 (ns)
     - reason for the margin
   * - place
     - 0.85
     - +0.345
     - not judged
     - -0.292
     - ideal clocks: the whole skew that the clock check allows (0.6 ns)
       plus the global-route margin
   * - repair
     - 0.70
     - +0.387
     - not judged
     - +0.029
     - placement-grade wires after the tree; 0.661 ns on the block rebuilt
       with the fit (r05), rounded up to 50 ps
   * - grt
     - 0.25
     - +0.208
     - 0.25
     - +0.100
     - estimate error of routed-length wires; 0.215 ns on the rebuilt block
       (r05), rounded up to 50 ps

In run r12 the worst functional endpoint was ``u_flag_out.entry[1][17]`` D at
placement and repair and ``u_decision.e_nibble[0][1]`` D at global route. The
worst scan-data endpoint was ``scan_out[3]`` at placement and repair and
``u_ahb_slave.u_ack_sync.sync_stage1`` SCD at global route.

Scan data is judged from global route on only, because the hold and
long-wire buffers of its paths are added by the repairs at that stage. On the
r06 layout its stage slack ran far above the extracted slack before them, and
the first margins of r05 (0.40, 0.70 and 0.25 ns, from one run) failed there
with 1.42 ns at placement and 1.02 ns at repair, both on scan-data endpoints.
On that layout the worst functional endpoint at all three stages was
``u_correction.a_north_partial[25]`` D, a path between two gated clocks that
the tree clocks 0.30 ns apart. Run r07 gives the cause of each class.

``make correlation-bad`` halves every fitted value and leaves the fitted
placement wires standing, as the flow does, and requires the capacitance and
endpoint findings. It also judges the stages against margins far below what
they achieve (``tests/cases/correlation_bad``) and requires a finding at
every stage and on a scan-data endpoint. In run r12 the halved values gave
292.8 pF of estimated wire against 584.0 pF extracted (-49.9%) and put 66 of
the 200 endpoints over the limit, and even the real margins gave findings at
all three stages. The bad case passed.

For the next block
------------------

What carries over unchanged:

* the method and its scripts: ``make rc-fit`` (``flow/rc_sample.tcl``,
  ``flow/fit_rc.py``), ``make correlation`` and ``make correlation-bad``
  (``checks/correlation_stage.tcl``, ``checks/correlation.py``);
* the kit's starting values, which ``flow/setup.tcl`` generates for any
  sky130hd block, and the order in ``flow/common.tcl`` that lets the fitted
  file win;
* the two endpoint classes and the form of
  ``flow/settings/stage_margins.tcl``, with the placement margin derived
  as the block's own skew limit plus its global-route margin.

What must be fitted or measured again:

* ``flow/settings/rc_fitted.tcl``. The values depend on this block's layer
  mix, net lengths and pin count, and the met3 and met4 resistances moved by
  a factor of two to three. Remove the file, route the new block with the
  kit's values, run ``make rc-fit``, rebuild and run ``make correlation``.
* The repair and global-route margins, which come from this block's own
  runs. Take them from the new block's correlation, rounded up to 50 ps,
  and check them on more than one layout if possible, since the r05
  margins held only for the endpoints that were worst at the time.

The global-route estimate can also be pessimistic, near macro channels.
Where a channel is the global router's tightest spot, it can send nets round
a macro while the detailed router takes them straight through the channel,
and the estimate then prices a detour that the routed block does not have.
In the first layout with the r12 netlist, the channel between the bank
columns (W0 and W2 to the west, W1 and W3 to the east) was 75 um wide, and
about 220 nets cross it. The global router led the address logic of W0 and
W1 round the west end of W0, and 8 of the 200 endpoints missed the 0.3 ns
limit (worst 0.44 ns). The channel is now 107 um wide, because its share of
the spare width went from 0.14 to 0.20, taken from the camera band at the
west edge (column gap shares 0.34, 0.20, 0.20, 0.14 and 0.12 in
``flow/settings/floorplan.tcl``), and with it the check passed. On the next block,
an endpoint that misses the limit near a macro channel should be traced in
the global-route guides and the detailed routes before the fitted values are
changed. If the global router is congested there, the channel needs more
room.

Not covered by any of this: hold at ff with the min rules, the shift mode
and the typical corner were never correlated, and the fit was not taken
again on a block built with the fitted values. The repair stages still aim
at a setup margin of 0 (``flow/settings/timing.tcl``), so no repair targets
the stage margins.

The compact derivative (release 1.3)
------------------------------------

The derivative has its own fit, ``flow/compact/settings/rc_fitted.tcl``,
which its stage runner (``flow/compact/run.tcl``) and its synthesis read
after the base's values; ``flow/settings/rc_fitted.tcl``, which synthesis and
every 1.0 stage read, is unchanged. ``make compact-rc-fit`` runs the same
scripts on the derivative's final layout and writes its own file (the fit's
output is ``RC_FIT_OUT``). The first routed trials (T1 to T5 in
``runs/r19_compact.rst``) used the base's values; the fit was taken on the
T5 layout (commit 1169573, built with the base's values) and every later
trial and the release use it.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - base (r05 sample, ``flow/settings/rc_fitted.tcl``)
     - compact (T5 sample, ``flow/compact/settings/rc_fitted.tcl``)
   * - sample
     - 38,353 nets, 604.3 pF of wire
     - 41,352 nets, 721.2 pF of wire
   * - kit values, global route C total
     - +0.8%
     - +2.5%
   * - kit values, global route R total
     - +52.4%
     - +47.3%
   * - kit values, placement C total
     - -12.9%
     - -17.7%
   * - via stack per pin, left out
     - 17.7 ohm
     - 16.7 ohm
   * - met1 to met4 C (fF/um)
     - 0.180, 0.153, 0.207, 0.155
     - 0.174, 0.154, 0.200, 0.157
   * - met1 to met4 R (ohm/um)
     - 0.949, 0.855, 0.662, 0.469
     - 1.099, 0.775, 0.889, 0.481
   * - placement wires, signal C and R
     - 0.206 fF/um, 0.924 ohm/um
     - 0.218 fF/um, 1.056 ohm/um
   * - placement wires, clock C and R
     - 0.210 fF/um, 1.217 ohm/um
     - 0.217 fF/um, 1.305 ohm/um

The derivative's placement wire values are 3 to 14% above the base's; the
cause was not traced.

``make compact-correlation`` runs the same check, with the base's stage
margins, on the derivative's final layout (commit de9768c, the release
layout)::

    endpoint slack: worst +0.169 ns at u_decision.e_nibble[0][1]$_DFFE_PP_/D (limit 0.30 ns), 0 of 200 over, mean +0.021 ns
    wire capacitance: estimated 714.7 pF, extracted 716.8 pF, -0.3% (limit 5%)
    stage place, 194 functional: slack above extracted by up to +0.133 ns (margin 0.85 ns), 0 over
    stage repair, 194 functional: slack above extracted by up to +0.391 ns (margin 0.70 ns), 0 over
    stage grt, 194 functional: slack above extracted by up to +0.169 ns (margin 0.25 ns), 0 over
    stage grt, 6 scan-data: slack above extracted by up to +0.164 ns (margin 0.25 ns), 0 over
    correlation check: passed

Its bad case (every fitted value raised by half, and margins far below what
the stages achieve) fails with each expected finding.

A weakness found on the derivative: on the layout with the spare cells at a
170 um pitch (set aside, ``runs/r19_compact.rst``) the same check failed.
Five read-data endpoints of the camera FIFO came among the 200 worst, and
their slack at placement and after repair was up to 4 ns above the extracted
slack, because global route's hold repair puts delay cells on a segment that
these paths share with the camera-to-core paths. That is a flow effect that
the stage margins do not allow for, not a wire estimate; the released layout
passes because those endpoints are not among its 200 worst.

The speed grade
---------------

The speed grade (release 1.4) keeps 1.3's outline and wire values: its
stages read ``flow/compact/settings/rc_fitted.tcl``, since that fit holds on
its own extraction (``flow/fast/fast.mk`` would take
``flow/fast/settings/rc_fitted.tcl`` from ``make fast-rc-fit`` first, and no
such file was needed). Its stage margins are stated for 10.0 ns in
``flow/fast/settings/stage_margins.tcl``, with the same figures, since they
follow the clock skew and the wire estimates, not the period.
On the first closing layout (run r23) ``make fast-correlation`` failed on
five stage-margin findings, all ``u_decision.table_p0_wdata``: placement and
repair saw their setup 1.1 to 1.4 ns better than the extracted +0.40 to
+0.53 ns. Global route's hold repair had put a 1.1 ns delay cell
(``dlygate4sd3_1``, 0.35 ns at ff) on the D pin of each, for a short path
from ``u_valley_search.write_threshold`` that their setup path from
``u_regs.index`` shares from the last gate on. That hold path met its
margin on the global routes (+0.069 ns against 0.05 ns), but the repair
also pads endpoints that meet the margin narrowly, and the only place for
the pad was the shared D pin. Extracted, the pad left +0.52 ns of hold.
This is the weakness found on the derivative (above), in another unit.

The speed grade's global-route hold repair therefore pads no endpoint that
meets the margin (``::timing(hold_padding_off)`` in
``flow/fast/settings/timing.tcl``). Endpoints below the margin are still
repaired there, and the ECO round on the extracted block repairs what
routing leaves under its own margin. Global route's hold cells fell from
543 to 57 and the ECO round's rose from 85 to 261, with 526 nets rerouted
and no routing or antenna violation. ``make fast-correlation`` on the new
closing layout (run r25)::

    endpoint slack: worst -0.082 ns at u_correction.b_east_term_sum[2]$_DFF_P_/SCD (limit 0.30 ns), 0 of 200 over, mean -0.001 ns
    wire capacitance: estimated 749.7 pF, extracted 749.3 pF, +0.1% (limit 5%)
    stage place, 184 functional: slack above extracted by up to +0.461 ns at u_flag_out.entry[3][61]$_DFFE_PP_/DE, below by up to -0.808 ns (margin 0.85 ns), 0 over
    stage repair, 184 functional: slack above extracted by up to +0.491 ns at u_flag_out.entry[3][61]$_DFFE_PP_/DE, below by up to -0.077 ns (margin 0.70 ns), 0 over
    stage grt, 184 functional: slack above extracted by up to +0.177 ns at u_flag_out.entry[1][67]$_DFFE_PP_/D, below by up to -0.002 ns (margin 0.25 ns), 0 over
    stage grt, 16 scan-data: slack above extracted by up to +0.408 ns at u_weight_store.bank_p0_wdata[3][5]$_DFF_P_/SCD, below by up to -0.102 ns (margin 0.55 ns), 0 over
    correlation check: passed

The scan-data endpoints at global route are the scan inputs, whose hold
delay the flow leaves to the final ECO round on purpose (``doc/plan.rst``,
Release 1.4), so global route sees them without it; their margin of
0.55 ns is stated for that reason in ``flow/fast/settings/stage_margins.tcl``.
A trial that also kept the repair stage's hold repair from padding passed
as well (place +0.730, repair +0.586 ns), with more ECO cells (289); it was
not taken, since global route alone was the cause.

Release 1.6 in the base outline
-------------------------------

Release 1.6 lays out release 1.5's netlist with the port mends of 1.6.1,
resynthesized at 12.0 ns, in 1.2's outline with the base's wire values,
which were fitted to 1.0's layout. ``make base-lp-correlation`` on 1.6.1's
closing layout (run r34)::

    endpoint slack: worst +0.169 ns at u_ahb_slave.ahb_hrdata[18]$_DFFE_PP_/SCD (limit 0.30 ns), 0 of 200 over, mean +0.049 ns
    wire capacitance: estimated 630.6 pF, extracted 632.9 pF, -0.4% (limit 5%)
    stage place, 178 functional: slack above extracted by up to +0.707 ns at u_valley_search.threshold_bin[2]$_DFFE_PP_/D, below by up to -0.695 ns (margin 0.85 ns), 0 over
    stage repair, 178 functional: slack above extracted by up to +0.380 ns at u_weight_store.fetch_row[0][2]$_DFFE_PP_/D, below by up to -0.117 ns (margin 0.70 ns), 0 over
    stage grt, 178 functional: slack above extracted by up to +0.107 ns at u_flag_out.entry[0][49]$_DFFE_PP_/D, below by up to -0.055 ns (margin 0.25 ns), 0 over
    stage grt, 22 scan-data: slack above extracted by up to +0.493 ns at u_weight_store.bank_p0_wdata[2][1]$_DFF_P_/SCD, below by up to -0.130 ns (margin 0.55 ns), 0 over
    correlation check: passed

The base fit holds, so 1.6 has no fit of its own, and its functional
margins are the base's. Its scan-data margin at global route is the speed
grade's 0.55 ns (``flow/base_lp/settings/stage_margins.tcl``), for the
speed grade's reason: global route pads no endpoint that meets its hold
margin, and the ECO round pads to 0.06 ns, so a scan input that met global
route's margin takes its hold delay only in the ECO round. On 1.6.1's layout
the worst is the path from ``scan_in[0]`` to
``u_weight_store.bank_p0_wdata[2][1]``, whose setup fell 0.493 ns from
global route to extraction. With the base's 0.25 ns the check failed on
that one endpoint. The first 1.6 layout (r31) had passed with 0.25 ns, at most +0.182 ns.
