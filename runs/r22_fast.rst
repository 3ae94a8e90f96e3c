r22: the speed grade, from the 1.3 layout at 10.0 ns to the closing layout
==========================================================================

The trials that took the speed grade (release 1.4) from the 1.2 sources at
10.0 ns to the layout of its closing run, with ``make fast`` and its checks.
Each trial is a full run from synthesis to GDS (about five minutes at eight
threads). Slacks are setup at ss in functional mode on the extracted block,
with scan flops, clock gates, the built tree, OCV and uncertainty in, read
one corner a session as sign-off reads them.

The 1.3 layout at 10.0 ns
-------------------------

Timed at 10.0 ns as it stands, the 1.3 layout misses by 1.37 ns, with 714
endpoints below zero. The worst families::

    -1.372    u_correction.final_word -> u_decision.e_nibble
    -1.361    gen_lane[].u_lane.accumulator_sum -> score_raw
    -1.274    u_correction.b_product_carry -> c_final_leak
    -1.229    u_regs.hist_base -> u_histogram.score_excess
    -1.130    flag_ready -> u_flag_out.entry          (468 endpoints)
    -1.038    u_histogram.queue_head -> queue_count
    -1.015    u_correction.entry_word -> scan_out

These were repaired for 12.0 ns, not for 10.0 ns. The same sources
synthesized and placed at 10.0 ns (the compact flow with the fast
constraints) came out at -0.869 ns after the repairs at placement, -0.625
at global route and +0.017 ns on the extracted block, which is worth more
than any plan figure: the retiming was needed for margin, not for a
nanosecond.

Camera FIFO read data (SR3)
---------------------------

In the 1.3 layout the hold repair put delay cells on the FIFO's read data.
Timed in shift mode at ff, the worst hold path into
``u_cam_fifo.rd_data[22]`` runs from ``u_cam_fifo.entry[14][22]``
(``clk_cam``) through a ``clkdlybuf4s50_1`` and a ``dlygate4sd3_1``, 0.67
ns of delay, to the D pin of a ``clk_core`` scan flop, which is clocked
0.54 ns after the launching one::

    0.311    1.349 ^ hold63434/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
    0.357    1.706 ^ hold63978/X (sky130_fd_sc_hd__dlygate4sd3_1)
    0.000    1.706 ^ u_cam_fifo.rd_data[22]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxtp_2)
    0.674   slack (MET)

So the cause is shift mode and the ``clk_cam`` to ``clk_core`` pair, on D
pins that shift never loads. On the first fast placement (the compact flow
with the fast constraints, before the exception) ``rd_pointer`` to
``rd_data`` was at +0.016 ns, and the layout carried 412 delay cells. With
the shift constraints' exception (no hold check from registers to the scan
flops' D pins in shift) the next run carried 153, the read data was no
longer within 1.0 ns of the period, and the extracted setup slack rose from
+0.017 to +0.093 ns. A first form of the exception, ``-to`` the D pins
alone, also cut hold from the input ports, which sign-off's constrained
check refused (119 ports timed for setup with hold cut); ``-from
[all_registers]`` keeps the ports' hold checks. In the closing layout no
delay cell drives a read data pin, and the worst setup into the read data
is +2.63 ns.

Floorplan
---------

A first run with the compact floorplan script sized the core at 60% of the
grown netlist. The fast floorplan takes 1.3's outline from the record
instead. Its first form placed pins with ``place_pin``, which rounds a
pin's centre to the grid and moved the north edge's pins by 2 nm, and
global placement placed every pin again; the final form draws each pin's
recorded box and places the cells around fixed pins. The floorplan check
then finds the die, core, rows, nine macros, 256 pins and the grid as
recorded, at 60.3% utilization.

Spare pitch
-----------

The grid's cluster count does not fall steadily with the pitch, because
the macros' keep-outs take whole points:

===== ========== ==================================
pitch clusters   note
===== ========== ==================================
190   30 + 5     1.3's pitch, 0.8% of the cells
185   53
183   62
180   72
178   54
175   54
170   55 + 2     kept: 513 cells, 1.1% of the placed cells
===== ========== ==================================

Retiming
--------

The end-of-frame units and the units off that path were patched apart and
put together afterwards. What held and what did not:

* Left to synthesis, a restructured addition was built again as a ripple
  of full adders, and the same sources landed between +0.10 and +0.70 ns
  from run to run. Additions written as parallel-prefix networks with
  their levels kept held at +0.9 ns and more.
* A two-stage resolve in the lanes (11 and 10 bits) gave +0.22 ns; the
  kept prefix network in one cycle gave +3.6 ns, so no stage was added.
* The flag port with a plain multiplexer in front of every entry bit gave
  +0.04 and +0.005 ns, since hold repair made the port buffer a delay cell;
  the form kept forms every next value for a ready and a stalled port. A
  form that also folds the reset into the row fields reached +0.51 ns once
  but renames 207 flag registers in synthesis, and was not kept.
* The histogram queue's head as a register took its families from +0.15 to
  +1.6 ns; the valley's shifted offset and the weight store's registered
  ``lane_ready`` took theirs above +1.0 ns.

With the seven patches together the extracted block had every family at
+0.32 ns or more except the scan inputs.

Scan ports (SR2)
----------------

The scan inputs were the last paths below zero. Three things were tried in
turn; the third closed them.

======================================================= =============== ===========================================
trial                                                   scan input      what limited it
======================================================= =============== ===========================================
chain ends the flops nearest their pins, moved there    -0.054 ns       three hold buffers, 0.56 ns at ss
first flops without load enable                         -0.077 ns       hold buffers again, 0.53 ns at ss
port reference per corner, wires timed before the       -0.200 ns       the port buffer resized to a delay cell
constraints, scan input nets held from repair
the port buffers held too, hold given in the final ECO  +0.494 ns       (final: +0.322 ns worst of the block)
======================================================= =============== ===========================================

At ff the extracted hold slack of the scan inputs was 0.15 ns where the
repair had aimed at 0.05 ns. The flow, which loads both corners of both
modes, had taken the port budgets from a register that
``at_mean_arrival`` picked for all scenes from arrivals without wires: its
own view of the scan inputs was 0.2 ns worse than sign-off's at ss, and
the final stage stopped on ``func_ss setup -0.276`` where sign-off's view
read -0.077. The reference register is now picked per corner after the
wires are timed, and the scan input nets take their hold delay on the
extracted block: the final ECO round added 27 hold buffers (26 ``clkbuf_1``
and a ``clkbuf_2``) on the extracted wires, and the block closed at
+0.322 ns.

What is open
------------

The correlation check's stage margins fail on five endpoints of
``u_decision.table_p0_wdata``: the place and repair stages saw +1.5 to
+1.8 ns where the extracted block has +0.40 to +0.53 ns. A functional hold
path from ``u_valley_search.write_threshold`` (clocked 0.22 ns earlier at
ff) took a ``dlygate4sd3_1`` of 1.1 ns at ss at global route, on the D pin
that the setup path from ``u_regs.index`` shares. This is the weakness
that 1.3 noted at 170 um (hold cells on shared segments), and the
extracted hold slack there is +0.52 ns at ff, so the cell is more than
hold needs.
