Release notes
=============

Himalia-SCL is the fluorescence site classifier of a 256-site neutral-atom
array controller, built as one flat block (``himalia_scl``) on sky130hd with
nine SRAM macros and four scoring lanes. Every release is a layout of that
one design, and every figure below names the run in ``runs/`` that made it.


Release 1.6.1, the port mends
-----------------------------

Release 1.6.1 is release 1.6 with two faults at the ports mended, laid out
again in the same outline with the same flow. Its configuration, make
targets and hand-off are 1.6's (``signoff/himalia_scl_base_lp.toml``,
``make base-lp``, ``make handoff RELEASE=1.6``). Ports, registers (``ID``
0x53434C12), clocks, modes and every target are 1.6's. Releases 1.0 to 1.6
carry both faults, and 1.6.1 is the only release without them.

* AHB port one transfer behind. A transfer that met the rise of a core
  reset, or an AHB reset that cut a read the core was still serving, could
  leave the port answering every later transfer with the result of the one
  before it, until a core reset with no transfer near its rise. In 1.6.1 the
  slave refuses a transfer while it sees the core in reset, and the core
  gives no acknowledge for a request during which it saw the AHB side in
  reset.
* Images lost behind short closed images. An image that followed a few
  short closed images at full rate could be dropped with no word and no
  count. In 1.6.1 an image closed before it could score a site leaves the
  image list at once, the list holds 32 images, and the rows of a closed
  image that are still to go when the next image starts leave together,
  those that find the flag buffer full counted in ``DROP_COUNT``. At full
  rate most words of very short images are therefore counted drops.

The ``PIXEL`` copy to the camera side is mended in the same way: the core no
longer adopts the camera side's acknowledge during a camera reset, so
``cam_ready`` never rises on an old copy. The interface specification of 1.6
(as patched) states the rules the mends meet, and closes eleven gaps that
a reader had to guess at, among them a bound of 256 ``clk_core`` cycles on
when a histogram update lands and of 16,000 cycles on one valley-search pass.

Release 1.6.1 is commit d353d44 (tag ``release-1.6.1``) and is signed off.
From a clean checkout of it beside the lock folder, with an empty build
folder, ``make signoff`` rebuilt the layout byte for byte and passed all its
71 steps with the sign-off runs of 1.6.1, 1.5 and 1.4, and ``signoff run
signoff/himalia_scl_base_lp.toml --release`` ended **SIGNOFF PASS** with 30
checks passing, record among them (``runs/r35_release.rst``, hand-off
checksums in ``runs/r35_handoff.sha256``). Its closing run r34
(``runs/r34_closing.rst``), on the layout that ``make base-lp`` builds at
commit e01919b, ended **SIGNOFF PASS** with all 29 checks passing, and the
project's checks on that layout pass. The
bench of the two faults is ``make port-cases-test``, with the RTL before the
mend as its bad case (``runs/r33_port_mends.rst``).

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.6 (r31)
     - 1.6.1 (r34)
     - Source
   * - power on the workload, tt, bench at 11.95 ns
     - at most 124.0 mW, aim 95
     - 90.0 mW
     - 91.6 mW
     - sign-off goals
   * - ``clk_core`` setup at ss, 12.0 ns
     - slack at least 0, stage margins
     - +1.179 ns
     - +1.119 ns (scan data into ``u_ahb_slave``)
     - sign-off
   * - hold at ff
     - slack at least 0, aim +0.03 ns
     - +0.091 ns
     - +0.100 ns (``cam_data[40]``)
     - sign-off
   * - last site row's flags after the last beat
     - at most 27 cycles
     - 23 (276 ns)
     - 23 (276 ns)
     - bench, sign-off goals
   * - clk_core insertion and skew, every corner and mode
     - 3.5 ns, 0.6 ns (aim 0.1 ns under each)
     - 2.900 to 3.269 ns, 0.370 ns
     - 2.994 to 3.471 ns, 0.477 ns at ss (0.234 tt, 0.155 ff)
     - project clock-tree check
   * - slew at every SRAM input pin, ss
     - 0.30 ns (clock pins 0.25 ns)
     - 0.187, 0.172, 0.153 ns
     - 0.170 data, 0.165 address, 0.157 clock
     - project SRAM pin check
   * - static IR per rail
     - 3%
     - 0.27%, 0.27%
     - 0.29%, 0.29%
     - sign-off
   * - correlation with the stage margins
     - met
     - -0.168 ns, +0.0%
     - +0.169 ns, -0.4% (scan-data margin 0.55 ns at global route)
     - project correlation check
   * - planned size
     - about 38,000 placed cells
     - 41,411 (33,217 synthesized)
     - 43,082 (34,796 synthesized)
     - layout
   * - utilization at the floorplan
     - reported
     - 45.3%
     - 45.5%
     - project floorplan check
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 26 of 30, 15 of 20
     - 27 of 30, 15 of 20
     - sign-off
   * - DRC, LVS, antennas; global route overflow
     - clean; none
     - clean; 0
     - clean; 0
     - sign-off, global route stage

Open
~~~~

* The insertion delay of 3.471 ns meets the limit but misses the aim of
  3.4 ns by 0.071 ns. A trial without the main branch's inverter pair gave
  3.437 ns with a skew of 0.593 ns, so the pair stays.
* An ``hresetn`` pulse shorter than one ``hclk`` period, below the 150 ns
  minimum, can hang a transfer that is waiting (PM4 in
  ``doc/design_review.rst``), as in every earlier release.
* Mutant 109 of the control draw survives and cannot be caught: it holds
  the enable of ``DROP_COUNT`` at 1, which then rewrites the same value.
* 1.6's open items below still hold.

Release 1.6, power recovery in the base outline
-----------------------------------------------

Release 1.6 is release 1.5's design, with its RTL unchanged, laid out in
1.2's outline with ``clk_core`` at 12.0 ns as a drop-in for 1.2. It carries
the two port faults that release 1.6.1 mends. Its
configuration is ``signoff/himalia_scl_base_lp.toml`` (``make base-lp``,
outputs in ``build/base_lp/``). Die, core, rows, macro places, signal pins,
power pins and grid are 1.2's, read from a record of 1.2's routed layout.
Registers (``ID`` reads 0x53434C12), ports, clocks, modes and every target
of the base limits are 1.2's, and its power on the workload is 90.0 mW
against 1.2's 124.4 mW.

Release 1.6 is commit 40a4de9 (tag ``release-1.6``) and is signed off. From
a clean checkout of it beside the lock folder, with an empty build folder,
``make signoff`` rebuilt the same layout byte for byte and passed all its 70
steps with the sign-off runs of 1.6, 1.5 and 1.4, and ``signoff run
signoff/himalia_scl_base_lp.toml --release`` on its results ended
**SIGNOFF PASS** with 30 checks passing, record among them
(``runs/r32_release.rst``). Its closing run r31,
on the layout that ``make base-lp`` builds at commit e36357a, ended
**SIGNOFF PASS** with all 29 checks passing (``runs/r31_closing.rst``). The
figures below come from that run and from the project's checks on the same
layout, which all pass. The function checks ran first, before
any layout, and the trials that led to the layout are in
``runs/r30_base_lp.rst``.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 (r17)
     - 1.6 (r31)
     - Source
   * - power on the workload, tt, bench at 11.95 ns
     - at most 124.0 mW, aim 95
     - 124.4 mW
     - 90.0 mW
     - sign-off goals
   * - of which SRAM views and standard cells
     -
     - 29.5 and 40.9 mW (r30)
     - 2.0 and 34.0 mW
     - ``make base-lp-power-breakdown``
   * - outline
     - drop-in for 1.2
     - 3083.38 x 2064.48 um
     - 1.2's die, core, rows, macros, pins and grid
     - sign-off, project floorplan check
   * - utilization at the floorplan
     - reported (base rule 45%)
     - 45% at the 1.0 netlist
     - 45.3%
     - project floorplan check
   * - ``clk_core`` setup at ss, 12.0 ns
     - slack at least 0, stage margins
     - +0.539 ns
     - +1.179 ns (scan data into ``u_ahb_slave``)
     - sign-off
   * - hold at ff
     - slack at least 0, aim +0.03 ns
     - +0.051 ns
     - +0.091 ns (``cam_data[2]``)
     - sign-off
   * - clock gate enables at ss
     - slack at least 0
     -
     - SRAM gates +7.98 ns, unit gates +7.79 ns
     - ``make base-lp-gate-enables``
   * - last site row's flags after the last beat
     - at most 27 cycles, no stage added
     - 23 (276 ns)
     - 23 (276 ns)
     - bench, sign-off goals
   * - clk_core insertion and skew, every corner and mode, all sinks
     - 3.5 ns, 0.6 ns (aim 0.1 ns under each)
     - 2.678 to 3.262 ns, 0.583 ns
     - 2.900 to 3.269 ns, 0.370 ns at ss (0.198 tt, 0.148 ff)
     - project clock-tree check
   * - slew at every SRAM input pin, ss, both modes
     - 0.30 ns (clock pins 0.25 ns)
     - 0.183 data, 0.169 address, 0.213 clock
     - 0.187 data, 0.172 address, 0.153 clock
     - project SRAM pin check
   * - scan: eight chains, shift at 25 MHz
     - chains intact
     - 9,777 bits, 0 wrong
     - 9,832 bits, 0 wrong
     - project scan check
   * - spare clusters, about 1% of the cells, within 150 um of every unit
     - as the 1.1 plan
     - 50 clusters, 450 cells
     - 51 clusters, 459 cells (1.1%), 122 um at most
     - placement stage
   * - correlation with the stage margins
     - met
     - met on the 1.0 layout (r12)
     - passed with the base fit: endpoints -0.168 ns, wire C +0.0%
     - project correlation check
   * - static IR per rail
     - 3%
     - 0.34%, 0.36%
     - 0.27%, 0.27%
     - sign-off
   * - global route
     - no overflow
     - 0
     - 0
     - global route stage
   * - planned size
     - about 38,000 placed cells
     - 38,938
     - 41,411 (33,217 synthesized)
     - layout
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 of 30 (open), 15 of 20
     - 26 of 30, 15 of 20
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off

What changed since 1.5
~~~~~~~~~~~~~~~~~~~~~~

* ``base_lp/patches/01_specification.patch``, applied by make to a copy of
  1.5's sources (``build/base_lp/src``), states the clock-dependent figures
  at 83.3 MHz: the last row's 23 edges as 276 ns, the valley search's 5,000
  cycles as 60 us. ``base_lp/design_json.py`` sets ``clk_core`` to 12.0 ns
  with the bench at 11.95 ns. Make stops if the copy's RTL differs from
  1.5's.
* 1.6's flow (``flow/base_lp/``) is the base flow with a floorplan script
  that reads 1.2's outline record, the speed grade's global placement that
  keeps the pins, the compact derivative's spare stage on a 250 um grid, the
  base tree script with 1.5's leaf gates and one inverter pair on the main
  branch, hold padding off at global route, and an ECO hold target of
  0.06 ns that allows for the step between the flow's extraction and
  sign-off's. The constraints are 1.2's.
* New checks and reports for the 1.6 layout (``make base-lp-TARGET``), the
  hand-off views (``make handoff RELEASE=1.6``), ``make base-check-1.5``,
  and ``make signoff`` with 1.6 signed off beside 1.5 and 1.4. CI runs
  1.6's function checks in place of 1.5's.

Open
~~~~

* The power figure takes a gated SRAM edge as no edge, as in 1.5, so the
  silicon saving is smaller than the figure's.
* The spare clusters are not 1.2's, so a change prepared on 1.2's spares
  does not carry over to 1.6.
* The clock-tree check cannot judge an unrouted tree: with the placement
  estimate it read 0.6 ns high, so the tree trials were judged on the routed
  block (``runs/r30_base_lp.rst``).


Release 1.5, power recovery
---------------------------

Release 1.5 is the speed grade with a clock gate in front of each of the
seven SRAMs that took the ungated clock, running ``clk_core`` at 100 MHz
within 1.3's power. Its configuration is ``signoff/himalia_scl_fast_lp.toml``
(``make fast-lp``, outputs in ``build/fast_lp/``). Die, core, pins, power
pins, macro places, registers (``ID`` reads 0x53434C12), ports, clocks,
modes and every other target are 1.4's, so it is a drop-in for 1.3.

Release 1.5 is commit b16b39d (tag ``release-1.5``) and is signed off. From a
clean checkout of it beside the lock folder, with an empty build folder,
``make signoff`` rebuilt the same layout byte for byte and passed all its 56
steps with both sign-off runs, and
``signoff run signoff/himalia_scl_fast_lp.toml --release`` on its results
ended **SIGNOFF PASS** with 30 checks passing, record among them
(``runs/r29_release.rst``).

The figures come from the closing run r28 on the layout that ``make fast-lp``
builds at commit e194028, which ended **SIGNOFF PASS** with all 29 checks
passing (``runs/r28_closing.rst``), and from the project's checks on that
layout, which all pass. The later commits build the same final DEF. The
trials that led to this layout are in ``runs/r27_power.rst``.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.4 speed grade (r25)
     - 1.5 power recovery (r28)
     - Source
   * - power on the workload, tt, bench at 9.95 ns
     - at most 128.0 mW, aim 120
     - 143.4 mW
     - 100.1 mW
     - sign-off goals
   * - of which added for the IR check (6.0 mW a SRAM)
     -
     - 54.0 mW
     - 54.0 mW
     - sign-off configuration
   * - of which SRAM views
     - aim 18 mW or less
     - 35.4 mW
     - 2.2 mW
     - ``make power-breakdown``
   * - of which standard cells
     - aim 48 mW or less
     - 54.0 mW
     - 44.0 mW
     - ``make power-breakdown``
   * - outline
     - drop-in for 1.3 and 1.4
     - 1.3's die, core, rows, macros, pins and grid
     - the same
     - sign-off, project floorplan check
   * - utilization
     - at most 65%
     - 60.3% at the floorplan
     - 60.3% at the floorplan
     - project floorplan check
   * - clk_core at ss 1.60 V 100 C, 10.0 ns
     - setup slack >= 0
     - +0.130 ns (scan input), register to register +0.41 ns
     - +0.148 ns (``scan_in[2]`` to ``u_weight_store.bank_p0_wdata[3][3]``), register to register +0.47 ns
     - sign-off, flow's extraction
   * - hold at ff
     - slack >= 0
     - +0.044 ns
     - +0.012 ns (``scan_in[3]`` to ``bank_p0_wdata[3][4]``)
     - sign-off
   * - clock gate enables at ss
     - slack >= 0
     - unit gates +5.64 ns
     - SRAM gates +4.73 ns, unit gates +5.42 ns
     - ``make fast-lp-gate-enables``
   * - last site row's flags after the last beat
     - at most 27 cycles, no stage added
     - 23 (230 ns)
     - 23 (230 ns)
     - bench, sign-off goals
   * - clk_core insertion and skew, every corner and mode, all sinks with the 18 macro clock pins behind their gates
     - 3.5 ns, 0.6 ns (aim 0.1 ns under each)
     - 3.448 ns, 0.482 ns
     - 3.029 to 3.419 ns, skew 0.391 ns at ss (0.214 tt, 0.149 ff)
     - project clock-tree check
   * - slew at every SRAM input pin, ss, both modes
     - 0.30 ns (clock pins 0.25 ns)
     - 0.195 data, 0.190 address, 0.198 clock
     - 0.242 data, 0.221 address, 0.150 clock
     - project SRAM pin check
   * - scan: eight chains, shift at 25 MHz
     - chains intact
     - 9,832 bits, 0 wrong
     - 9,832 bits, 0 wrong
     - project scan check
   * - four-state reset check
     - no X at the outputs
     - RTL and routed netlist
     - RTL and routed netlist
     - project check
   * - spare clusters, about 1% of the cells, within 150 um of every unit
     - as the 1.1 plan
     - 57 clusters, 513 cells, 89 um
     - 58 clusters, 522 cells (1.1%), 120 um at most
     - placement stage
   * - correlation, with the stage margins
     - met
     - passed
     - passed: endpoints +0.134 ns, wire C -0.2%, stages within margin
     - project correlation check
   * - static IR per rail, each SRAM at its own power plus 6 mW
     - 3%
     - 0.419%, 0.396%
     - 0.302%, 0.291%
     - sign-off
   * - global route
     - no overflow
     - 0
     - 0
     - global route stage
   * - planned size
     - about 38,000 placed cells
     - 45,000
     - 45,685 (33,547 synthesized)
     - layout
   * - coverage
     - 90% of lines and branches
     - 99.57%, 99.01%
     - 99.57%, 99.01%
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 26 of 30, 14 of 20
     - 26 of 30, 15 of 20
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off

The SRAMs were clocked on every cycle but used in only 1.7 to 4.5% of the
cycles on the workload. Gated, their views give 2.2 mW, and the standard
cells lose 10 mW besides, mostly in the logic and buffers behind the SRAM
read data, which no longer move on idle cycles. Routed wire is 3.50 m.

What changed since 1.4
~~~~~~~~~~~~~~~~~~~~~~

* Make applies ``fast_lp/patches/10_sram_clock_gates.patch`` to a copy of
  the speed grade's sources (``build/fast_lp/src``). Each SRAM wrapper on the
  ungated clock (four weight banks, two line buffers and the site table)
  gets one sdlclkp that drives both clock pins, enabled by
  ``p0_en || p1_en`` and opened by ``test_enable`` in scan. One gate serves
  both ports to keep the macro's two input registers on the same edges. The
  histogram's macros keep the unit's own gate.
* The tree script (``flow/fast_lp/clock_tree.tcl``) is the compact
  derivative's with leaf gates (``::clock(leaf_gates)`` in
  ``flow/fast_lp/settings/clock.tcl``). It puts a copy of each SRAM gate at
  each of the macro's two clock pins and hangs it on the main tree with no
  trunk feed. No script, setting or tool file that 1.0 to 1.4 read has
  changed, and the register gating trial has its own synthesis script
  (``tools/synth_gating.tcl``).
* Register gating by synthesis was tried and not adopted, because no
  arrangement of its 52 gates on the tree kept the insertion limit
  (``runs/r27_power.rst``). The trial stays runnable
  (``make fast-lp LP_REGISTER_GATING=1``).
* New reports are added for power by class, unit and SRAM
  (``make power-breakdown``), SRAM duty on the workload (``make sram-duty``,
  ``make fast-lp-sram-duty``), the worst paths to every clock gate's enable
  (``make fast-lp-gate-enables``) and hold between the clocks in a capture
  cycle (``make fast-capture-hold``, ``make fast-lp-capture-hold``, described
  in ``doc/integration.rst``, Capture cycles).
* ``make signoff`` signs off 1.4 and 1.5 and holds 1.0 to 1.4 to their
  recorded views. The sign-off runs of 1.2 and 1.3 are run alone
  (``make signoff-1.2``, ``make signoff-1.3``). CI runs 1.5's function
  checks and flow in place of 1.4's.

Closed
~~~~~~

* The SRAM clock gates, their leaf gates in the tree and the flow to GDS in
  1.3's outline. Every check of ``himalia_scl_fast_lp`` passes, the power
  goal among them (100.1 mW against at most 128.0), and the closing run r28
  ended SIGNOFF PASS.
* The project's floorplan, scan shift, scan-enable proof, four-state (RTL
  and routed netlist), clock-tree, SRAM pin slew, correlation and
  feed-point checks pass on its layout, each with a bad case that must fail.
* Its hand-off views (``make handoff RELEASE=1.5``), whose LEF has 1.3's
  size and pins.
* The review rows PR1 to PR4 (``doc/design_review.rst``).
* The measurements behind the release (power by unit, SRAM duty, gate
  enables and capture-cycle hold).
* The release run r29 (``--release``, clean checkout of b16b39d), which
  ended SIGNOFF PASS. Its ``make signoff`` rebuilt the 1.0 to 1.4 views to
  their recorded checksums, and 1.5's are in ``runs/r29_handoff.sha256``.
* CI, with 29 steps in 713 s at 38cda58 on a clean clone with an empty HOME
  (753 s at 4af82b6, beside a release build), running 1.5's function checks
  and flow through the scan chains in place of 1.4's.

Open
~~~~

An open item that is a sign-off item stands in ``signoff/pending`` with its
figure.

* Clock insertion of 3.419 ns misses the aim of 0.1 ns under the 3.5 ns
  limit by 0.019 ns. The skew of 0.391 ns meets its aim.
* Hold at ff has +0.012 ns on a scan input into the weight store's write
  data.
* Register gating by synthesis (about 11 mW more by the estimate) is not in
  the release. Every way of hanging its 52 gates on the tree that was tried
  put the latest sink at 3.67 to 4.19 ns at the tree stage
  (``runs/r27_power.rst``). The flow's own power measures (trunk, buffer
  sizes, recovery in sizing) and data gating were not tried.
* The power figure counts an idle SRAM edge as nothing once the gate stops
  it. In silicon an idle edge still toggles the macro's clock buffers and
  input registers, which its view does not count apart from an access, so
  the silicon saving is smaller than the figure's.


Release 1.4, the speed grade
----------------------------

Release 1.4 is the 1.2 design retimed for ``clk_core`` at 100 MHz
(10.0 ns) and laid out in 1.3's outline, as the configuration
``signoff/himalia_scl_fast.toml`` (``make fast``, outputs in
``build/fast/``). Function, registers (``ID`` reads 0x53434C12), ports,
``clk_cam``, ``hclk``, modes and every other target are 1.3's. Die, pins,
power pins and registers are the same as 1.3's, so it is a drop-in for 1.3.

Release 1.4 is commit 2108178 (tag ``release-1.4``) and is signed off. From a
clean checkout of 2108178 beside the lock folder, with an empty build
folder, ``make signoff`` rebuilt the same layout byte for byte, passed every
project check, and its 1.4 sign-off ended SIGNOFF PASS.
``signoff run signoff/himalia_scl_fast.toml --release`` on its results ended
**SIGNOFF PASS** with 30 checks passing, record among them
(``runs/r26_release.rst``).

The figures come from the closing run r25 on the layout that ``make fast``
builds at commit 9c93585, which ended **SIGNOFF PASS** with all 29 checks
passing (``runs/r25_closing.rst``), and from the project's checks on that
layout, which all pass. That layout replaces the first 1.4 layout (runs r23
and r24, commit d4c8d9d), which also ended SIGNOFF PASS but failed the
project's correlation check. Global route's hold repair had put a 1.1 ns
delay cell before each ``u_decision.table_p0_wdata`` register, on a hold
path that already met its margin. Only hold cells and their wires differ
between the two. The die, the pins, the LEF view's size and pin list, and
the placement up to global route are the same.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.3 compact (r20, r21)
     - 1.4 speed grade (r25)
     - Source
   * - outline
     - drop-in for 1.3, die at most 4,752,400 um2
     - 2663.40 x 1784.32 um, 4,752,358 um2
     - the same, with die, core, rows, macros, pins and grid as 1.3's
     - sign-off, project floorplan check
   * - utilization
     - 60% within one point (1.3), at most 65% (1.4)
     - 60.0% at the floorplan, 62.0% routed
     - 60.3% at the floorplan, 62.3% routed
     - project floorplan check
   * - clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty
     - 12.0 ns (1.3), 10.0 ns (1.4), setup slack >= 0
     - +0.758 ns
     - +0.130 ns (``scan_in[7]`` to ``u_correction.b_east_term_sum[2]``), register to register +0.406 ns
     - sign-off, flow's extraction
   * - hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.055 ns
     - +0.044 ns (``scan_in[0]`` to ``u_weight_store.bank_p0_wdata[3][0]``)
     - sign-off
   * - clk_cam, hclk and port budgets, crossing bounds
     - as the specification's limits, bounds at one core period
     - met
     - met (slack, sdc, constrained, clocks, exceptions pass)
     - sign-off
   * - last site row's flags after the last beat
     - 40 cycles (1.3), at most 27 (270 ns) for 1.4, aim 25
     - 23 (276 ns)
     - 23 (230 ns)
     - bench ``+test=workload``, sign-off goals
   * - clk_core insertion delay and skew, every corner and mode, all sinks with the 18 macro clock pins
     - 3.5 ns, 0.6 ns (aim 0.1 ns under each)
     - 2.79 to 3.35 ns, skew 0.552 ns
     - 2.97 to 3.45 ns (3.448), skew 0.482 ns at ss (0.306 tt, 0.221 ff), 9,007 sinks
     - project clock-tree check
   * - slew at every SRAM input pin, ss, both modes
     - 0.30 ns (clock pins 0.25 ns)
     - 0.183 data, 0.227 address, 0.143 clock
     - 0.195 data, 0.190 address, 0.198 clock
     - project SRAM pin check
   * - scan: eight chains, shift at 25 MHz
     - chains intact, near-equal
     - 9,777 bits, 0 wrong
     - 8 chains of 1,221 flops, 9,832 bits, 0 wrong
     - project scan check
   * - four-state reset check
     - no X at the outputs
     - RTL and routed netlist
     - RTL and routed netlist
     - project check
   * - spare clusters, about 1% of the cells, within 150 um of every unit
     - as the 1.1 plan
     - 35 clusters, 315 cells (0.8%)
     - 57 clusters, 513 cells (1.1%), 89 um at most
     - placement stage
   * - correlation: 200 worst endpoints within 0.3 ns, wire C within 5%, stages within margin
     - met
     - met
     - passed: endpoints -0.082 ns, wire C +0.1%, stages within margin
     - project correlation check
   * - static IR per rail, each SRAM at its own power plus 6 mW
     - 3%
     - 0.378%, 0.358%
     - 0.419% VDD, 0.396% VSS (SRAMs taken at 6.55 to 11.63 mW)
     - sign-off
   * - global route
     - no overflow
     - 0
     - 0
     - global route stage
   * - planned size
     - about 38,000 placed cells
     - 40,843
     - 45,000 (33,375 synthesized)
     - layout
   * - coverage
     - 90% of lines and branches
     - 99.53%, 99.47%
     - 99.57%, 99.01%
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 of 30 (open), 15 of 20
     - 26 of 30, 14 of 20
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - sign-off

Power on the workload at the typical corner is 143.4 mW, against 128.2 mW
in 1.3. Of that, 54.0 mW is the 6.0 mW that sign-off adds to each SRAM for
the IR check (``[power.macro_mw]``), which no design change moves. The
SRAMs' own views give 35.4 mW (29.5 mW in 1.3) and the standard cells
54.0 mW (44.7 mW in 1.3). Routed wire is 3.57 m, against 3.43 m in 1.3. All
figures are r25's.

What changed since 1.3
~~~~~~~~~~~~~~~~~~~~~~

* Seven retiming patches in ``fast/patches/`` are applied by make to a copy
  of the 1.2 sources (``build/fast/src``), each naming the path that called
  for it. No stage is added. The adders that bound the lanes' resolve, the
  correction sums and the decision's compares are kept parallel-prefix
  networks, the flag buffer's next values are formed without
  ``flag_ready``, the histogram queue's head and the weight store's
  ``lane_ready`` are registers, and ``hist_base`` and ``hist_shift`` are
  copied into the units that use them (``doc/plan.rst``, Release 1.4). The
  bench runs at 9.95 ns, so that ``clk_core`` walks against ``hclk``.
* The constraints at 10.0 ns are in ``constraints/fast/``. In shift mode the
  scan flops' D pins have no hold check from registers, because what reaches
  D is never loaded there. This removed the delay cells on the camera FIFO's
  read data, and ``make fast-scan-enable-check`` proves that ``scan_en``
  reaches every scan flop's SCE. With several corners loaded, the port
  budgets count from each corner's own mean register, as in sign-off's
  sessions.
* The floorplan takes 1.3's outline, pins and grid from a record of the 1.3
  layout (``flow/fast/settings/outline.tcl``), and the floorplan check holds
  the layout to it. Chains start and end next to their scan pins, and the
  scan inputs take their hold delay in the final ECO round. Spares are on a
  170 um grid.
* Global route's hold repair pads no endpoint that already meets the hold
  margin (``::timing(hold_padding_off)`` in
  ``flow/fast/settings/timing.tcl``), and the ECO round on the extracted
  block repairs the rest. The padding had put delay cells on D pins shared
  with setup paths (``doc/correlation.rst``, The speed grade).
* ``make handoff RELEASE=1.4`` builds its views into ``build/handoff_1.4/``,
  and ``make base-check-1.3`` holds the rebuilt 1.3 views to r21's
  checksums.
* CI runs the fast sources' function checks and the flows through global
  placement. The frozen releases' function checks run in ``make signoff``.
* ``make hist-block-test`` drives the histogram unit alone so that its
  same-site block fires (11,819 blocked cycles, 36 behind a halving), on
  the 1.0 RTL and the speed grade's sources, and compares all 256 sites with
  counts from the specification. Its bad case ties the block off.
* ``make valley-stop-test`` runs the valley search with the histogram unit
  on the 1.2 and the speed grade's sources. It checks ``valley_busy`` while
  enabled and until the search has stopped, no search write after it
  falls, the stop time with images at 0.183 updates a cycle (above the
  0.174 that the specification allows) and halvings in every fourth image
  (longest 1,344 cycles against 4,990), and a clear in each of the search's
  nine states, NEXT among them. Its bad cases tie ``valley_busy`` to 0 and
  let it fall with ``valley_enable``.

Closed
~~~~~~

* The retiming patches, constraints, drop-in floorplan and flow to GDS at
  10.0 ns in 1.3's outline. Every check of ``himalia_scl_fast`` passes, and
  the closing run r25 ended SIGNOFF PASS (layout of 9c93585, setup
  +0.130 ns at 10.0 ns, hold +0.044 ns, flags 23 cycles after the last
  beat).
* The project's floorplan (drop-in), scan shift, scan-enable proof,
  four-state (RTL and routed netlist), clock-tree, SRAM pin slew,
  correlation and feed-point checks pass on its layout, each with a bad case
  that must fail.
* The review rows SR1 to SR5 (``doc/design_review.rst``).
* Its hand-off views (``make handoff RELEASE=1.4``, checksums in
  ``runs/r26_handoff.sha256``), whose LEF has 1.3's size and pins.
* The release run r26 (``--release``, clean checkout), which ended SIGNOFF
  PASS and rebuilt the 1.0 to 1.3 views to their recorded checksums.
* The histogram's same-site block, driven by a unit bench of its own
  (``make hist-block-test``, with a bad case), and the valley search's stop,
  ``valley_busy`` and clears in every state, driven by another
  (``make valley-stop-test``, with two bad cases).

Open
~~~~

* Clock insertion of 3.448 ns misses the aim of 0.1 ns under the 3.5 ns
  limit by 0.048 ns. The skew of 0.482 ns meets its aim.
* Setup at 10.0 ns has +0.130 ns on the scan inputs, whose budget inside the
  block is 1.64 ns in functional mode. The scan inputs' stage margin at
  global route is 0.55 ns with its reason, since their hold delay is left
  to the final ECO round.
* The histogram's same-site block (``candidate_blocked``) fires in no run of
  the locked bench. Only the project's unit bench (``make hist-block-test``)
  exercises it.
* The locked bench builds without assertions, so the RTL's own assertions
  are not checked by sign-off.


Release 1.3, the compact derivative
-----------------------------------

Release 1.3 implements the 1.2 design again from synthesis in a 3:2 outline
at 60% starting utilization (4.75 mm2), with ``clk_core`` at 83.3 MHz. It
takes the 1.2 patched sources, design description, bench and vectors
(``ID`` reads 0x53434C12) and is built as the configuration
``signoff/himalia_scl_compact.toml`` (``make compact``, outputs in
``build/compact/``). Function, registers, ports, clocks, modes and targets
are 1.2's. The outline, floorplan, power grid, clock tree, placement,
routing and spare cells are new.

Release 1.3 is commit a3cd817 (tag ``release-1.3``) and is not signed off.
From a clean checkout of that commit beside the lock folder, with an empty
build folder, ``make signoff`` passed every project check on both layouts
and the 1.0, 1.1 and 1.2 base checks. It ended SIGNOFF OPEN for both
``himalia_scl_1_2`` and ``himalia_scl_compact`` with only the mutant row
open. ``signoff run signoff/himalia_scl_compact.toml --release`` on its
results ended SIGNOFF FAIL with 29 checks passing, lock, goals and record
among them. The mutant check failed, since a release run takes no pending
row (``runs/r21_release.rst``). The layout is byte-identical to that of the
closing run r20 (``runs/r20_closing.rst``), and the figures below are those
of both runs.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.2 (r17)
     - 1.3 compact (r20, r21)
     - Source
   * - outline
     - 3:2, compact die at most 4,900,000 um2
     - 3083.38 x 2064.48 um, 6,365,576 um2
     - 2663.40 x 1784.32 um, 4,752,358 um2
     - sign-off
   * - utilization at the floorplan (macros, scan-netlist cells, taps, spares over the core)
     - 45% (base), 60% within one point (compact)
     - 46.4% at sign-off
     - 60.0% at the floorplan, 62.0% routed
     - project floorplan check, sign-off
   * - clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty
     - 12.0 ns, setup slack >= 0
     - +0.539 ns
     - +0.758 ns (``gen_lane[1].u_lane.accumulator_sum[2]`` to ``score_raw[20]``)
     - sign-off
   * - hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.051 ns
     - +0.055 ns (``cam_data[39]`` to ``u_cam_in.beat_data[39]``)
     - sign-off
   * - clk_cam, hclk and port budgets
     - as the specification's limits
     - met
     - met (slack, sdc, constrained, clocks pass)
     - sign-off
   * - clk_core insertion delay and skew, every corner and mode, all 8,950 sinks with the 18 macro clock pins
     - 3.5 ns, 0.6 ns
     - 2.68 to 3.26 ns, skew 0.583 ns at ss
     - 2.79 to 3.35 ns, skew 0.552 ns at ss (0.284 tt, 0.190 ff)
     - project clock-tree check
   * - slew at every SRAM input pin, ss, both modes
     - 0.30 ns (clock pins 0.25 ns)
     - 0.183, 0.169, 0.213 ns
     - 0.183 data, 0.227 address, 0.143 clock
     - project SRAM pin check
   * - scan: eight chains stitched by location, shift at 25 MHz
     - chains intact, near-equal
     - 9,711 flops, 9,777 bits, 0 wrong
     - 1,213 and 1,214 flops, 9,777 bits, 0 wrong
     - project scan check, sign-off
   * - four-state reset check
     - no X at the outputs after the minimum resets
     - RTL
     - RTL and the routed netlist (``make compact-xcheck``)
     - project check
   * - spare clusters, about 1% of the cells, within 150 um of every unit
     - as the 1.1 plan
     - 50 clusters, 450 cells
     - 35 clusters, 315 cells (0.8%), 140 um at most
     - floorplan and placement stages
   * - correlation: 200 worst endpoints within 0.3 ns, wire capacitance within 5%, stages within their margins
     - met
     - met (1.0 layout, r12)
     - worst +0.169 ns, -0.3%, all stages within margin
     - project correlation check
   * - power grid met4 and met5, static IR per rail, each SRAM at its own power plus 6 mW
     - 3%
     - 0.34%, 0.36%
     - 0.378% VDD, 0.358% VSS
     - sign-off
   * - global route
     - no overflow
     - 0
     - 0 (tightest 118%, in the band above LB0)
     - global route stage
   * - last site row's flags after the last beat
     - 40 clk_core cycles
     - 23
     - 23
     - bench ``+test=workload``
   * - camera stalls
     - 0
     - 0
     - 0
     - bench
   * - planned size
     - about 38,000 placed cells
     - 38,938
     - 40,843 (31,180 synthesized)
     - sign-off
   * - coverage
     - 90% of lines and branches
     - 99.5%, 99.5%
     - 99.53%, 99.47%
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 of 30 (**open**), 15 of 20
     - 25 of 30 (**open**, 'tool:' row), 15 of 20
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - 0 DRC markers, LVS and antennas clean
     - sign-off

Power on the workload at the typical corner is 128.2 mW, against 124.4 mW
in 1.2. Of that, 54.0 mW is the 6.0 mW that sign-off adds to each SRAM for
the IR check, 29.5 mW the SRAMs' own views and 44.7 mW the standard cells.
Routed wire is 3.43 m, against 3.05 m in 1.2.

What changed since 1.2
~~~~~~~~~~~~~~~~~~~~~~

* This is a new layout of the same design. The six 512x32 banks stand in
  two rows of three along the north and south core edges, with port 1
  toward the band between them, where LB1, LB0 and ST stand. The camera
  pins are on the west edge, flags east, AHB north, ``clk_core`` at the
  southwest corner and scan south (``doc/plan.rst``, Release 1.3).
  ``doc/integration.rst``, Release 1.3, gives the outline, pin map, power
  pins and spare clusters beside the base's. The pictures of the placed and
  routed block are ``doc/images/placed_1_3.png`` and ``routed_1_3.png``.
* Its own floorplan, clock-tree and placement scripts and settings are in
  ``flow/compact/``, run over the base flow's make rules by
  ``flow/compact/run.tcl`` and ``flow/compact/compact.mk``. Every input of
  the 1.0 stages is unchanged, so 1.0, 1.1 and 1.2 rebuild to their
  recorded views (``make base-check``, ``base-check-1.1``, and the new
  ``base-check-1.2`` against r18's checksums).
* The clock trunk ends at the point that makes the longest port-to-sink
  path shortest (3.93 mm, against 4.51 mm from the centre of the sinks), and
  the gate groups are smaller than the base's. The base's tree structure
  missed the 3.5 ns insertion limit here by 24 to 79 ps
  (``runs/r19_compact.rst``).
* The derivative has its own wire fit, ``flow/compact/settings/rc_fitted.tcl``
  (``make compact-rc-fit``), with ``flow/settings/rc_fitted.tcl`` unchanged
  (``doc/correlation.rst``).
* The static IR feed points follow the outline. The base's moved unchanged
  into ``signoff/himalia_scl.base_power.toml``, and the derivative's are
  generated from its routed DEF into
  ``signoff/himalia_scl_compact.power.toml``.
* ``make handoff RELEASE=1.3`` builds its views into
  ``build/handoff_1.3/``. Their checksums from the release build are in
  ``runs/r21_handoff.sha256``.

Closed
~~~~~~

* The flow from the 1.2 sources to GDS at 60% in the 3:2 outline, routed
  with no overflow and no DRC marker. Every check of
  ``himalia_scl_compact`` but the mutant check passes (r20, r21).
* The project's floorplan, scan shift, four-state (RTL and routed netlist),
  clock-tree, SRAM pin slew, correlation and feed-point checks pass on its
  layout, each with a bad case that must fail.
* Its hand-off views (``make handoff RELEASE=1.3``).
* The plan's compact derivative (``doc/plan.rst``) and the review rows CR1
  to CR3 (``doc/design_review.rst``).

Open
~~~~

* The mutant row, as for 1.0 to 1.2 (see Items that stand for several
  releases).
* The clock tree meets the limits with little room (insertion 3.345 ns
  against 3.5, skew 0.552 ns against 0.6 at ss), and small changes of
  placement moved the latest sink by up to 0.2 ns in the trials
  (``runs/r19_compact.rst``). A later ECO must run the clock-tree check.
* The spare cells are 0.8% of the placed cells (35 clusters), below 1.1's
  1.2%. The 190 um grid gives 30 points, and the closer pitches tried (170
  and 180 um) missed the correlation or the insertion limit.


Release 1.2
-----------

Release 1.2 is the 1.1 block in the base outline (6.37 mm2) with the
revision in ``ID`` (0x53434C12) and a new ``STATUS.valley_busy``, made as a
metal-only ECO on the spare cells of the 1.1 database.

Release 1.2 is commit eb6021d and is not signed off. From a clean checkout
of that commit beside the lock folder, with an empty build folder,
``make signoff`` passed every project check and ended SIGNOFF OPEN for
``signoff/himalia_scl_1_2.toml`` with only the mutant row open.
``signoff run signoff/himalia_scl_1_2.toml --release`` on its results ended
SIGNOFF FAIL with 30 checks passing, lock, frozen, goals and record among
them. The mutant check failed, since a release run takes no pending row
(``runs/r18_release.rst``). The layout is byte-identical to that of the
closing run r17 (``runs/r17_closing.rst``), and the figures below are those
of both runs. The 1.1 column is run r14.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.1 (r14)
     - 1.2 (r17)
     - Source
   * - clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty
     - 12.0 ns, setup slack >= 0
     - +0.540 ns
     - +0.539 ns (``u_regs.hist_base[1]`` to ``u_histogram.score_excess[0][20]``)
     - sign-off
   * - hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.051 ns
     - +0.051 ns (``cam_data[43]`` to ``u_cam_in.beat_data[43]``)
     - sign-off
   * - clk_cam, hclk and port budgets
     - as the specification's limits
     - met
     - met (slack, sdc, constrained, clocks pass)
     - sign-off
   * - clk_core insertion delay and skew, every corner and mode
     - 3.5 ns, 0.6 ns
     - 2.68 to 3.26 ns, skew 0.584 ns
     - 2.68 to 3.26 ns, skew 0.583 ns at ss, 8,950 sinks
     - project clock-tree check
   * - slew at every SRAM input pin, ss
     - 0.30 ns (clock pins 0.25 ns)
     - 0.183, 0.169, 0.213 ns
     - 0.183, 0.169, 0.213 ns
     - project SRAM pin check
   * - scan shift through the 1.1 chains
     - chains intact
     - 9,711 flops
     - 9,711 flops, 9,777 bits, 0 wrong
     - project scan check
   * - metal-only: no cell added, removed, moved or resized, and base layers, clock tree, pins, outline, via4 and met5 kept
     - 0 changes
     -
     - 0, 0, 0, 0, and frozen passes
     - sign-off frozen and goals
   * - nets rerouted
     - at most 37, the changed and tie nets
     -
     - 37
     - sign-off goals
   * - spare cells used
     - from the 1.1 clusters
     -
     - 18 of 450, and two tie cells' high outputs
     - ECO stage
   * - slew, capacitance and fanout at every corner
     - 1.0 ns, Liberty, 4
     - met
     - met
     - sign-off
   * - outline and utilization
     - die at most 6,366,600 um2
     - 6,365,576 um2, 46.4%
     - 6,365,576 um2, 46.4%
     - sign-off
   * - static IR per rail
     - 3%
     - 0.36%
     - 0.34% VDD, 0.36% VSS
     - sign-off
   * - last site row's flags after the last beat
     - 40 clk_core cycles
     - 23
     - 23
     - bench ``+test=workload``
   * - camera stalls
     - 0
     - 0
     - 0
     - bench
   * - ``ID``, ``STATUS.valley_busy``, ``IMAGE_COUNT`` written at the totals' edge
     - as specified
     -
     - met in every run
     - bench
   * - ``LAST_TOTALS`` with ``IMAGE_COUNT`` saturated
     - updates
     -
     - proved
     - ``make last-totals-proof``
   * - planned size
     - about 38,000 placed cells
     - 38,938
     - 38,938
     - sign-off
   * - coverage
     - 90% of lines and branches
     - 99.5%, 99.3%
     - 99.5%, 99.5%
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 of 30, 15 of 20
     - 25 of 30 (**open**, 'tool:' row), 15 of 20
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean
     - 0 DRC markers, LVS and antennas clean
     - sign-off

Power on the workload at the typical corner is 124.4 mW.

What changed since 1.1
~~~~~~~~~~~~~~~~~~~~~~

* ``ID`` reads 0x53434C12 (bits 7:4 major, 3:0 minor revision), where 1.0
  and 1.1 read 0x53434C01. ``STATUS`` bit 2 is ``valley_busy``, the valley
  search's clock-gate enable register. It is 1 while
  ``CTRL.valley_enable`` is set and until the search has stopped after a
  clear, then 0, after which the site table is final. The specification
  also states that ``LAST_TOTALS`` takes every completed image whatever
  ``IMAGE_COUNT`` holds, and what a write of ``IMAGE_COUNT`` on the image's
  count edge does (Himalia-SCL interface, Revisions, Valley search status,
  Image totals).
* The patches are in ``eco/release_1_2/`` (specification, model and
  vectors, RTL, bench), outside the 1.1 stage's pattern. ``make eco12``
  applies them to a copy of the 1.1 sources and resynthesizes it. On the
  1.1 database it rewires 18 spare cells, routes only the 37 changed nets
  with every other net held, and splices their wiring into the DEF
  (``doc/plan.rst``, Release 1.2). ``make eco`` still builds 1.1, whose
  views equal r15's (``make base-check-1.1``).
* ``make last-totals-proof`` proves with SymbiYosys that ``LAST_TOTALS``
  updates at a saturated ``IMAGE_COUNT``, and fails on a copy that gates
  the update with the count.
* ``make handoff`` now builds the 1.2 views. ``RELEASE=1.1`` and
  ``RELEASE=1.0`` build the earlier ones.

Closed
~~~~~~

* The metal-only stage on 1.1's database. Timing, clocks, electrical rules,
  antennas, DRC, LVS, power grid and IR pass in sign-off, and so do
  equivalence, the register check, crossings, gate-level simulation, the
  frozen check and the ECO goals.
* The project's scan shift, four-state reset, clock-tree and SRAM pin slew
  checks on the 1.2 layout, each with a bad case that must fail.
* The proof of ``LAST_TOTALS`` at a saturated count
  (``make last-totals-proof``).
* The plan's 1.2 ECO (``doc/plan.rst``) and the review rows MR1 to MR5
  (``doc/design_review.rst``).

Open
~~~~

* The mutant row (see Items that stand for several releases).
* The locked bench's limits on the valley search and the use of cluster
  28, both described in Items that stand for several releases.


Release 1.1
-----------

Release 1.1 is the routed 1.0 block with a functional ECO. It adds
``LAST_TOTALS``, fixes ``ahb_hrdata`` at the end of an ERROR transfer and
places the spare clusters for later metal-only changes.

Release 1.1 is commit 547dfc1 and is not signed off. From a clean checkout
of that commit beside the lock folder, with an empty build folder,
``make signoff`` ended SIGNOFF OPEN for both configurations with only the
mutant row open. ``signoff run signoff/himalia_scl_eco.toml --release`` on
its results ended SIGNOFF FAIL with 30 checks passing, lock and frozen
among them. The mutant check failed, since a release run takes no pending
row (``runs/r15_release.rst``). The layout is byte-identical to that of the
closing run r14 (``runs/r14_eco.rst``), and the figures below are those of
both runs. Sign-off figures are those of ``signoff/himalia_scl_eco.toml``,
the release's own configuration, and the project's checks ran on the same
layout. The 1.0 column is release 1.0's run r12.

Targets and results
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - 1.0 (r12)
     - 1.1 (r14, r15)
     - Source
   * - clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty
     - 12.0 ns, setup slack >= 0
     - +0.615 ns
     - +0.540 ns worst over both modes and all corners
     - sign-off
   * - hold at ff, 50 ps uncertainty
     - slack >= 0
     - +0.051 ns
     - +0.051 ns
     - sign-off
   * - clk_cam 62.5 MHz, hclk 50 MHz, port budgets (cam 6.4, flag 6.0, AHB 9.0, scan 8.0 ns)
     - as the specification's limits
     - met
     - met (slack, sdc, constrained pass)
     - sign-off
   * - clk_core insertion delay and skew, all sinks (new flops included), every corner and mode
     - 3.5 ns, 0.6 ns
     - 2.66 to 3.26 ns, skew 0.596 ns at ss
     - 2.68 to 3.26 ns, skew 0.584 ns at ss, 8,950 sinks
     - project clock-tree check
   * - slew at every SRAM input pin, ss, both modes
     - 0.30 ns (clock pins 0.25 ns), the project's limit
     - 0.183, 0.169, 0.212 ns
     - 0.183 ns data, 0.169 ns address, 0.213 ns clock
     - project SRAM pin check
   * - scan shift, eight chains, 25 MHz
     - timed, chains intact
     - 9,662 flops
     - 9,711 flops in chains of 1,213 and 1,214, 9,777 bits shifted with 0 wrong
     - project scan check
   * - no 1.0 cell moved or resized, and pins, pin order, outline kept
     - 0 changes
     -
     - 0 moved, 0 resized, 120 dead gates removed (listed)
     - sign-off frozen
   * - cells added by the ECO (patch 490, spares 450, repair)
     - at most 1,300
     -
     - 1,175
     - sign-off goals
   * - spare clusters, reach from every unit's registers
     - about 1% of the cells, 150 um
     -
     - 50 clusters, 450 cells (1.2%), 74 um at most
     - ECO stage
   * - outline
     - 3:2, 45% starting utilization, die at most 6,366,600 um2
     - 46.3% routed
     - die 3083.38 x 2064.48 um (6,365,576 um2), 46.4%
     - sign-off
   * - power grid met4 and met5, static IR per rail, each SRAM at its own power plus 6 mW
     - 3%
     - 0.36%
     - 0.36%
     - sign-off
   * - last site row's flags after the last beat, four lanes
     - 40 clk_core cycles
     - 23
     - 23
     - bench ``+test=workload``
   * - camera stalls
     - 0
     - 0
     - 0
     - bench ``+test=workload``
   * - ``LAST_TOTALS`` read window at the ports
     - new pair from 40 clk_core edges after the grid's last pixel
     -
     - met in every run with images
     - bench
   * - planned size
     - about 38,000 placed cells
     - 37,883
     - 38,938 placed cells (30,865 synthesized)
     - sign-off
   * - coverage
     - 90% of lines and branches
     - 99.5%, 99.5%
     - 99.5% lines, 99.3% branches
     - sign-off
   * - mutants
     - 26 of 30, 14 of 20 in control logic
     - 25 or 26, 15
     - 25 of 30 (**open**, 'tool:' row), 15 of 20
     - sign-off
   * - weight-store survivor changes no output
     - proved
     -
     - proved in 41 s, bad case refuted
     - ``make mutant-proof``
   * - DRC, LVS, antennas
     - clean
     - clean
     - 0 DRC markers, LVS and antennas clean
     - sign-off

Power on the workload at the typical corner is 124.3 mW, as in 1.0. Of
that, 54.0 mW is the 6.0 mW that sign-off adds to each SRAM for the IR
check, about 29 mW the SRAMs' own views and about 41 mW the standard cells
(run r12).

What changed since 1.0
~~~~~~~~~~~~~~~~~~~~~~

* ``LAST_TOTALS`` at 0x34 holds the occupied and erasure counts of the last
  completed image. It is read-only, and its read window is given at the
  ports (Himalia-SCL interface, Image totals).
* ``ahb_hrdata`` no longer changes at the end of a transfer that a core
  reset ends with ERROR when the core's acknowledge comes in the same
  cycle, as the specification's idle rule requires. The 1.1 testbench found
  this in 1.0.
* 50 clusters of spare cells (450 cells) are placed for later metal-only
  changes, so that every unit has one within 150 um of its registers
  (``doc/plan.rst``, ``doc/integration.rst``).

The change is an ECO on the 1.0 database, which ``make final`` still
rebuilds from the unchanged files (its hand-off views equal release 1.0's
checksums). The RTL, model, vector and bench changes are patches in
``eco/`` that make applies to a copy in ``build/eco/src``, and
``eco/totals.tcl`` puts the resynthesized cones of the new and changed
registers and the spares into the 1.0 layout. No 1.0 cell moved or changed
size, and the pins, pin order and outline are 1.0's (``[frozen]`` in
``signoff/himalia_scl_eco.toml``).

Closed
~~~~~~

* The ECO stage on the 1.0 database. Timing, clocks, electrical rules,
  antennas, DRC, LVS, power grid and IR pass in sign-off, and so do
  equivalence, the register check, crossings, gate-level simulation, the
  frozen check and the ECO goals.
* The plan's 1.1 ECO (``doc/plan.rst``) and the review rows E1 to E5
  (``doc/design_review.rst``).

Open
~~~~

* The mutant row (see Items that stand for several releases).


Release 1.0
-----------

Release 1.0 is the first layout of the design in the base outline. It is
commit c41b21f (``runs/r13_release.rst``) and is not signed off, for the
same mutant row as 1.1 to 1.3. Its sign-off configuration is
``signoff/himalia_scl.toml``. The same checkout rebuilds it. ``make final``
builds its database and ``make handoff RELEASE=1.0`` its views, and
``make base-check`` compares those views with release 1.0's checksums
(``runs/r13_handoff.sha256``, the GDS aside). Its figures are those of run
r12, given in the 1.0 column of the 1.1 table.

Closed
~~~~~~

* The flow from RTL to GDS. Timing, clocks, electrical rules, antennas,
  DRC, LVS, power grid and IR pass in sign-off, and so do equivalence, the
  register check, crossings and gate-level simulation.
* The project's floorplan and correlation checks on the 1.0 layout, each
  with a bad case that must fail.

Open
~~~~

* The mutant row (see Items that stand for several releases).


Items that stand for several releases
-------------------------------------

No release is signed off unless a run of its configuration gave SIGNOFF
PASS. Releases 1.0 to 1.3 are not signed off. Every check of the 1.2 and 1.3
configurations passed except the mutant check, which caught 25 of 30
mutants where 26 are needed, since the check's proof of one survivor runs
out of a fixed CPU limit in most runs. The project's own proof
(``make mutant-proof``) shows that this mutant changes no output.

Note that figures on paths through the SRAMs, power and IR are estimates,
since the kit's SRAMs have typical timing views only, and those views are
characterised for input slews up to 0.04 ns.

Closed
~~~~~~

* The reference model and its vectors, the RTL at full size with four
  lanes, and the testbench, for 1.0 and as patched for 1.1 and 1.2. All
  twelve runs pass with every output checked on every edge.
* The 1.0 and 1.1 base checks, each with a bad case that must fail, and the
  own proof of the weight-store mutant (``make mutant-proof``).
* The specification (``doc/interface.rst``) and the plan with its budgets
  and floorplan (``doc/plan.rst``).
* The hand-off views and their check, the integration notes
  (``doc/integration.rst``) and the correlation and stage-margin record for
  the next block (``doc/correlation.rst``).

Open
~~~~

* The mutant rows ('tool:' rows) of the 1.0 to 1.3 configurations, the
  derivative's ``himalia_scl_compact:mutants`` among them, whose draw and
  verdicts are 1.2's line for line. The weight-store mutant at
  ``scl_weight_store.sv:440`` changes no output, but the command's proof of
  it runs under a fixed 20 s CPU limit that patience does not raise. It
  finished in only 4 of the 11 runs of release 1.0 (which then count 26 of
  30 and meet the bar) and in none of the four full 1.1 runs. It was tried
  again in r24, where the proof ran out in both the 1.2 and the 1.3 run,
  again in both in r26 and in a 1.1 run of the mutant check alone, and it
  finished in a 1.0 run of the mutant check alone (r25). The speed grade's
  own draw passes, 26 of 30 and 14 of 20.

  ``make mutant-proof``, the own check that stands in, proves with Yosys
  and ABC and no time or conflict limit that the mutant changes no output
  of ``himalia_scl`` (41 s). Its bad case, another change of the same
  statement, ends with outputs that differ. A run whose proof finishes
  fails on the then unused pending row. The other four survivors change
  nothing that the ports show within the specification
  (``runs/r08_signoff.rst``, ``runs/r12_signoff.rst``), and four different
  attempts did not catch them. The 1.1 RTL moved the draw by one mutant,
  which fell in the new code and was caught (``runs/r14_eco.rst``). The 1.2
  RTL did not move it (``runs/r17_closing.rst``).
* The register check leaves 14 compare points to random simulation, among
  them outputs of the new popcount (``u_regs.count_erasure[1]`` to
  ``[3]``).
* The locked 1.2 bench cannot tell a ``valley_busy`` stuck at 0 by its two
  reads of the site table after a clear, since the search's write lands
  before the first poll returns. Its clear sweep never hits the one-cycle
  NEXT state, and it checks the 5,000-cycle bound under light load only
  (``runs/r17_closing.rst``). The project's unit bench
  (``make valley-stop-test``) now covers the three at the unit's ports, not
  at the chip's, with these limits:

  * the 10 cycles that it keeps for the register and AHB path are an
    argument, not a simulation
  * it starts halvings and two-peak counts by writing the SRAM model
    directly
  * it drives no AHB write or claim of the site table
  * it does not check that the bins read zero after a clear
  * a clear that meets a search write held by the site table is not tried.
    Read from the RTL and not simulated, that write would then land a cycle
    after the clear, which the specification neither allows nor forbids in
    so many words.

* Cluster 28, the spares beside the register unit, is used up by 1.2
  (``doc/integration.rst``).
* The correlation check's stage margins do not allow for hold delay cells
  that global route puts on a segment shared with setup paths. On the
  derivative's set-aside 170 um layout, five camera FIFO read-data endpoints
  missed the placement and repair margins that way
  (``runs/r19_compact.rst``, ``doc/correlation.rst``). The released layouts
  pass, and the speed grade's global route no longer pads endpoints that
  meet the hold margin, which was the cause on its first layout.
* The capture-cycle report shows that ``clk_core`` must not be pulsed in
  the same capture as ``clk_cam`` or ``hclk``, in both 1.4 and 1.5. This is
  left to the chip's test. 1.6, which keeps 1.2's shift constraints, meets
  hold in a capture cycle for every pair of clocks.
