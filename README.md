# Himalia-SCL

Himalia-SCL is the fluorescence site classifier of a 256-site neutral-atom
array controller. It takes camera images of a 16 x 16 atom array over a 64-bit
stream, scores every site with its own 5 x 5 point-spread weights, corrects
each score for light leaking in from its neighbours, and sends one 64-bit word
of occupancy, state and erasure flags per site row. Per-site histograms and a
background valley search keep the thresholds in the valley between the empty
and occupied peaks. Tables and histograms are reached over AHB-Lite. The block
is one flat level, `himalia_scl`, on sky130hd with nine SRAM macros and an
83.3 MHz core clock, with four scoring lanes (`NUM_LANES` = 4).

<img src="doc/images/routed.png" width="480" alt="routed block">

**The block is not signed off yet**: the last sign-off run ended SIGNOFF
OPEN, with the items of `signoff/pending` still failing (see Status).

## Targets and results

Figures come from the whole sign-off run r11 (`make signoff` at commit
add835c) on the routed GDS of the r06 layout, which no later commit has
changed (the ECO stage found no violation and left the final files
byte-identical): SIGNOFF OPEN, 29 checks pass, mutants open. Where the source column
names a project check or the bench, it ran in the same `make signoff` on the
same layout. Records of the runs are in `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| clk_core at ss 1.60 V 100 C, 5% OCV, 0.36 ns uncertainty | 12.0 ns, setup slack >= 0 | +0.569 ns worst over both modes and all corners | sign-off |
| hold at ff, 50 ps uncertainty | slack >= 0 | +0.048 ns | sign-off |
| clk_cam 62.5 MHz, hclk 50 MHz, port budgets (cam 6.4, flag 6.0, AHB 9.0, scan 8.0 ns) | as the specification's limits | met (slack, sdc, constrained pass) | sign-off |
| clk_core insertion delay and skew, all sinks, every corner and mode | 3.5 ns, 0.6 ns | 2.81 to 3.35 ns, skew 0.55 ns at ss | project clock-tree check |
| scan shift, eight chains, 25 MHz | timed, chains intact | 1,207 and 1,208 flops, 24 lockup latches, 9,730 bits shifted with 0 wrong | project scan check |
| outline | 3:2, 45% starting utilization | core 3063.60 x 2042.72 um (45.0% at the floorplan, 46.2% routed), die 3083.84 x 2064.48 um | floorplan |
| power grid met4 and met5, static IR per rail, each SRAM at 6 mW | 3% | 0.36% | sign-off |
| last site row's flags after the last beat, four lanes | 40 clk_core cycles | 23 | bench `+test=workload` |
| camera stalls | 0 | 0 | bench `+test=workload` |
| 200 worst endpoints, pre-route against extracted | 0.3 ns | 0.23 ns | project correlation check |
| total wire capacitance, pre-route against extracted | 5% | -0.1% | project correlation check |
| each stage's slack on those endpoints within its margin (functional endpoints; scan-data endpoints from global route on) | place 0.85, repair 0.70, grt 0.25 ns | 0.78, 0.46, 0.20 ns; scan-data at global route 0.12 ns | project correlation check |
| planned size | about 38,000 placed cells | 39,001 placed cells at four lanes (30,507 synthesized) | sign-off |
| coverage | 90% of lines and branches | 99.5% lines, 99.5% branches | sign-off |
| mutants | 26 of 30, 14 of 20 in control logic | 25 of 30 (**open**; 24 in r09), 15 of 20 | sign-off |
| DRC, LVS, antennas | clean | 0 DRC markers, LVS and antennas clean | sign-off |

Power on the workload at the typical corner is 124 mW, of which the nine
SRAMs take 83 mW. Figures on paths through the SRAMs, power and IR are
estimates, since the kit's SRAMs have typical timing views only.

## Status

Closed:

* the specification (`doc/interface.rst`), the plan with its budgets and
  floorplan (`doc/plan.rst`), the review table (`doc/design_review.rst`);
* the reference model and its vectors, the RTL at full size with four lanes,
  and the testbench: all twelve runs pass, with coverage at 99.5% of lines;
* the flow from RTL to GDS in both modes, ending with a scripted ECO stage on
  the extracted block (`runs/r10_eco.rst`): timing, clocks, electrical rules,
  antennas, DRC, LVS, power grid and IR pass in sign-off, and so do
  equivalence, the register check, crossings and gate-level simulation;
* the project's scan shift, four-state reset, clock-tree, floorplan and
  correlation checks;
* the hand-off views and their check (`doc/integration.rst`, Hand-off views).

Open (each stands in `signoff/pending` with its figure):

* **mutants**: 25 of 30 caught over all modules in r11, 26 needed. The count
  is 24 when the equivalence proof of one weight-store mutant does not finish
  within its time limit, as in r09. Three attempts have missed the bar: the bench
  written from the specification (21), tests aimed at each survivor (24 to
  25), and traces of each survivor's trigger over all runs. The survivors
  change nothing that the ports show within the specification
  (`runs/r08_signoff.rst`, `runs/r09_signoff.rst`).

The RTL is frozen at commit b2c7740: from there an RTL change needs a reason
from a report, a review or a failing test. The die outline at the freeze is
3083.84 x 2064.48 um (core 3063.60 x 2042.72 um, 3:2, 45.0%).

## Using the repository

| command | what it does |
|---|---|
| `make ci` | the test command: model self-tests, vector reproduction, sign-off's lock, design, bench, coverage and mutant checks, the flow through global placement with its checks, equivalence of that netlist with the RTL, the four-state reset check, and sign-off's early run |
| `make place` | synthesis, floorplan, scan, power grid and placement (outputs in `build/flow/`) |
| `make final` | the rest of the flow: clock tree, repair, routing, fill, extraction, the ECO stage (a copy when no endpoint misses, else one repair round on the routed block) and the GDS |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, abstract LEF, Liberty at ss, tt and ff, the powered netlist, SPEF per corner and the SDC of each mode (`make handoff-check` holds them to each other, the RTL ports and the die) |
| `make signoff` | the whole flow, the full sign-off run and the project's own checks (scan shift, four-state reset, clock tree, floorplan, correlation, hand-off views) |

`build/` is scratch space and may be a link to a folder outside the checkout.
Every stage is redone when the content of its inputs changes.

The documents are in `doc/`: the design plan (`plan.rst`), the interface
specification (`interface.rst`), the review table (`design_review.rst`) and the
integration notes (`integration.rst`). The vector format of the testbench is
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
