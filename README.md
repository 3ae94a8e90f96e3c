# Himalia-SCL

Himalia-SCL is the fluorescence site classifier of a 256-site neutral-atom
array controller. **Release 1.0 (commit c41b21f) is not signed off**: in its
release run one check does not pass, the mutant check, whose verdict changes
from run to run of the same commit (25 or 26 of 30 mutants caught, 26
needed; see Status).

The block takes camera images of a 16 x 16 atom array over a 64-bit stream,
scores every site with its own 5 x 5 point-spread weights, corrects each score
for light leaking in from its neighbours, and sends one 64-bit word of
occupancy, state and erasure flags per site row. Per-site histograms and a
background valley search keep the thresholds in the valley between the empty
and occupied peaks. Tables and histograms are reached over AHB-Lite. The block
is one flat level, `himalia_scl`, on sky130hd with nine SRAM macros and an
83.3 MHz core clock, with four scoring lanes (`NUM_LANES` = 4).

<img src="doc/images/routed.png" width="480" alt="routed block">

## Targets and results

Release 1.0 is commit c41b21f. Figures come from its release run r13: from a
clean checkout of c41b21f with an empty build folder, `make signoff` ended
SIGNOFF OPEN (28 checks pass, mutants open at 25 of 30), and `signoff run
signoff/himalia_scl.toml --release` on its results ended SIGNOFF FAIL with 28
checks passing and the mutant check failing on its pending row, which had
nothing under it because that run counted 26 of 30 (`runs/r13_release.rst`).
Every figure equals that of the closing run r12 on the same layout. Where the source column names a project
check or the bench, it ran in the same `make signoff`. Records of the runs are
in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.0 ns, setup slack >= 0 | +0.615 ns worst over both modes and all corners | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.051 ns | sign-off |
| clk_cam 62.5 MHz, hclk 50 MHz, port budgets (cam 6.4, flag 6.0, AHB 9.0, scan 8.0 ns) | as the specification's limits | met (slack, sdc, constrained pass) | sign-off |
| clk_core insertion delay and skew, all sinks, every corner and mode | 3.5 ns, 0.6 ns | 2.66 to 3.26 ns, skew 0.596 ns at ss | project clock-tree check |
| slew at every SRAM input pin, ss, both modes | 0.30 ns (clock pins 0.25 ns), the project's limit | 0.183 ns data, 0.169 ns address, 0.212 ns clock | project SRAM pin check |
| scan shift, eight chains, 25 MHz | timed, chains intact | 1,207 and 1,208 flops, 24 lockup latches, 9,730 bits shifted with 0 wrong | project scan check |
| outline | 3:2, 45% starting utilization; die at most 6,366,600 um2 | core 3063.14 x 2042.72 um (46.3% routed), die 3083.38 x 2064.48 um (6,365,576 um2) | floorplan, sign-off |
| power grid met4 and met5, static IR per rail, each SRAM at 6 mW | 3% | 0.36% | sign-off |
| last site row's flags after the last beat, four lanes | 40 clk_core cycles | 23 | bench `+test=workload` |
| camera stalls | 0 | 0 | bench `+test=workload` |
| 200 worst endpoints, pre-route against extracted | 0.3 ns | 0.21 ns | project correlation check |
| total wire capacitance, pre-route against extracted | 5% | +0.3% | project correlation check |
| each stage's slack on those endpoints within its margin (functional endpoints; scan-data endpoints from global route on) | place 0.85, repair 0.70, grt 0.25 ns | 0.35, 0.39, 0.21 ns; scan-data at global route 0.10 ns | project correlation check |
| planned size | about 38,000 placed cells | 37,883 placed cells at four lanes (30,761 synthesized) | sign-off |
| coverage | 90% of lines and branches | 99.5% lines, 99.5% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 in `make signoff`, 26 of 30 in the release run (**open**: the verdict changes between runs), 15 of 20 | sign-off |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS and antennas clean | sign-off |

Power on the workload at the typical corner is 124 mW, of which the nine
SRAMs take 83 mW. Figures on paths through the SRAMs, power and IR are
estimates, since the kit's SRAMs have typical timing views only, and those
views are characterised for input slews up to 0.04 ns.

## Status

Closed:

* the specification (`doc/interface.rst`), the plan with its budgets and
  floorplan (`doc/plan.rst`), the review table (`doc/design_review.rst`);
* the reference model and its vectors, the RTL at full size with four lanes,
  and the testbench: all twelve runs pass with every output checked on every
  edge, with coverage at 99.5% of lines;
* the flow from RTL to GDS in both modes, ending with a scripted ECO stage on
  the extracted block: timing, clocks, electrical rules, antennas, DRC, LVS,
  power grid and IR pass in sign-off, and so do equivalence, the register
  check (every register by name, with no retimed entry), crossings and
  gate-level simulation;
* the project's scan shift, four-state reset, clock-tree, SRAM pin slew,
  floorplan and correlation checks, each with a bad case that must fail;
* the hand-off views and their check, the integration notes
  (`doc/integration.rst`) and the correlation and stage-margin record for the
  next block (`doc/correlation.rst`).

Open (it stands in `signoff/pending` with its figure):

* **mutants** (a 'tool:' row): the weight-store mutant at
  `scl_weight_store.sv:440` changes no output, but the command's proof of it
  finished in only 4 of 11 runs (r08, r11, the release run of r13 and one
  function-check run), which count 26 of 30 and meet the bar; the other 7
  (among them r12 and the `make signoff` of r13) ran out of a fixed 20 s CPU
  limit that patience does not raise and count 25 of 30. The pending row keeps
  the runs that count 25 OPEN, and a run that counts 26 then fails on the
  unused row. No own check stands in for the proof, and CI leaves the mutant
  check to the full sign-off. Four attempts have missed the other four
  survivors: the bench written from the specification, tests aimed at each
  survivor, traces of each trigger over all runs, and tests with the timing
  built in plus a check of every output on every edge. They change nothing
  that the ports show within the specification (`runs/r08_signoff.rst`,
  `runs/r12_signoff.rst`, `runs/r13_release.rst`).

The RTL is frozen at commit b2c7740: from there an RTL change needs a reason
from a report, a review or a failing test. The locked die limit is the outline
at the freeze, 3083.84 x 2064.48 um.

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, vector reproduction, the flow through global placement with its checks, sign-off's lock, design, bench and coverage checks, equivalence of that netlist with the RTL, the four-state reset check, and sign-off's early run |
| `make place` | synthesis, floorplan, scan, power grid and placement (outputs in `build/flow/`) |
| `make final` | the rest of the flow: clock tree, repair, routing, fill, extraction, the ECO stage (a copy when no endpoint misses, else one repair round on the routed block) and the GDS |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty at ss, tt and ff, the powered netlist, SPEF per corner and the SDC of each mode (`make handoff-check` holds them to each other, the RTL ports and the die) |
| `make signoff` | the whole flow, the full sign-off run and the project's own checks (scan shift, four-state reset, clock tree, SRAM pin slew, floorplan, correlation, hand-off views) |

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
OpenROAD and KLayout (pictures, the floorplan check, the GDS merge),
Verilator, Python 3, GNU make and the sky130A PDK with `sky130_fd_sc_hd` and
`sky130_sram_macros` under `$PDK_ROOT`. The hand-off views' GDS step and
their check read the GDS through KLayout's Python module, from the
interpreter that `$PYTHON_EXE` names.
