r27: power of the speed grade, and the trials of release 1.5
============================================================

Release 1.4 draws 143.4 mW on the locked workload at the typical corner
(r25), against 128.2 mW for 1.3 at 83.3 MHz. Release 1.5 has to come within
128.0 mW, aiming at 120 mW. We measured where 1.4's power goes, gated the
SRAM clocks, and tried register gating by synthesis four ways.

Where the power goes in 1.4
---------------------------

``make power-breakdown`` on r25's sign-off folder. ``power_mw`` holds 54.0 mW
that ``[power.macro_mw]`` adds for the static IR check (6.0 mW on each of
the nine SRAMs), which no design change moves.

================================ =========
part                             mW
================================ =========
added for the IR check           54.00
SRAM views, nine macros          35.39
clock tree (layout)              17.70
``u_line_buffer``                8.75
repair buffers (layout)          8.35
``u_weight_store``               7.18
``u_decision``                   2.86
``u_cam_fifo``                   2.01
logic without a unit name        1.91
the rest                         5.25
total                            143.39
================================ =========

By class: internal 66.33, switching 22.93, leakage 0.14, clock 17.90,
sequential 25.83, combinational 10.27, macro 89.39 mW. The SRAM views give
every clock edge the same energy whether the port is selected or not (13.81
pJ for the 512x32 macro, 9.59 pJ for the 256x32, on each of both clock
pins), so a macro clocked every cycle costs 5.55 or 3.86 mW. ``make
sram-duty`` binds a monitor into each SRAM wrapper on the locked bench's
workload run (73,374 ``clk_core`` cycles in the simulator; the sign-off's
run is 80,184 cycles, with the same accesses and a longer idle tail):

=========================== ======== ======= ====== ====== =======
SRAM                        macro    p0|p1   p0     p1     duty
=========================== ======== ======= ====== ====== =======
``u_line_buffer.u_ram0``    256x32   3,300   3,018  1,370  4.50%
``u_line_buffer.u_ram1``    256x32   3,296   2,972  1,412  4.49%
``u_weight_store.u_bank*``  512x32   2,040   1,536  1,024  2.78%
``u_decision.u_site_table`` 256x32   1,280   256    1,024  1.74%
``u_histogram.u_hist0``     512x32   1,715   998    956    2.34%
``u_histogram.u_hist1``     512x32   1,713   982    940    2.33%
=========================== ======== ======= ====== ====== =======

The seven macros on the ungated clock drew 34.3 mW of the 35.4 mW for
accesses in 2 to 5% of the cycles.

SRAM clock gates
----------------

``fast_lp/patches/10_sram_clock_gates.patch``: one sdlclkp in each of the
seven SRAM wrappers, enabled by ``p0_en || p1_en`` and opened by
``test_enable``. The tree script takes these gates as leaf gates
(``::clock(leaf_gates)``, at e194028 in the compact script and since then in
``flow/fast_lp/clock_tree.tcl``): a copy of each stands at each of its
macro's two clock pins, which lie about 1 mm apart by wire, and hangs on the
main tree with no trunk feed. The tree builder counts the time behind a gate when it
balances, so the main tree took 766 buffers where 1.4's took 373, and the
latest sink stayed where it was.

A first version moved a leaf gate whose macro came last one branch level up
the tree. It moved four, and their long wires on the upper nets took every
other sink from 3.357 to 3.608 ns at the tree stage, so it was dropped once
the builder was seen to balance the gates on its own. With the copies as
plain sinks (trial ``build/lp_sram``, the same result as the layout that
``make fast-lp`` builds at e194028):

=============================================== ============= ==============
figure                                          1.4 (r25)     SRAM gates
=============================================== ============= ==============
``power_mw``                                    143.39        100.10
SRAM views                                      35.39         2.16
standard cells                                  54.00         43.95
clock class                                     17.90         18.02
combinational class                             10.27         1.22
clk_core insertion at ss, flow's extraction     3.448         3.419
skew at ss                                      0.482         0.391
setup at ss, flow's extraction                  +0.166        +0.069
hold at ff, flow's extraction                   +0.066        +0.061
=============================================== ============= ==============

The power figure is from ``signoff run --only power`` on the trial's layout
(``build/trials/power_lp_sram``, 537 s). Besides the macros' own clock power,
the standard cells fell by 10 mW, nearly all of it in the combinational
class and the repair buffers behind the SRAM outputs (8.35 to 0.86 mW). In
1.4's activity run the read data and the logic behind them moved on nearly
every cycle, since the SRAM model makes its read data unknown after an edge
without a read. A gated macro's read data stay as they were.

Register gating by synthesis
----------------------------

``make fast-lp-gating-activity`` counts, on the workload run, the cycles in
which each enable of the units without a gate is on. Four groups load in
0.4 to 0.5% of cycles: the weight store's words (896 bits, 28 enables), the
line buffer's slots (512 bits, 16), windows (640, 4) and fifth columns
(160, 4); ``flow/fast_lp/trials/register_gating.txt`` gives each group's
estimate, 10.9 mW in all net of the gates and their feeds. Synthesis
inferred 52 gates over 2,208 bits, and with their test enables tied to
``scan_mode`` sign-off's ``rtl`` and ``equiv`` checks passed on that netlist
(on an unplaced DEF, in a scratch configuration). The flag buffer and the
camera FIFO's read side stayed out of the list, as their enables come from
``flag_ready`` and a crossing.

No way of hanging 52 gates on the tree kept the insertion limit. Each trial
ran to the tree stage; its figure is the tree script's latest sink on the
placement estimate, which for 1.4 read 3.358 ns against 3.448 ns extracted.

====================================================== =================
trial                                                  latest sink (ns)
====================================================== =================
SRAM gates only (kept)                                 3.370
gates as leaf gates, trees below them                  4.190
gates as leaf gates, 24 registers a copy               3.887
a trunk feed for each gate (``LP_REGISTER_GATING=1``)  3.670
neighbouring gates sharing a feed, 17 feeds            3.713
weight store words only, shared feeds                  3.762
====================================================== =================

As leaf gates with trees of their own, the gated branches were 0.5 to 0.7 ns
deep and the builder held the whole main tree back to them (ten levels, 445
buffers). Driving 24 registers a copy directly left 385 ps slew at the
registers and the same effect. With a feed each, 164 feeds loaded the
trunk's end and delayed every sink by 0.3 ns, and shared feeds only moved
that spread into the feed groups (0.6 ns within one group). Register gating
was therefore not adopted. The trial stays runnable (``make fast-lp
LP_REGISTER_GATING=1`` with an ``LP_DIR`` of its own), and the scripts of the
leaf and shared-feed variants were not kept.

Mutants on the 1.5 sources
--------------------------

``signoff run signoff/himalia_scl_fast_lp.toml --only
lock,design,bench,mutants,coverage`` before the first layout: bench 17 of
17, coverage pass, mutants 26 of 30 and 15 of 20 in control logic. The
survivors are four of 1.4's five in the draw of all logic (``scl_sync.sv:13``,
the weight store's ``tag_valid`` write address, ``return_here[21]``, the
line buffer's ``waiting_weights``) and five of 1.4's six in control logic;
1.4's ``flush`` stuck at 0 in ``u_line_buffer.ram_p0_addr`` is now set aside
by rule (it only changes an idle SRAM's address) and redrawn, and the
redrawn mutant was caught.

Not tried
---------

The flow's own power measures (a shorter trunk, smaller tree buffers, power
recovery in sizing) and data gating of unit inputs were not tried: with the
SRAM gates the block already stood 28 mW under the goal and 20 mW under the
aim, and the clock tree is where the insertion limit binds.
