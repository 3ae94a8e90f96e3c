r17: closing run of release 1.2
===============================

The closing run of the 1.2 configuration, ``signoff run
signoff/himalia_scl_1_2.toml --record``, on the layout that ``make eco12``
built at commit 23cb903 (the stage of 0ee8286 with the bench patch taken in).
It ended SIGNOFF OPEN with every check passing but the mutant score, which
stands under its 'tool:' row::

    PASS  frozen       7 of 7 items passed, 248 s
    PASS  electrical   19 of 19 items passed, 597 s
    PASS  slack        36 of 36 items passed, 599 s
    PASS  bench        17 of 17 items passed, 616 s
    PASS  equiv        6 of 6 items passed, 776 s
    PASS  rtl          7 of 7 items passed, 868 s
    PASS  lvs          11 of 11 items passed, 885 s
    PASS  gatesim      24 of 24 items passed, 1134 s
    OPEN  mutants      1 of 2 items passed, 1149 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  drc          3 of 3 items passed, 1621 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN himalia_scl_1_2 (not signed off): 29 passed; open: mutants

The stage
---------

``make eco12`` takes 1 min 16 s from the 1.1 database. Its plan
(``build/eco12/plan.rpt``) changes the D input of four read data registers:

======================== ============================================== ===========
register                 select term (1.1 register outputs)             new value
======================== ============================================== ===========
``u_regs.rsp_rdata[0]``  index 0, state bits 1 and 2 low                0
``u_regs.rsp_rdata[1]``  the same                                       1
``u_regs.rsp_rdata[4]``  the same                                       1
``u_regs.rsp_rdata[2]``  index 8, state REGISTER                        busy register
======================== ============================================== ===========

State bit 0 drops out of the first term because the flop's enable is low in
the other states where it would matter. 18 spare cells carry the change
(4 mux2, 2 nand2, 1 nor2, 1 o21ai and 1 a21oi with their first two inputs
joined, 4 inv_2 as two buffers, 5 buf_4), with the high outputs of two tie
cells; ``doc/integration.rst`` lists them by cluster. The budget check of
the plan and the stage's own extraction agree: no slew, capacitance or
fanout fault, 0 routing and 0 antenna violations. 36 nets were routed and
one tie net lost its last load, 37 nets in all, which is the goal. Of the 17
1.1 nets that the patch taps, those that only gained a pin kept their 1.1
wiring, which the router extended.

Figures against 1.1
-------------------

====================================== ======================= =======================
figure                                 1.1 (r14)               1.2 (r17)
====================================== ======================= =======================
setup, func ss                         +0.540 ns               +0.539 ns
worst setup path                       ``u_regs.hist_base[1]`` ``u_regs.hist_base[1]``
                                       to ``u_histogram.``     to ``u_histogram.``
                                       ``score_excess[0][20]`` ``score_excess[0][20]``
hold, func ff                          +0.051 ns               +0.051 ns
worst hold path                        ``cam_data[43]`` to     the same
                                       ``u_cam_in.``
                                       ``beat_data[43]``
clk_core skew, ss (own check)          0.584 ns                0.583 ns
clk_core insertion, ss (own check)     2.678 to 3.262 ns       2.678 to 3.262 ns
SRAM pin slews, data, address, clock   0.183, 0.169, 0.213 ns  0.183, 0.169, 0.213 ns
placed cells                           38,938                  38,938
cells added, removed, moved, resized   1,175, 120, 0, 0        0, 0, 0, 0
nets rerouted                          no goal                 37
IR drop, VDD and VSS                   0.36%                   0.34%, 0.36%
power on the workload, tt              124.3 mW                124.4 mW
coverage, lines and branches           99.5%, 99.3%            99.5%, 99.5%
mutants, all and control               25 of 30, 15 of 20      25 of 30, 15 of 20
====================================== ======================= =======================

``[frozen]`` passes with base layers, clock tree, pins, pin order and
outline kept, and via4 and met5 unchanged. The command's ``layers`` key
names layers that must not change, so the change's own masks (li1, mcon,
met1, via, met2, via2, met3, via3 and met4) are not listed there; the
stage's splice report gives them. The project's checks ran on the same
layout: clock tree passed (skew 0.583 ns at ss, 0.292 at tt, 0.179 at ff,
8,950 sinks), SRAM pin slews passed, and the scan shift through the 1.1
chain record passed (9,711 flops, 9,777 bits, 0 wrong).

Mutants
-------

The 1.2 RTL did not move the draw: the 30 mutants and 20 control mutants are
those of the 1.1 runs, at lines shifted by the new code, with the same
verdicts (compared line by line with the list of the last 1.1 run). None falls in the lines
that 1.2 changed. The five survivors are 1.0's, the weight-store mutant at
``scl_weight_store.sv:440`` among them, whose proof ran out of the command's
fixed CPU limit in this run, so the row ends OPEN (``make mutant-proof``
stands in). Two mutants were set aside by the command, as in 1.1
(``u_line_buffer.u_ram0.macro_csb0`` stuck at 0 and a flush condition of
``u_line_buffer``).

What was not checked
--------------------

The bench's clear sweep never lands a clear in the one-cycle NEXT state,
and it cannot tell a ``valley_busy`` stuck at 0 from the right one by the
two reads of the site table, because the search's write lands within two
cycles of its decision, before the first poll returns; the bit's "1 while
enabled" check catches that copy instead. The 5,000-cycle bound after a
clear was checked only under light load (the longest poll took 52 cycles).
A saturated ``IMAGE_COUNT`` is left to ``make last-totals-proof``.
