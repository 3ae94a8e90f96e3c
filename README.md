# Himalia-SCL

Himalia-SCL is the fluorescence site classifier of a 256-site neutral-atom
array controller. The block takes camera images of a 16 x 16 atom array over
a 64-bit stream, scores every site with its own 5 x 5 point-spread weights,
corrects each score for light leaking in from its neighbours, and sends one
64-bit word of occupancy, state and erasure flags per site row. Per-site
histograms and a background valley search keep the thresholds in the valley
between the empty and occupied peaks. Tables, histograms and the totals of
the last image are reached over AHB-Lite. The block is one flat level,
`himalia_scl`, on sky130hd with nine SRAM macros and four scoring lanes
(`NUM_LANES` = 4).

The current releases are layouts of one design. **Release 1.6.1** is
release 1.6 with two faults at the ports mended: release 1.5's design in
1.2's base outline (6.37 mm2) with `clk_core` at 83.3 MHz (12.0 ns), a
drop-in for 1.2 at 26% less power. Every earlier release, 1.6 included,
carries both faults: a transfer that meets the rise of a core reset, or an
AHB reset that cuts a read the core is serving, can leave the AHB port
answering one transfer behind, and an image that follows short closed
images at full rate can be lost with no word and no count.
**Release 1.5** is the speed grade with its SRAM clocks gated, at 100 MHz in
1.3's compact outline (4.75 mm2). **Release 1.4** is the speed grade without
the gates. **Release 1.2** is the base block that 1.6.1 replaces. Every
release, 1.0, 1.1 and 1.3 included, is described in `doc/releases.rst`.

<img src="doc/images/routed_1_6.png" width="480" alt="routed block, release 1.6.1">

## Targets and results

Each figure names the run record in `runs/` that made it (r34 is 1.6.1's
closing run, r28 1.5's, r25 1.4's and r17 1.2's). Setup, skew and SRAM pin
slew are at the ss corner (1.60 V, 100 C), hold at ff, power at tt on the
locked workload.

| measure | target | 1.6.1 | 1.5 | 1.4 | 1.2 |
|---|---|---|---|---|---|
| power on the workload | at most 124.0 mW (1.6.1), 128.0 mW (1.5) | 91.6 mW (r34) | 100.1 mW (r28) | 143.4 mW (r25) | 124.4 mW (r17) |
| `clk_core` period | | 12.0 ns | 10.0 ns | 10.0 ns | 12.0 ns |
| setup slack | at least 0 | +1.119 ns (r34) | +0.148 ns (r28) | +0.130 ns (r25) | +0.539 ns (r17) |
| hold slack | at least 0 | +0.100 ns (r34) | +0.012 ns (r28) | +0.044 ns (r25) | +0.051 ns (r17) |
| last site row's flags after the last beat | at most 27 cycles (1.4 to 1.6.1), 40 (1.2) | 23 cycles, 276 ns (r34) | 23 cycles, 230 ns (r28) | 23 cycles, 230 ns (r25) | 23 cycles (r17) |
| `clk_core` insertion and skew, every corner and mode | 3.5 ns, 0.6 ns, aim 0.1 ns under each | 2.994 to 3.471 ns, skew 0.477 ns (r34) | 3.029 to 3.419 ns, skew 0.391 ns (r28) | 2.97 to 3.45 ns, skew 0.482 ns (r25) | 2.68 to 3.26 ns, skew 0.583 ns (r17) |
| SRAM input pin slew (data, address, clock) | 0.30 ns, clock pins 0.25 ns | 0.170, 0.165, 0.157 ns (r34) | 0.242, 0.221, 0.150 ns (r28) | 0.195, 0.190, 0.198 ns (r25) | 0.183, 0.169, 0.213 ns (r17) |
| static IR (VDD, VSS) | 3% | 0.29%, 0.29% (r34) | 0.302%, 0.291% (r28) | 0.419%, 0.396% (r25) | 0.34%, 0.36% (r17) |
| die | 1.2's (1.6.1), 1.3's (1.4, 1.5) | 3083.38 x 2064.48 um, 1.2's (r34) | 1.3's (r28) | 1.3's (r25) | 3083.38 x 2064.48 um (r17) |
| utilization at the floorplan | | 45.5% (r34) | 60.3% (r28) | 60.3% (r25) | 45% at the 1.0 netlist |
| routed wire, global route overflow | no overflow | 3.13 m, 0 (r34) | 3.50 m, 0 (r28) | 3.57 m, 0 (r25) | 3.05 m, 0 (r17) |
| placed cells | about 38,000 | 43,082 (r34) | 45,685 (r28) | 45,000 (r25) | 38,938 (r17) |
| spare cells | about 1%, within 150 um of every unit | 51 clusters, 459 cells (r34) | 58 clusters, 522 cells (r28) | 57 clusters, 513 cells (r25) | 50 clusters, 450 cells (r17) |
| correlation (200 worst endpoints, wire C) | 0.3 ns, 5%, stages within margin | +0.169 ns, -0.4% (r34) | +0.134 ns, -0.2% (r28) | -0.082 ns, +0.1% (r25) | met on the 1.0 layout (r12) |
| mutants caught, of which in control logic | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 (r34) | 26 of 30, 15 of 20 (r28) | 26 of 30, 14 of 20 (r25) | 25 of 30 (open), 15 of 20 (r17) |
| coverage (lines, branches) | 90% | 99.33%, 98.74% (r34) | 99.57%, 99.01% (r28) | 99.57%, 99.01% (r25) | 99.5%, 99.5% (r17) |
| DRC, LVS, antennas | clean | clean (r34) | clean (r28) | clean (r25) | clean (r17) |

## Signed off and open

Releases 1.4, 1.5, 1.6 and 1.6.1 are signed off. Release 1.6.1 is commit
d353d44 (tag `release-1.6.1`): its closing run (`signoff run
signoff/himalia_scl_base_lp.toml --record`, r34) on the layout that `make
base-lp` builds at commit e01919b ended SIGNOFF PASS with all 29 checks,
and from a clean checkout of d353d44 `make signoff` passed all its steps
with the sign-off runs of 1.6.1, 1.5 and 1.4, rebuilt that layout byte for
byte, and `signoff run signoff/himalia_scl_base_lp.toml --release` ended
SIGNOFF PASS with 30 checks (r35). Every project check passes on the three
layouts.
`make port-cases-test` runs the cases of the two port faults, and fails on
the RTL before the mend (`make port-cases-test-bad`). Release 1.6 (commit
40a4de9, tag `release-1.6`, r31 and r32), 1.5 (r28, r29) and 1.4 (r25, r26)
ended SIGNOFF PASS in their closing and release runs, and carry the port
faults.

Releases 1.0 to 1.3 are not signed off because of the 'tool:' mutant rows
in `signoff/pending`: every other check of 1.2 and 1.3 passes, but their
mutant check catches 25 of 30 where 26 are needed, since its proof of one
survivor runs out of a fixed CPU limit in most runs. The project's own proof
(`make mutant-proof`) shows that this mutant changes no output. A release is
signed off only when a run of its configuration gives SIGNOFF PASS.

Open, with figures and runs in `doc/releases.rst`:

* 1.6.1's clock insertion of 3.471 ns meets the limit of 3.5 ns but misses
  the aim of 0.1 ns under it by 0.071 ns (1.5's by 0.019 ns, 1.4's by
  0.048 ns). 1.5's hold at ff is +0.012 ns on a scan input. In 1.4 and 1.5
  `clk_core` must not share a capture with `clk_cam` or `hclk`; in 1.6.1 it
  may.
* An `hresetn` pulse shorter than one `hclk` period, below the 150 ns
  minimum, can hang a waiting transfer in every release.
* The power figures of 1.5 and 1.6.1 take a gated SRAM edge as no edge; in
  silicon an idle edge still toggles the macro's clock buffers and input
  registers, so the saving there is smaller.
* 1.6.1's spare clusters are not 1.2's, so a change prepared on 1.2's
  spares does not carry over.
* The locked bench never fires the histogram's same-site block and leaves
  gaps in the valley search's stop and clears; the unit benches
  (`make hist-block-test`, `make valley-stop-test`) cover them at the
  units' ports. The register check leaves 14 compare points to random
  simulation. Cluster 28 of 1.2 is used up. Mutant 109 of 1.6.1's control
  draw survives and cannot be caught (it rewrites `DROP_COUNT` with its own
  value).

The 1.6.1 figures come from the layout that `make base-lp` builds at commit
e01919b (r33, r34), which the release commit d353d44 rebuilds byte for byte
(r35); those of 1.5 come from e194028's (r28, r29), of 1.4 from
9c93585's (r25, r26) and of 1.2 from r17.

## Building and checking

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's function checks on release 1.6.1's sources (in the background), 1.6.1's and 1.5's flows through the scan chains with their floorplan checks, four-state checks and sign-off's early runs, the proof that 1.6.1's stitched netlist equals its RTL (`make base-lp-eqcheck`, with its bad case `base-lp-eqcheck-bad`), the 1.0 model, vectors, early flow, equivalence proof of its stitched netlist and mutant proof, the 1.1 and 1.2 models, vectors and `LAST_TOTALS` proof, the histogram and valley search unit benches, the port-cases bench of 1.6.1 with its bad case, and the compact derivative's flow through the scan chains |
| `make base-lp` | release 1.6.1: release 1.5's sources with the port mends and 1.6's specification patches at 12.0 ns, in 1.2's outline (outputs in `build/base_lp/`); `make base-lp-TARGET` runs a flow target or check on it (`base-lp-clock-check`, `base-lp-correlation`, `base-lp-gate-enables` and so on) |
| `make fast-lp` | release 1.5 (outputs in `build/fast_lp/`), with `make fast-lp-TARGET` |
| `make fast` | release 1.4 (outputs in `build/fast/`), with `make fast-TARGET` |
| `make compact` | release 1.3 (outputs in `build/compact/`), with `make compact-TARGET` |
| `make eco12` | release 1.2, the metal-only ECO on 1.1's database (outputs in `build/eco12/`) |
| `make eco` | release 1.1, the ECO on the 1.0 database (outputs in `build/eco/`) |
| `make place`, `make final` | the 1.0 flow from synthesis to GDS (outputs in `build/flow/`) |
| `make handoff` | the 1.2 hand-off views in `build/handoff/`, which `make handoff-check` checks; `RELEASE=1.6` builds 1.6.1's views in `build/handoff_1.6/`, and so on for 1.5, 1.4, 1.3, 1.1 and 1.0 |
| `make signoff` | every release's flow (1.6.1's in place of 1.6's), the sign-off runs of 1.4, 1.5 and 1.6.1, the project's checks on the 1.2 to 1.6.1 layouts, and the base checks that hold 1.0 to 1.5 to their recorded views; `make signoff-1.0` to `make signoff-1.3` run the earlier configurations alone |

CI (`bash .ci/run`, which runs `make ci` on a clean clone with an empty
HOME) passed 35 steps in 832 s at b2f0555 (706 s at d353d44 beside the
release build).

`build/` is scratch space and may be a link to a folder outside the
checkout. Every stage is redone when the content of its inputs changes.

The documents are in `doc/`: the release notes (`releases.rst`), the design
plan (`plan.rst`), the interface specification (`interface.rst`), the review
table (`design_review.rst`), the integration notes (`integration.rst`) and
the correlation and stage-margin record (`correlation.rst`). The run records
are in `runs/`, and the vector format of the testbench is in
`tests/cases/FORMAT.txt`.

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
