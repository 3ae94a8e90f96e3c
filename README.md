# Himalia-SCL

Himalia-SCL is the fluorescence site classifier of a 256-site neutral-atom
array controller. It comes in four layouts of one design: **release 1.5**,
power recovery, the speed grade with its SRAM clocks gated, at 100 MHz
within 1.3's power; **release 1.4**, the speed grade, the compact block with
`clk_core` at 100 MHz (10.0 ns); **release 1.3**, the compact derivative at
83.3 MHz (4.75 mm2); and **release 1.2** at the base outline (6.37 mm2). 1.4
and 1.5 are drop-ins for 1.3: same die, pins, power pins and registers.
**Release 1.5 is signed off**: its closing run and its release run
(`signoff run signoff/himalia_scl_fast_lp.toml --release` from a clean
checkout of b16b39d) both ended SIGNOFF PASS (`runs/r28_closing.rst`,
`runs/r29_release.rst`). **Release 1.4 is signed off**: its closing run and
its release run (`signoff run signoff/himalia_scl_fast.toml --release` from a
clean checkout) both ended SIGNOFF PASS (`runs/r25_closing.rst`,
`runs/r26_release.rst`).
**1.2 and 1.3 are not signed off**: every check of
their configurations passed except the mutant check, 25 of 30 mutants caught
where 26 are needed, since the check's proof of one survivor runs out of a
fixed CPU limit in most runs; the project's own proof (`make mutant-proof`)
shows that this mutant changes no output. No release is signed off unless a
run of its configuration gave SIGNOFF PASS.

The block takes camera images of a 16 x 16 atom array over a 64-bit stream,
scores every site with its own 5 x 5 point-spread weights, corrects each score
for light leaking in from its neighbours, and sends one 64-bit word of
occupancy, state and erasure flags per site row. Per-site histograms and a
background valley search keep the thresholds in the valley between the empty
and occupied peaks. Tables, histograms and the totals of the last image are
reached over AHB-Lite. The block is one flat level, `himalia_scl`, on sky130hd
with nine SRAM macros and four scoring lanes (`NUM_LANES` = 4).

<img src="doc/images/routed_1_5.png" width="420" alt="routed block, release 1.5 (power recovery)"> <img src="doc/images/routed_1_2.png" width="480" alt="routed block, release 1.2">

## Release 1.5: power recovery, targets and results

Release 1.5 is the speed grade with a clock gate in front of each of the
seven SRAMs that took the ungated clock, as the configuration
`signoff/himalia_scl_fast_lp.toml` (`make fast-lp`, outputs in
`build/fast_lp/`). Die, core, pins, power pins, macro places, registers
(`ID` reads 0x53434C12), ports, clocks, modes and every other target are
1.4's. Release 1.5 is commit b16b39d (tag `release-1.5`). From a clean
checkout of it beside the lock folder, with an empty build folder, `make
signoff` rebuilt the same layout byte for byte and passed all its 56 steps
with both sign-off runs, and `signoff run signoff/himalia_scl_fast_lp.toml
--release` on its results ended **SIGNOFF PASS** with 30 checks passing,
record among them (`runs/r29_release.rst`). Its figures come from the closing run r28 on the layout that `make
fast-lp` builds at commit e194028, which ended **SIGNOFF PASS** with all 29
checks passing (`runs/r28_closing.rst`), and from the project's checks on
that layout, which all pass. The later commits build the same final DEF. The trials that led to it are in
`runs/r27_power.rst`.

| target | limit | 1.4 speed grade (r25) | 1.5 power recovery (r28) | source |
|---|---|---|---|---|
| power on the workload, tt, bench at 9.95 ns | at most 128.0 mW, aim 120 | 143.4 mW | 100.1 mW | sign-off goals |
| of which added for the IR check (6.0 mW a SRAM) | | 54.0 mW | 54.0 mW | sign-off configuration |
| of which SRAM views | aim 18 mW or less | 35.4 mW | 2.2 mW | `make power-breakdown` |
| of which standard cells | aim 48 mW or less | 54.0 mW | 44.0 mW | `make power-breakdown` |
| outline | drop-in for 1.3 and 1.4 | 1.3's die, core, rows, macros, pins and grid | the same | sign-off, project floorplan check |
| utilization | at most 65% | 60.3% at the floorplan | 60.3% at the floorplan | project floorplan check |
| clk_core at ss 1.60 V 100 C, 10.0 ns | setup slack >= 0 | +0.130 ns (scan input); register to register +0.41 ns | +0.148 ns (`scan_in[2]` to `u_weight_store.bank_p0_wdata[3][3]`); register to register +0.47 ns | sign-off; flow's extraction |
| hold at ff | slack >= 0 | +0.044 ns | +0.012 ns (`scan_in[3]` to `bank_p0_wdata[3][4]`) | sign-off |
| clock gate enables at ss | slack >= 0 | unit gates +5.64 ns | SRAM gates +4.73 ns, unit gates +5.42 ns | `make fast-lp-gate-enables` |
| last site row's flags after the last beat | at most 27 cycles, no stage added | 23 (230 ns) | 23 (230 ns) | bench, sign-off goals |
| clk_core insertion and skew, every corner and mode, all sinks with the 18 macro clock pins behind their gates | 3.5 ns, 0.6 ns (aim 0.1 ns under each) | 3.448 ns, 0.482 ns | 3.029 to 3.419 ns, skew 0.391 ns at ss (0.214 tt, 0.149 ff) | project clock-tree check |
| slew at every SRAM input pin, ss, both modes | 0.30 ns (clock pins 0.25 ns) | 0.195 data, 0.190 address, 0.198 clock | 0.242 data, 0.221 address, 0.150 clock | project SRAM pin check |
| scan: eight chains, shift at 25 MHz | chains intact | 9,832 bits, 0 wrong | 9,832 bits, 0 wrong | project scan check |
| four-state reset check | no X at the outputs | RTL and routed netlist | RTL and routed netlist | project check |
| spare clusters, about 1% of the cells, within 150 um of every unit | as the 1.1 plan | 57 clusters, 513 cells, 89 um | 58 clusters, 522 cells (1.1%), 120 um at most | placement stage |
| correlation, with the stage margins | met | passed | passed: endpoints +0.134 ns, wire C -0.2%, stages within margin | project correlation check |
| static IR per rail, each SRAM at its own power plus 6 mW | 3% | 0.419%, 0.396% | 0.302%, 0.291% | sign-off |
| global route | no overflow | 0 | 0 | global route stage |
| planned size | about 38,000 placed cells | 45,000 | 45,685 (33,547 synthesized) | layout |
| coverage | 90% of lines and branches | 99.57%, 99.01% | 99.57%, 99.01% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 14 of 20 | 26 of 30, 15 of 20 | sign-off |
| DRC, LVS, antennas | clean | clean | clean | sign-off |

The SRAMs were clocked on every cycle and used in 1.7 to 4.5% of them on the
workload. Gated, their views give 2.2 mW, and the standard cells lose 10 mW
besides, mostly in the logic and buffers behind the SRAM read data, which
no longer move on idle cycles. In silicon an idle edge still toggles a
macro's clock buffers and input registers, which its view does not count
apart from an access, so the saving there is smaller than the figure's.
Routed wire is 3.50 m.

## What changed since 1.4

* `fast_lp/patches/10_sram_clock_gates.patch`, applied by make to a copy of
  the speed grade's sources (`build/fast_lp/src`): each SRAM wrapper on the
  ungated clock (four weight banks, two line buffers, the site table) gets
  one sdlclkp that drives both clock pins, enabled by `p0_en || p1_en` and
  opened by `test_enable` in scan. One gate for both ports keeps the
  macro's two input registers on the same edges. The histogram's macros
  keep the unit's own gate.
* Release 1.5's tree script (`flow/fast_lp/clock_tree.tcl`, the compact
  derivative's with leaf gates, `::clock(leaf_gates)` in
  `flow/fast_lp/settings/clock.tcl`) puts a copy of each SRAM gate at each
  of the macro's two clock pins and hangs it on the main tree with no trunk
  feed. No script, setting or tool file that 1.0 to 1.4 read has changed;
  the register gating trial has its own synthesis script
  (`tools/synth_gating.tcl`).
* Register gating by synthesis was tried and not adopted: no arrangement of
  its 52 gates on the tree kept the insertion limit (`runs/r27_power.rst`).
  The trial stays runnable (`make fast-lp LP_REGISTER_GATING=1`).
* New reports: power by class, unit and SRAM (`make power-breakdown`), SRAM
  duty on the workload (`make sram-duty`, `make fast-lp-sram-duty`), the
  worst paths to every clock gate's enable (`make fast-lp-gate-enables`) and
  hold between the clocks in a capture cycle (`make fast-capture-hold`,
  `make fast-lp-capture-hold`; `doc/integration.rst`, Capture cycles).
* `make signoff` signs off 1.4 and 1.5 and holds 1.0 to 1.4 to their
  recorded views; 1.2 and 1.3 are signed off alone (`make signoff-1.2`,
  `make signoff-1.3`). CI runs 1.5's function checks and flow in place of
  1.4's.

## Release 1.4: the speed grade, targets and results

Release 1.4 is the 1.2 design retimed for `clk_core` at 10.0 ns and laid
out in 1.3's outline, as the configuration `signoff/himalia_scl_fast.toml`
(`make fast`, outputs in `build/fast/`). Function, registers (`ID` reads
0x53434C12), ports, `clk_cam`, `hclk`, modes and every other target are
1.3's. Release 1.4 is commit 2108178 (tag `release-1.4`). Its figures come
from the closing run r25 on the layout that `make fast` builds at commit
9c93585, which ended **SIGNOFF PASS** with all 29 checks passing
(`runs/r25_closing.rst`), and from the project's checks on that layout,
which all pass. From a clean checkout of 2108178 beside the lock folder,
with an empty build folder, `make signoff` rebuilt the same layout byte for
byte, passed every project check, and its 1.4 sign-off ended SIGNOFF PASS;
`signoff run signoff/himalia_scl_fast.toml --release` on its results ended
**SIGNOFF PASS** with 30 checks passing, record among them
(`runs/r26_release.rst`). That layout replaces the first 1.4 layout
(runs r23 and r24, commit d4c8d9d), which also ended SIGNOFF PASS but
failed the project's correlation check: global route's hold repair had put
a 1.1 ns delay cell before each `u_decision.table_p0_wdata` register, on a
hold path that already met its margin. Only hold cells and their wires
differ; the die, the pins, the LEF view's size and pin list, and the
placement up to global route are the same.

| target | limit | 1.3 compact (r20, r21) | 1.4 speed grade (r25) | source |
|---|---|---|---|---|
| outline | drop-in for 1.3; die at most 4,752,400 um2 | 2663.40 x 1784.32 um, 4,752,358 um2 | the same; die, core, rows, macros, pins and grid as 1.3's | sign-off, project floorplan check |
| utilization | 60% within one point (1.3), at most 65% (1.4) | 60.0% at the floorplan, 62.0% routed | 60.3% at the floorplan, 62.3% routed | project floorplan check |
| clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.0 ns (1.3), 10.0 ns (1.4), setup slack >= 0 | +0.758 ns | +0.130 ns (`scan_in[7]` to `u_correction.b_east_term_sum[2]`); register to register +0.406 ns | sign-off; flow's extraction |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.055 ns | +0.044 ns (`scan_in[0]` to `u_weight_store.bank_p0_wdata[3][0]`) | sign-off |
| clk_cam, hclk and port budgets, crossing bounds | as the specification's limits, bounds at one core period | met | met (slack, sdc, constrained, clocks, exceptions pass) | sign-off |
| last site row's flags after the last beat | 40 cycles; 1.4 at most 27 (270 ns), aim 25 | 23 (276 ns) | 23 (230 ns) | bench `+test=workload`, sign-off goals |
| clk_core insertion delay and skew, every corner and mode, all sinks with the 18 macro clock pins | 3.5 ns, 0.6 ns (aim 0.1 ns under each) | 2.79 to 3.35 ns, skew 0.552 ns | 2.97 to 3.45 ns (3.448), skew 0.482 ns at ss (0.306 tt, 0.221 ff); 9,007 sinks | project clock-tree check |
| slew at every SRAM input pin, ss, both modes | 0.30 ns (clock pins 0.25 ns) | 0.183 data, 0.227 address, 0.143 clock | 0.195 data, 0.190 address, 0.198 clock | project SRAM pin check |
| scan: eight chains, shift at 25 MHz | chains intact, near-equal | 9,777 bits, 0 wrong | 8 chains of 1,221 flops, 9,832 bits, 0 wrong | project scan check |
| four-state reset check | no X at the outputs | RTL and routed netlist | RTL and routed netlist | project check |
| spare clusters, about 1% of the cells, within 150 um of every unit | as the 1.1 plan | 35 clusters, 315 cells (0.8%) | 57 clusters, 513 cells (1.1%), 89 um at most | placement stage |
| correlation: 200 worst endpoints within 0.3 ns, wire C within 5%, stages within margin | met | met | passed: endpoints -0.082 ns, wire C +0.1%, stages within margin | project correlation check |
| static IR per rail, each SRAM at its own power plus 6 mW | 3% | 0.378%, 0.358% | 0.419% VDD, 0.396% VSS (SRAMs taken at 6.55 to 11.63 mW) | sign-off |
| global route | no overflow | 0 | 0 | global route stage |
| planned size | about 38,000 placed cells | 40,843 | 45,000 (33,375 synthesized) | layout |
| coverage | 90% of lines and branches | 99.53%, 99.47% | 99.57%, 99.01% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (open), 15 of 20 | 26 of 30, 14 of 20 | sign-off |
| DRC, LVS, antennas | clean | clean | clean | sign-off |

Power on the workload at the typical corner is 143.4 mW (1.3: 128.2 mW). Of
that, 54.0 mW is the 6.0 mW that sign-off adds to each SRAM for the IR check
(`[power.macro_mw]`), which no design change moves. The SRAMs' own views give
35.4 mW (1.3: 29.5 mW) and the standard cells 54.0 mW (1.3: 44.7 mW).
Routed wire is 3.57 m (1.3: 3.43 m). All figures are r25's.

## What changed since 1.3

* Seven retiming patches in `fast/patches/`, applied by make to a copy of
  the 1.2 sources (`build/fast/src`), each naming the path that called for
  it. No stage is added: the adders that bound the lanes' resolve, the
  correction sums and the decision's compares are kept parallel-prefix
  networks, the flag buffer's next values are formed without `flag_ready`,
  the histogram queue's head and the weight store's `lane_ready` are
  registers, and `hist_base` and `hist_shift` are copied into the units
  that use them (`doc/plan.rst`, Release 1.4). The bench runs at 9.95 ns,
  so that `clk_core` walks against `hclk`.
* Constraints at 10.0 ns in `constraints/fast/`. In shift mode the scan
  flops' D pins have no hold check from registers (what reaches D is never
  loaded there), which removed the delay cells on the camera FIFO's read
  data; `make fast-scan-enable-check` proves that `scan_en` reaches every
  scan flop's SCE. With several corners loaded, the port budgets count from
  each corner's own mean register, as in sign-off's sessions.
* The floorplan takes 1.3's outline, pins and grid from a record of the 1.3
  layout (`flow/fast/settings/outline.tcl`), and the floorplan check holds
  the layout to it; chains start and end next to their scan pins, and the
  scan inputs take their hold delay in the final ECO round. Spares on a
  170 um grid.
* Global route's hold repair pads no endpoint that already meets the hold
  margin (`::timing(hold_padding_off)` in `flow/fast/settings/timing.tcl`);
  the ECO round on the extracted block repairs the rest. The padding had
  put delay cells on D pins shared with setup paths
  (`doc/correlation.rst`, The speed grade).
* `make handoff RELEASE=1.4` builds its views into `build/handoff_1.4/`;
  `make base-check-1.3` holds the rebuilt 1.3 views to r21's checksums.
* CI runs the fast sources' function checks and the flows through global
  placement; the frozen releases' function checks run in `make signoff`.
* `make hist-block-test` drives the histogram unit alone so that its
  same-site block fires (11,819 blocked cycles, 36 behind a halving), on
  the 1.0 RTL and the speed grade's sources, and compares all 256 sites
  with counts from the specification; its bad case ties the block off.
* `make valley-stop-test` runs the valley search with the histogram unit
  on the 1.2 and the speed grade's sources: `valley_busy` while enabled
  and until the search has stopped, no search write after it falls, the
  stop time with images at 0.183 updates a cycle (above the 0.174 that the
  specification allows) and halvings in every fourth image (longest
  1,344 cycles against 4,990), and a clear in each of the search's nine
  states, NEXT among them. Its bad cases tie `valley_busy` to 0 and let it
  fall with `valley_enable`.

## Release 1.3: the compact derivative, targets and results

Release 1.3 is commit a3cd817 (tag `release-1.3`). It implements the 1.2
design (the 1.2 patched sources, design description, bench and vectors;
`ID` reads 0x53434C12) again from synthesis in a 3:2 outline at 60%
starting utilization, as the configuration
`signoff/himalia_scl_compact.toml` (`make compact`, outputs in
`build/compact/`). Function, registers, ports, clocks, modes and targets are
1.2's; the outline, floorplan, power grid, clock tree, placement, routing and
spare cells are new (see What changed since 1.2). From a clean checkout of
that commit beside the lock folder, with an empty build folder, `make
signoff` passed every project check on both layouts and the 1.0, 1.1 and
1.2 base checks, and ended SIGNOFF OPEN for both `himalia_scl_1_2` and
`himalia_scl_compact` with only the mutant row open; `signoff run
signoff/himalia_scl_compact.toml --release` on its results ended SIGNOFF
FAIL with 29 checks passing, lock, goals and record among them, and the
mutant check failing, since a release run takes no pending row
(`runs/r21_release.rst`). Its layout is byte-identical to that of the
closing run r20 (`runs/r20_closing.rst`), and the figures below are those
of both runs.

| target | limit | 1.2 (r17) | 1.3 compact (r20, r21) | source |
|---|---|---|---|---|
| outline | 3:2; compact die at most 4,900,000 um2 | 3083.38 x 2064.48 um, 6,365,576 um2 | 2663.40 x 1784.32 um, 4,752,358 um2 | sign-off |
| utilization at the floorplan (macros, scan-netlist cells, taps, spares over the core) | 45% (base), 60% within one point (compact) | 46.4% at sign-off | 60.0% at the floorplan, 62.0% routed | project floorplan check, sign-off |
| clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.0 ns, setup slack >= 0 | +0.539 ns | +0.758 ns (`gen_lane[1].u_lane.accumulator_sum[2]` to `score_raw[20]`) | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.051 ns | +0.055 ns (`cam_data[39]` to `u_cam_in.beat_data[39]`) | sign-off |
| clk_cam, hclk and port budgets | as the specification's limits | met | met (slack, sdc, constrained, clocks pass) | sign-off |
| clk_core insertion delay and skew, every corner and mode, all 8,950 sinks with the 18 macro clock pins | 3.5 ns, 0.6 ns | 2.68 to 3.26 ns, skew 0.583 ns at ss | 2.79 to 3.35 ns, skew 0.552 ns at ss (0.284 tt, 0.190 ff) | project clock-tree check |
| slew at every SRAM input pin, ss, both modes | 0.30 ns (clock pins 0.25 ns) | 0.183, 0.169, 0.213 ns | 0.183 data, 0.227 address, 0.143 clock | project SRAM pin check |
| scan: eight chains stitched by location, shift at 25 MHz | chains intact, near-equal | 9,711 flops, 9,777 bits, 0 wrong | 1,213 and 1,214 flops, 9,777 bits, 0 wrong | project scan check, sign-off |
| four-state reset check | no X at the outputs after the minimum resets | RTL | RTL and the routed netlist (`make compact-xcheck`) | project check |
| spare clusters, about 1% of the cells, within 150 um of every unit | as the 1.1 plan | 50 clusters, 450 cells | 35 clusters, 315 cells (0.8%), 140 um at most | floorplan and placement stages |
| correlation: 200 worst endpoints within 0.3 ns, wire capacitance within 5%, stages within their margins | met | met (1.0 layout, r12) | worst +0.169 ns, -0.3%, all stages within margin | project correlation check |
| power grid met4 and met5, static IR per rail, each SRAM at its own power plus 6 mW | 3% | 0.34%, 0.36% | 0.378% VDD, 0.358% VSS | sign-off |
| global route | no overflow | 0 | 0 (tightest 118%, in the band above LB0) | global route stage |
| last site row's flags after the last beat | 40 clk_core cycles | 23 | 23 | bench `+test=workload` |
| camera stalls | 0 | 0 | 0 | bench |
| planned size | about 38,000 placed cells | 38,938 | 40,843 (31,180 synthesized) | sign-off |
| coverage | 90% of lines and branches | 99.5%, 99.5% | 99.53%, 99.47% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (**open**), 15 of 20 | 25 of 30 (**open**, 'tool:' row), 15 of 20 | sign-off |
| DRC, LVS, antennas | clean | clean | 0 DRC markers, LVS and antennas clean | sign-off |

Power on the workload at the typical corner is 128.2 mW (1.2: 124.4 mW), of
which 54.0 mW is the 6.0 mW that sign-off adds to each SRAM for the IR check,
29.5 mW the SRAMs' own views and 44.7 mW the standard cells. Routed wire is
3.43 m (1.2: 3.05 m).

## What changed since 1.2

* A new layout of the same design: the six 512x32 banks in two rows of
  three along the north and south core edges, port 1 toward the band between
  them, where LB1, LB0 and ST stand; camera west, flags east, AHB north,
  `clk_core` at the southwest corner, scan south (`doc/plan.rst`, Release
  1.3; `doc/integration.rst`, Release 1.3, gives the outline, pin map, power
  pins and spare clusters beside the base's). The pictures of the placed
  and routed block are `doc/images/placed_1_3.png` and `routed_1_3.png`.
* Its own floorplan, clock-tree and placement scripts and settings in
  `flow/compact/`, run over the base flow's make rules by
  `flow/compact/run.tcl` and `flow/compact/compact.mk`; every input of the
  1.0 stages is unchanged, so 1.0, 1.1 and 1.2 rebuild to their recorded
  views (`make base-check`, `base-check-1.1`, and the new `base-check-1.2`
  against r18's checksums).
* The clock trunk ends at the point that makes the longest port-to-sink path
  shortest (3.93 mm, against 4.51 mm from the centre of the sinks), and the
  gate groups are smaller than the base's; the base's tree structure missed
  the 3.5 ns insertion limit here by 24 to 79 ps (`runs/r19_compact.rst`).
* Its own wire fit, `flow/compact/settings/rc_fitted.tcl` (`make
  compact-rc-fit`), with `flow/settings/rc_fitted.tcl` unchanged
  (`doc/correlation.rst`).
* The static IR feed points follow the outline: the base's moved unchanged
  into `signoff/himalia_scl.base_power.toml`, the derivative's are generated
  from its routed DEF into `signoff/himalia_scl_compact.power.toml`.
* `make handoff RELEASE=1.3` builds its views into `build/handoff_1.3/`;
  their checksums from the release build are in `runs/r21_handoff.sha256`.

## Release 1.2: targets and results

Release 1.2 is commit eb6021d, the base outline. It puts the revision into `ID` (0x53434C12)
and adds `STATUS.valley_busy`, as a metal-only ECO on the spare cells of the
1.1 database (see What changed since 1.1). From a clean checkout of that
commit beside the lock folder, with an empty build folder, `make signoff`
passed every project check and ended SIGNOFF OPEN for
`signoff/himalia_scl_1_2.toml` with only the mutant row open, and `signoff
run signoff/himalia_scl_1_2.toml --release` on its results ended SIGNOFF
FAIL with 30 checks passing, lock, frozen, goals and record among them, and
the mutant check failing, since a release run takes no pending row
(`runs/r18_release.rst`). Its layout is byte-identical to that of the
closing run r17 (`runs/r17_closing.rst`), and the figures below are those of
both runs. The 1.1 column is run r14.

| target | limit | 1.1 (r14) | 1.2 (r17) | source |
|---|---|---|---|---|
| clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.0 ns, setup slack >= 0 | +0.540 ns | +0.539 ns (`u_regs.hist_base[1]` to `u_histogram.score_excess[0][20]`) | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.051 ns | +0.051 ns (`cam_data[43]` to `u_cam_in.beat_data[43]`) | sign-off |
| clk_cam, hclk and port budgets | as the specification's limits | met | met (slack, sdc, constrained, clocks pass) | sign-off |
| clk_core insertion delay and skew, every corner and mode | 3.5 ns, 0.6 ns | 2.68 to 3.26 ns, skew 0.584 ns | 2.68 to 3.26 ns, skew 0.583 ns at ss, 8,950 sinks | project clock-tree check |
| slew at every SRAM input pin, ss | 0.30 ns (clock pins 0.25 ns) | 0.183, 0.169, 0.213 ns | 0.183, 0.169, 0.213 ns | project SRAM pin check |
| scan shift through the 1.1 chains | chains intact | 9,711 flops | 9,711 flops, 9,777 bits, 0 wrong | project scan check |
| metal-only: no cell added, removed, moved or resized; base layers, clock tree, pins, outline, via4 and met5 kept | 0 changes | | 0, 0, 0, 0; frozen passes | sign-off frozen and goals |
| nets rerouted | at most 37, the changed and tie nets | | 37 | sign-off goals |
| spare cells used | from the 1.1 clusters | | 18 of 450, and two tie cells' high outputs | ECO stage |
| slew, capacitance and fanout at every corner | 1.0 ns, Liberty, 4 | met | met | sign-off |
| outline and utilization | die at most 6,366,600 um2 | 6,365,576 um2, 46.4% | 6,365,576 um2, 46.4% | sign-off |
| static IR per rail | 3% | 0.36% | 0.34% VDD, 0.36% VSS | sign-off |
| last site row's flags after the last beat | 40 clk_core cycles | 23 | 23 | bench `+test=workload` |
| camera stalls | 0 | 0 | 0 | bench |
| `ID`, `STATUS.valley_busy`, `IMAGE_COUNT` written at the totals' edge | as specified | | met in every run | bench |
| `LAST_TOTALS` with `IMAGE_COUNT` saturated | updates | | proved | `make last-totals-proof` |
| planned size | about 38,000 placed cells | 38,938 | 38,938 | sign-off |
| coverage | 90% of lines and branches | 99.5%, 99.3% | 99.5%, 99.5% | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30, 15 of 20 | 25 of 30 (**open**, 'tool:' row), 15 of 20 | sign-off |
| DRC, LVS, antennas | clean | clean | 0 DRC markers, LVS and antennas clean | sign-off |

Power on the workload at the typical corner is 124.4 mW.

## What changed since 1.1

* `ID` reads 0x53434C12 (bits 7:4 major, 3:0 minor revision); 1.0 and 1.1
  read 0x53434C01. `STATUS` bit 2 is `valley_busy`, the valley search's
  clock-gate enable register: 1 while `CTRL.valley_enable` is set and
  until the search has stopped after a clear, then 0, after which the site
  table is final. The specification also states that `LAST_TOTALS` takes
  every completed image whatever `IMAGE_COUNT` holds, and what a write of
  `IMAGE_COUNT` on the image's count edge does (Himalia-SCL interface,
  Revisions, Valley search status, Image totals).
* The patches are in `eco/release_1_2/` (specification, model and vectors,
  RTL, bench), outside the 1.1 stage's pattern; `make eco12` applies them
  to a copy of the 1.1 sources, resynthesizes it, and on the 1.1 database
  rewires 18 spare cells, routes only the 37 changed nets with every other
  net held, and splices their wiring into the DEF (`doc/plan.rst`, Release
  1.2). `make eco` still builds 1.1, whose views equal r15's
  (`make base-check-1.1`).
* `make last-totals-proof` proves with SymbiYosys that `LAST_TOTALS` updates
  at a saturated `IMAGE_COUNT`, and fails on a copy that gates the update
  with the count.
* `make handoff` now builds the 1.2 views; `RELEASE=1.1` and `RELEASE=1.0`
  build the earlier ones.

## Release 1.1: targets and results

Release 1.1 is commit 547dfc1, the routed 1.0 block with a functional ECO
(see What changed since 1.0). From a clean checkout of that commit beside
the lock folder, with an empty build folder, `make signoff` ended SIGNOFF
OPEN for both configurations with only the mutant row open, and `signoff run
signoff/himalia_scl_eco.toml --release` on its results ended SIGNOFF FAIL
with 30 checks passing, lock and frozen among them, and the mutant check
failing, since a release run takes no pending row (`runs/r15_release.rst`).
Its layout is byte-identical to that of the closing run r14
(`runs/r14_eco.rst`), and the figures below are those of both runs.
Sign-off figures are those of `signoff/himalia_scl_eco.toml`, the release's
own configuration, and the project's checks ran on the same layout. The 1.0
column is release 1.0's run r12.

| target | limit | 1.0 (r12) | 1.1 (r14, r15) | source |
|---|---|---|---|---|
| clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.0 ns, setup slack >= 0 | +0.615 ns | +0.540 ns worst over both modes and all corners | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.051 ns | +0.051 ns | sign-off |
| clk_cam 62.5 MHz, hclk 50 MHz, port budgets (cam 6.4, flag 6.0, AHB 9.0, scan 8.0 ns) | as the specification's limits | met | met (slack, sdc, constrained pass) | sign-off |
| clk_core insertion delay and skew, all sinks (new flops included), every corner and mode | 3.5 ns, 0.6 ns | 2.66 to 3.26 ns, skew 0.596 ns at ss | 2.68 to 3.26 ns, skew 0.584 ns at ss, 8,950 sinks | project clock-tree check |
| slew at every SRAM input pin, ss, both modes | 0.30 ns (clock pins 0.25 ns), the project's limit | 0.183, 0.169, 0.212 ns | 0.183 ns data, 0.169 ns address, 0.213 ns clock | project SRAM pin check |
| scan shift, eight chains, 25 MHz | timed, chains intact | 9,662 flops | 9,711 flops in chains of 1,213 and 1,214, 9,777 bits shifted with 0 wrong | project scan check |
| no 1.0 cell moved or resized; pins, pin order, outline kept | 0 changes | | 0 moved, 0 resized, 120 dead gates removed (listed) | sign-off frozen |
| cells added by the ECO (patch 490, spares 450, repair) | at most 1,300 | | 1,175 | sign-off goals |
| spare clusters, reach from every unit's registers | about 1% of the cells, 150 um | | 50 clusters, 450 cells (1.2%), 74 um at most | ECO stage |
| outline | 3:2, 45% starting utilization; die at most 6,366,600 um2 | 46.3% routed | die 3083.38 x 2064.48 um (6,365,576 um2), 46.4% | sign-off |
| power grid met4 and met5, static IR per rail, each SRAM at its own power plus 6 mW | 3% | 0.36% | 0.36% | sign-off |
| last site row's flags after the last beat, four lanes | 40 clk_core cycles | 23 | 23 | bench `+test=workload` |
| camera stalls | 0 | 0 | 0 | bench `+test=workload` |
| `LAST_TOTALS` read window at the ports | new pair from 40 clk_core edges after the grid's last pixel | | met in every run with images | bench |
| planned size | about 38,000 placed cells | 37,883 | 38,938 placed cells (30,865 synthesized) | sign-off |
| coverage | 90% of lines and branches | 99.5%, 99.5% | 99.5% lines, 99.3% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 25 or 26, 15 | 25 of 30 (**open**, 'tool:' row), 15 of 20 | sign-off |
| weight-store survivor changes no output | proved | | proved in 41 s, bad case refuted | `make mutant-proof` |
| DRC, LVS, antennas | clean | clean | 0 DRC markers, LVS and antennas clean | sign-off |

Power on the workload at the typical corner is 124.3 mW, as in 1.0. Of that,
54.0 mW is the 6.0 mW that sign-off adds to each SRAM for the IR check, about
29 mW the SRAMs' own views and about 41 mW the standard cells (run r12).
Figures on paths through the SRAMs, power and IR are estimates, since the
kit's SRAMs have typical timing views only, and those views are
characterised for input slews up to 0.04 ns.

## What changed since 1.0

* `LAST_TOTALS` at 0x34: the occupied and erasure counts of the last
  completed image, read-only, with its read window given at the ports
  (Himalia-SCL interface, Image totals).
* `ahb_hrdata` no longer changes at the end of a transfer that a core reset
  ends with ERROR when the core's acknowledge comes in the same cycle, as the
  specification's idle rule requires. The 1.1 testbench found this in 1.0.
* 50 clusters of spare cells (450 cells) for later metal-only changes, placed
  so that every unit has one within 150 um of its registers (`doc/plan.rst`,
  `doc/integration.rst`).

The change is an ECO on the 1.0 database, which `make final` still rebuilds
from the unchanged files (its hand-off views equal release 1.0's checksums).
The RTL, model, vector and bench changes are patches in `eco/` that make
applies to a copy in `build/eco/src`, and `eco/totals.tcl` puts the
resynthesized cones of the new and changed registers and the spares into the
1.0 layout. No 1.0 cell moved or changed size, and the pins, pin order and
outline are 1.0's (`[frozen]` in `signoff/himalia_scl_eco.toml`).

## Status

The figures of release 1.5 come from commit e194028's layout (r28), which
b16b39d rebuilds byte for byte (r29); those of 1.4 from 9c93585's (r25,
r26).

Closed:

* power recovery (release 1.5): the SRAM clock gates, their leaf gates in the
  tree and the flow to GDS in 1.3's outline; every check of
  `himalia_scl_fast_lp` passes, the power goal among them (100.1 mW against
  at most 128.0), SIGNOFF PASS in the closing run r28; the project's
  floorplan, scan shift, scan-enable proof, four-state (RTL and routed
  netlist), clock-tree, SRAM pin slew, correlation and feed-point checks pass
  on its layout, each with a bad case that must fail; its hand-off views
  (`make handoff RELEASE=1.5`), whose LEF has 1.3's size and pins; the
  review rows PR1 to PR4 (`doc/design_review.rst`); the measurements behind
  it (power by unit, SRAM duty, gate enables, capture-cycle hold); the
  release run r29 (`--release`, clean checkout of b16b39d) ended SIGNOFF
  PASS, and its `make signoff` rebuilt the 1.0 to 1.4 views to their
  recorded checksums (1.5's are in `runs/r29_handoff.sha256`);
* the speed grade (release 1.4): its retiming patches, constraints, drop-in
  floorplan and flow to GDS at 10.0 ns in 1.3's outline; every check of
  `himalia_scl_fast` passes, SIGNOFF PASS in the closing run r25 (layout
  of 9c93585, setup +0.130 ns at 10.0 ns, hold +0.044 ns, flags 23 cycles
  after the last beat); the project's floorplan (drop-in), scan shift,
  scan-enable proof, four-state (RTL and routed netlist), clock-tree, SRAM
  pin slew, correlation and feed-point checks pass on its layout, each
  with a bad case that must fail; the review rows SR1 to SR5
  (`doc/design_review.rst`); its hand-off views (`make handoff
  RELEASE=1.4`, checksums in `runs/r26_handoff.sha256`), whose LEF has
  1.3's size and pins; the 1.0 to 1.3 views rebuilt to their recorded
  checksums in r26; the release run r26 (`--release`, clean checkout)
  ended SIGNOFF PASS;
* the histogram's same-site block, driven by a unit bench of its own
  (`make hist-block-test`, with a bad case), and the valley search's stop,
  `valley_busy` and clears in every state, by another (`make
  valley-stop-test`, with two bad cases);
* CI: 29 steps in 713 s at 38cda58 on a clean clone with an empty HOME
  (753 s at 4af82b6, beside a release build), with 1.5's function checks
  and flow through the scan chains in place of 1.4's;
* the specification (`doc/interface.rst`), the plan with its budgets,
  floorplan, the 1.1 and 1.2 ECOs and the 1.3 compact derivative
  (`doc/plan.rst`), the review table with the 1.1 rows E1 to E5, the 1.2
  rows MR1 to MR5 and the 1.3 rows CR1 to CR3 (`doc/design_review.rst`);
* the compact derivative (release 1.3): its flow from the 1.2 sources to GDS
  at 60% in the 3:2 outline, routed with no overflow and no DRC marker; every
  check of `himalia_scl_compact` but the mutant check passes (r20, r21); the
  project's floorplan, scan shift, four-state (RTL and routed netlist),
  clock-tree, SRAM pin slew, correlation and feed-point checks pass on its
  layout, each with a bad case that must fail; its hand-off views
  (`make handoff RELEASE=1.3`);
* the reference model and its vectors, the RTL at full size with four lanes,
  and the testbench, for 1.0 and as patched for 1.1 and 1.2: all twelve runs
  pass with every output checked on every edge;
* the flow from RTL to GDS for 1.0, the 1.1 ECO stage on its database and
  the 1.2 metal-only stage on 1.1's: timing, clocks, electrical rules,
  antennas, DRC, LVS, power grid and IR pass in sign-off, and so do
  equivalence, the register check, crossings, gate-level simulation, the
  frozen check and the ECO goals;
* the project's scan shift, four-state reset, clock-tree and SRAM pin slew
  checks on the 1.2 layout, the 1.0 floorplan and correlation checks, the
  1.0 and 1.1 base checks, each with a bad case that must fail, the own
  proof of the weight-store mutant (`make mutant-proof`) and the proof of
  `LAST_TOTALS` at a saturated count (`make last-totals-proof`);
* the hand-off views and their check, the integration notes
  (`doc/integration.rst`) and the correlation and stage-margin record for the
  next block (`doc/correlation.rst`).

Open (where it is a sign-off item, it stands in `signoff/pending` with its
figure):

* Power recovery: clock insertion 3.419 ns misses the aim of 0.1 ns under
  the 3.5 ns limit by 0.019 ns (skew 0.391 ns meets its aim); hold at ff has
  +0.012 ns on a scan input into the weight store's write data.
* Power recovery: register gating by synthesis (about 11 mW more by the
  estimate) is not in the release; every way of hanging its 52 gates on the
  tree that was tried put the latest sink at 3.67 to 4.19 ns at the tree
  stage (`runs/r27_power.rst`). The flow's own power measures (trunk, buffer
  sizes, recovery in sizing) and data gating were not tried.
* Power recovery: the power figure counts an idle SRAM edge as nothing once
  the gate stops it, while in silicon it would still toggle the macro's
  clock buffers and input registers; the silicon saving is smaller than the
  figure's. The capture-cycle report shows that `clk_core` must not be
  pulsed in the same capture as `clk_cam` or `hclk` (both releases), which
  is left to the chip's test.
* Speed grade: clock insertion 3.448 ns misses the aim of 0.1 ns under the
  3.5 ns limit by 0.048 ns (skew 0.482 ns meets its aim); setup at 10.0 ns
  has +0.130 ns on the scan inputs, whose budget inside the block is
  1.64 ns in functional mode. The scan inputs' stage margin at global
  route is 0.55 ns with its reason, since their hold delay is left to the
  final ECO round.
* Speed grade: the histogram's same-site block (`candidate_blocked`) fires
  in no run of the locked bench; only the project's unit bench (`make
  hist-block-test`) exercises it. The locked bench builds without
  assertions, so the RTL's own assertions are not checked by sign-off.

* **mutants** ('tool:' rows for the 1.0 to 1.3 configurations, the
  derivative's `himalia_scl_compact:mutants` among them, whose draw and
  verdicts are 1.2's line for line; tried again in r24, where the proof ran
  out in both the 1.2 and the 1.3 run, again in both in r26 and in a 1.1
  run of the mutant check alone, and finished in a 1.0 run of the mutant
  check alone (r25); the speed grade's own draw passes,
  26 of 30 and 14 of 20): the weight-store
  mutant at `scl_weight_store.sv:440` changes no output, but the command's
  proof of it runs under a fixed 20 s CPU limit that patience does not raise,
  and it finished in only 4 of the 11 runs of release 1.0 (which then count
  26 of 30 and meet the bar) and in none of the four full 1.1 runs. `make
  mutant-proof`, the own check that stands in, proves with Yosys and ABC and
  no time or conflict limit that the mutant changes no output of
  `himalia_scl` (41 s), and its bad case, another change of the same
  statement, ends with outputs that differ. A run whose proof finishes fails
  on the then unused pending row. The other four survivors change nothing
  that the ports show within the specification (`runs/r08_signoff.rst`,
  `runs/r12_signoff.rst`); four different attempts did not catch them. The
  1.1 RTL moved the draw by one mutant, which fell in the new code and was
  caught (`runs/r14_eco.rst`); the 1.2 RTL did not move it
  (`runs/r17_closing.rst`).
* The register check leaves 14 compare points to random simulation, among
  them outputs of the new popcount (`u_regs.count_erasure[1]` to `[3]`).
* The locked 1.2 bench cannot tell a `valley_busy` stuck at 0 by its two
  reads of the site table after a clear, since the search's write lands
  before the first poll returns; its clear sweep never hits the one-cycle
  NEXT state; and it checks the 5,000-cycle bound under light load only
  (`runs/r17_closing.rst`). The project's unit bench (`make
  valley-stop-test`) now covers the three at the unit's ports, not at the
  chip's: the 10 cycles that it keeps for the register and AHB path are an
  argument, not a simulation; it starts halvings and two-peak counts by
  writing the SRAM model directly; it drives no AHB write or claim of the
  site table; it does not check that the bins read zero after a clear; and
  a clear that meets a search write held by the site table is not tried
  (read from the RTL, not simulated: that write would then land a cycle
  after the clear, which the specification neither allows nor forbids in
  so many words).
* Cluster 28, the spares beside the register unit, is used up by 1.2
  (`doc/integration.rst`).
* Compact derivative: its clock tree meets the limits with little room
  (insertion 3.345 ns against 3.5, skew 0.552 ns against 0.6 at ss), and
  small changes of placement moved the latest sink by up to 0.2 ns in the
  trials (`runs/r19_compact.rst`); a later ECO must run the clock-tree check.
* Compact derivative: its spare cells are 0.8% of the placed cells (35
  clusters), below 1.1's 1.2%; the 190 um grid gives 30 points, and the
  closer pitches tried (170 and 180 um) missed the correlation or the
  insertion limit.
* The correlation check's stage margins do not allow for hold delay cells
  that global route puts on a segment shared with setup paths: on the
  derivative's set-aside 170 um layout, five camera FIFO read-data endpoints
  missed the placement and repair margins that way (`runs/r19_compact.rst`,
  `doc/correlation.rst`). The released layouts pass; the speed grade's
  global route no longer pads endpoints that meet the hold margin, which
  was the cause on its first layout.

## Release 1.0

Release 1.0 is commit c41b21f (`runs/r13_release.rst`), not signed off for
the same mutant row. The same checkout rebuilds it: `make final` builds its
database and `make handoff RELEASE=1.0` its views, and `make base-check`
compares those views with release 1.0's checksums (`runs/r13_handoff.sha256`,
the GDS aside). Its sign-off configuration is `signoff/himalia_scl.toml`.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: for release 1.5, sign-off's lock, design, bench, mutant and coverage checks on its sources (in the background), its flow through global placement and the scan chains, the outline record against the 1.3 layout, its floorplan check with its bad case, the four-state check of its RTL and sign-off's early run; for 1.0 the model self-tests, vector reproduction, the flow through global placement with its checks, equivalence, the four-state check and the own mutant proof; for 1.1 and 1.2 the patched copies' models, vectors and reset checks and the `LAST_TOTALS` proof; the histogram unit bench on the 1.0 RTL and the speed grade's sources, with its bad case; the valley search unit bench on the 1.2 and the speed grade's sources, with its bad cases; the compact derivative's flow through the scan chains with its floorplan check. The function checks of 1.0 to 1.4 run in `make signoff` |
| `make fast-lp` | release 1.5, power recovery: the speed grade's copy with the SRAM clock gates, and the speed grade's flow with `flow/fast_lp/settings` (outputs in `build/fast_lp/`); `make fast-lp-TARGET` runs a flow target on it (`fast-lp-gpl`, `fast-lp-clock-check`, `fast-lp-correlation` and so on), and `fast-lp-gate-enables`, `fast-lp-capture-hold` and `fast-lp-sram-duty` report on it |
| `make fast` | release 1.4, the speed grade: the patched copy, synthesis at 10.0 ns, the drop-in floorplan, scan, power grid, placement with spare cells, clock tree, repair, routing, extraction, the timing ECO stage and the GDS (outputs in `build/fast/`); `make fast-TARGET` runs a flow target on it (`fast-gpl`, `fast-clock-check`, `fast-correlation` and so on) |
| `make place`, `make final` | the 1.0 flow: synthesis, floorplan, scan, power grid and placement, then clock tree, repair, routing, fill, extraction, the timing ECO stage and the GDS (outputs in `build/flow/`) |
| `make eco` | release 1.1: the patched copy, its synthesis, the patch and the ECO stage on the 1.0 database, and the GDS (outputs in `build/eco/`) |
| `make eco12` | release 1.2: the 1.2 copy, its synthesis, the plan, the spare rewiring, the routing of the changed nets with the rest held, the splice, extraction and checks, and the GDS (outputs in `build/eco12/`) |
| `make compact` | release 1.3, the compact derivative: the 1.2 copy synthesized again with the derivative's wire fit, its floorplan, scan, power grid, placement with spare cells, clock tree, repair, routing, extraction, the timing ECO stage and the GDS (outputs in `build/compact/`); `make compact-TARGET` runs a flow target on it (`compact-gpl`, `compact-clock-check`, `compact-correlation`, `compact-rc-fit` and so on) |
| `make handoff` | the 1.2 hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty at ss, tt and ff, the powered netlist, SPEF per corner and the SDC of each mode (`make handoff-check` holds them to each other, the RTL ports and the die); `RELEASE=1.5` builds release 1.5's views in `build/handoff_1.5/`, `RELEASE=1.4` the speed grade's in `build/handoff_1.4/`, `RELEASE=1.3` the compact derivative's in `build/handoff_1.3/`, and `RELEASE=1.1` and `RELEASE=1.0` the earlier ones in `build/handoff_1.1/` and `build/handoff_1.0/` |
| `make signoff` | all six releases: each flow, the sign-off runs of 1.4 and 1.5 side by side, and the project's own checks (scan shift, four-state reset, clock tree and SRAM pin slew on the 1.2 to 1.5 layouts, the floorplan, correlation and feed-point checks and hand-off views of 1.3, 1.4 and 1.5, the scan-enable proof of 1.4 and 1.5, the outline record, the gate enable and capture-cycle reports, SRAM duty and 1.5's power by unit, the `LAST_TOTALS` and mutant proofs, the 1.2 hand-off views, the 1.0 floorplan and correlation checks, and the 1.0 to 1.4 base views); `make signoff-1.0` to `make signoff-1.3` run the earlier configurations alone |

`build/` is scratch space and may be a link to a folder outside the checkout.
Every stage is redone when the content of its inputs changes.

The documents are in `doc/`: the design plan (`plan.rst`), the interface
specification (`interface.rst`), the review table (`design_review.rst`), the
integration notes (`integration.rst`) and the correlation and stage-margin
record (`correlation.rst`). The vector format of the testbench is
in `tests/cases/FORMAT.txt`.

## Tools

The project needs the `signoff` command (the sign-off: only its `SIGNOFF
PASS` signs the block off), the synthesis, layout, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst),
OpenROAD and KLayout (pictures, the floorplan check, the GDS merge), Yosys
and ABC (the own mutant proof), Verilator, Python 3, GNU make, patch and the
sky130A PDK with `sky130_fd_sc_hd` and `sky130_sram_macros` under
`$PDK_ROOT`. The hand-off views' GDS step and their check read the GDS
through KLayout's Python module, from the interpreter that `$PYTHON_EXE`
names.
