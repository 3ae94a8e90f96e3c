Himalia-SCL integration notes
=============================

Himalia-SCL is delivered as one hard block, ``himalia_scl``, on sky130hd, with
its nine SRAM macros inside. Its behaviour at the ports is specified in the
Himalia-SCL interface, and its floorplan and clocking are in the Himalia-SCL
design plan. These notes list what the chip must provide and what it gets.

Release 1.1 is the 1.0 block with an ECO: the ``LAST_TOTALS`` register, a
fix of ``ahb_hrdata`` on a transfer that a core reset ends, and 50 clusters
of spare cells (see Release 1.1 below). Release 1.2 is the 1.1 block with a
metal-only ECO on those spares: the revision in ``ID`` and
``STATUS.valley_busy`` (see Release 1.2). Its die, pins, pin order and every
1.0 cell are those of 1.0. Figures measured on the 1.0 layout are marked
"r12 layout" and still hold for 1.1 except where Release 1.1 gives a new
one. Sign-off figures name their run. Release 1.3 is the compact derivative:
the 1.2 design laid out again in a smaller die, with the same ports, clocks,
registers and budgets but its own outline, pin places, power straps, clock
tree and spare cells (see Release 1.3). Release 1.4 is the speed grade: the
compact block with ``clk_core`` at 100 MHz, in 1.3's die, pins and power
pins (see Release 1.4). Release 1.5 is the speed grade with its SRAM
clocks gated, in the same outline (see Release 1.5), and release 1.6 is
1.5's design at 83.3 MHz in 1.2's outline, die, pins and power pins, with
1.6.1 the same with two port faults mended (see Release 1.6 and 1.6.1). A
chip takes one of them: 1.2 or 1.6.1 at the base outline, or 1.3, 1.4 or
1.5 at the compact one. Every release before 1.6.1 carries the two port
faults.

Ports
-----

The die is 3083.38 x 2064.48 um, with a core of 3063.14 x 2042.72 um. Signal
pins sit on the die edge, on met3 on the west and east edges (0.8 x 0.3 um,
at least 1.36 um apart) and on met2 on the north and south edges
(0.14 x 0.485 um, at least 0.92 um apart).

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - edge
     - ports
     - clock
     - external budget
   * - west, y 1032.58 to 1250.18 um
     - ``cam_valid``, ``cam_ready`` (out), ``cam_data[63:0]``, ``cam_sof``,
       ``cam_eol``, ``cam_image``, ``clk_cam``, ``rst_cam_n``
     - ``clk_cam``
     - 6.4 ns
   * - east, y 1273.30 to 1410.66 um, between the site-table and upper
       histogram macros
     - ``flag_valid`` (out), ``flag_ready``, ``flag_data[63:0]`` (out),
       ``flag_row[3:0]`` (out), ``flag_image`` (out)
     - ``clk_core``
     - 6.0 ns
   * - north, x 1027.87 to 1900.03 um
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hreadyout`` (out), ``ahb_hresp`` (out),
       ``ahb_hrdata[31:0]`` (out), ``hclk``, ``hresetn``
     - ``hclk``
     - 9.0 ns
   * - south, x 98.67 and 99.59 um, near the southwest corner
     - ``rst_core_n``, ``clk_core``
     -
     -
   * - south, x 1027.87 to 2055.51 um
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
       (out)
     - see Scan
     - 8.0 ns

Every output leaves from a register. ``ahb_htrans[0]`` is not read, because a
slave of single transfers treats SEQ like NONSEQ and BUSY like IDLE.

Pin order
^^^^^^^^^

The floorplan gives each group a stretch of its edge (the middle third of the
west, north and south edges, the gap between the site-table and upper
histogram macros less 40 um at each end on the east, and 40 to 100 um from
the west end of the south edge for ``clk_core`` and ``rst_core_n``). The
placer then orders the pins within that stretch by wire length, so bus bits
are not in sequence. The tables give the order in the r12 layout, south to
north on the west and east edges and west to east on the north and south
edges. Bits of one bus are written together where they meet along the edge.
The LEF view has the exact shapes.

West edge, met3:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - y (um)
     - pins, in order
   * - 1032.58
     - ``clk_cam``
   * - 1042.10
     - ``rst_cam_n``
   * - 1072.02 to 1081.54
     - ``cam_image``, ``cam_eol``
   * - 1130.50 to 1250.18
     - ``cam_valid``, ``cam_ready`` (out), ``cam_data[33, 1, 48, 17, 32, 16, 49, 0, 8, 34, 18, 50, 2, 35, 3, 51, 19]``, ``cam_sof``, ``cam_data[4, 36, 20, 52, 7, 40, 37, 39, 9, 41, 47, 63, 24, 61, 56, 38, 23, 15, 55, 31, 30, 14, 10, 28, 58, 59, 54, 60, 21, 29, 22, 43, 12, 27, 11, 44, 46, 6, 62, 13, 45, 42, 25, 5, 53, 26, 57]``

North edge, met2:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - x (um)
     - pins, in order
   * - 1027.87
     - ``ahb_htrans[0]``
   * - 1290.99 to 1292.83
     - ``ahb_hwdata[22, 23, 25]``
   * - 1304.79
     - ``ahb_hwdata[30]``
   * - 1430.83
     - ``ahb_hwdata[26]``
   * - 1483.27 to 1528.35
     - ``ahb_hwdata[7, 28, 27, 9, 10]``, ``ahb_haddr[7, 6, 9]``, ``ahb_hwdata[11]``, ``ahb_haddr[8]``, ``ahb_hwdata[31, 14, 15, 29, 8, 13, 20, 12, 6, 24]``
   * - 1539.39 to 1568.83
     - ``ahb_haddr[11, 12]``, ``ahb_hwdata[3]``, ``ahb_haddr[10]``, ``ahb_hrdata[4, 29]`` (out), ``ahb_haddr[13]``, ``ahb_hwdata[21]``, ``ahb_haddr[15, 14]``, ``ahb_hrdata[17]`` (out), ``ahb_hwdata[2, 5]``, ``ahb_hsize[0, 1]``, ``ahb_hwdata[1, 18]``
   * - 1569.75
     - ``hresetn``
   * - 1571.59 to 1586.31
     - ``ahb_hwdata[17]``, ``ahb_hrdata[28]`` (out), ``ahb_hwdata[4]``, ``ahb_haddr[1]``, ``ahb_hsize[2]``, ``ahb_haddr[2]``, ``ahb_hready``, ``ahb_hsel``, ``ahb_haddr[3]``, ``ahb_hwrite``, ``ahb_htrans[1]``, ``ahb_haddr[5]``, ``ahb_hreadyout`` (out), ``ahb_haddr[0, 4]``, ``ahb_hwdata[0]``, ``ahb_hresp`` (out)
   * - 1589.07
     - ``hclk``
   * - 1591.83 to 1594.59
     - ``ahb_hwdata[16]``, ``ahb_hrdata[15]`` (out), ``ahb_hwdata[19]``
   * - 1647.95
     - ``ahb_hrdata[2]`` (out)
   * - 1686.59 to 1704.99
     - ``ahb_hrdata[22, 23, 7, 9, 5]`` (out)
   * - 1727.99 to 1735.35
     - ``ahb_hrdata[18, 27]`` (out)
   * - 1746.39 to 1749.15
     - ``ahb_hrdata[3, 31]`` (out)
   * - 1768.47
     - ``ahb_hrdata[14]`` (out)
   * - 1784.11 to 1796.99
     - ``ahb_hrdata[26, 21, 8, 20]`` (out)
   * - 1814.47 to 1821.83
     - ``ahb_hrdata[13, 11]`` (out)
   * - 1835.63 to 1841.15
     - ``ahb_hrdata[16, 0, 12]`` (out)
   * - 1853.11
     - ``ahb_hrdata[19]`` (out)
   * - 1865.99 to 1877.95
     - ``ahb_hrdata[6, 10, 25]`` (out)
   * - 1891.75 to 1900.03
     - ``ahb_hrdata[1, 24, 30]`` (out)

East edge, met3:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - y (um)
     - pins, in order
   * - 1273.30 to 1410.66
     - ``flag_valid`` (out), ``flag_image`` (out), ``flag_row[3, 2]`` (out), ``flag_ready``, ``flag_row[0, 1]`` (out), ``flag_data[55, 53, 52, 54, 59, 28, 30, 57, 31, 58, 50, 56, 48, 49, 51, 29, 44, 46, 45, 61, 47, 60, 18, 16, 63, 62, 17, 19, 37, 25, 39, 26, 38, 36, 8, 27, 24, 22, 11, 10, 20, 9, 23, 21, 5, 6, 4, 13, 33, 7, 35, 15, 42, 41, 12, 40, 1, 3, 34, 0, 32, 2, 43, 14]`` (out)

South edge, met2:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - x (um)
     - pins, in order
   * - 98.67
     - ``rst_core_n``
   * - 99.59
     - ``clk_core``
   * - 1027.87 to 1028.79
     - ``scan_in[0, 1]``
   * - 1470.39
     - ``scan_en``
   * - 1534.79 to 1544.91
     - ``scan_out[6, 7, 3, 2, 1, 5, 0, 4]`` (out)
   * - 2045.39 to 2055.51
     - ``scan_in[2, 3, 4, 5, 6, 7]``, ``scan_mode``

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 20 20

   * - clock
     - period
     - setup uncertainty
     - hold uncertainty
     - scan shift
   * - ``clk_core``
     - 12.0 ns (83.3 MHz)
     - 0.36 ns
     - 0.05 ns
     - 40.0 ns
   * - ``clk_cam``
     - 16.0 ns (62.5 MHz)
     - 0.5 ns
     - 0.05 ns
     - 40.0 ns
   * - ``hclk``
     - 20.0 ns (50 MHz)
     - 0.6 ns
     - 0.05 ns
     - 40.0 ns

The three clocks are asynchronous to each other, and every crossing between
them is made inside the block. Sign-off times setup and hold at ss (1.60 V,
100 C), tt and ff, with 5% OCV on cells and wires.

The external budget in the port table is the chip's share of the period. The
chip may use up to that time from its launching edge to an input pin, or from
an output pin to its capturing flop, setup included. The minimum delay is 0 ns
on both, for hold. The block's own hold margin behind that minimum is small
at the camera inputs, where the worst hold path of run r12 starts
(``cam_data[43]``, +0.051 ns at ff). The budgets are referred to the mean arrival of the clock
at the block's port registers, so the chip's clock tree must be balanced
against the block's own insertion delay, given below. The block assumes
inputs driven by a ``sky130_fd_sc_hd__buf_4`` and a load of 15 fF on every
output, or 40 fF on the ``flag_*`` outputs, which cross the die to the
rearrangement controller.

Clock insertion delay
^^^^^^^^^^^^^^^^^^^^^

The specification limits the ``clk_core`` insertion delay to 3.5 ns and its
skew to 0.6 ns over all sinks, the 18 SRAM clock pins included. The table
gives the delay from the ``clk_core`` pin to its 8,901 sinks (8,883
registers and latches and the 18 SRAM clock pins) in the r12 layout. It was
timed with OpenROAD on the final DEF and the flow's extraction of each corner
(``build/flow/final/himalia_scl.<corner>.spef``), one corner per session, with
``constraints/func.sdc`` and propagated clocks. The first three columns take
an ideal edge at the pin, with the ``set_driving_cell`` lines removed, as in
the Liberty views. The early minimum and late maximum include the 5% OCV
derate, and the mean is taken midway between early and late. The last
column is the clock-tree check (``make clock-check``, run r12), which keeps
the ``buf_4`` driver of the SDC on the clock port. Its skew at ss, 0.596 ns,
is 4 ps inside the limit.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 18 32

   * - corner
     - early minimum (ns)
     - mean (ns)
     - late maximum (ns)
     - clock-tree check, ``buf_4`` driver, late (ns)
   * - ss_100C_1v60
     - 2.18
     - 2.57
     - 3.01
     - 2.66 to 3.26, skew 0.596
   * - tt_025C_1v80
     - 1.24
     - 1.45
     - 1.66
     - 1.52 to 1.80, skew 0.285
   * - ff_n40C_1v95
     - 0.85
     - 0.99
     - 1.12
     - 1.04 to 1.21, skew 0.175

The Liberty views carry the same tree without the derate, as
``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_core`` against
the input transition. At a 0 ns transition the rising edge gives 2.30 to
2.87 ns at ss, 1.31 to 1.58 ns at tt and 0.90 to 1.06 ns at ff (r12 layout).
A slower edge at the pin adds to these, up to 0.39 ns at ss for a 1 ns
transition. The port budgets refer to sign-off's mean arrival at the 297
``clk_core`` port registers, with the ``buf_4`` driver: 2.87 ns at ss, 1.63 ns
at tt and 1.11 ns at ff (run r12). For the other clocks the same mean is
1.31 ns (``clk_cam``) and 1.49 ns (``hclk``) at ss.

Resets
------

The three resets are active low and may be asserted alone or together, in any
order. Each reset pin is sampled by a chain of flops in its own clock, so
both its assertion and its release act inside the block only after that
synchronizer. No flop has an asynchronous reset pin, and every flop is reset
synchronously. The pin itself may change at any time relative to the clocks,
but all three clocks must run throughout every reset and until the block is
out of it.

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - pin
     - minimum low
     - acts after
     - covers
   * - ``rst_core_n``
     - 200 ns
     - 9 ``clk_core`` edges
     - 108 ns in its own domain and three ``hclk`` cycles (60 ns)
   * - ``rst_cam_n``
     - 150 ns
     - 5 ``clk_cam`` edges
     - 80 ns and three ``clk_core`` cycles (36 ns)
   * - ``hresetn``
     - 150 ns
     - 4 ``hclk`` edges
     - 80 ns and three ``clk_core`` cycles (36 ns)

The derivation of the minimums is given in the Himalia-SCL design plan,
section Resets. A shorter pulse may have no effect, or a partial one.

A typical power-up sequence is as follows:

#. Start all three clocks, and hold all three resets low.
#. Keep ``rst_core_n`` low for at least 200 ns, and ``rst_cam_n`` and
   ``hresetn`` for at least 150 ns, all counted with the clocks running.
#. Release the resets, in any order.
#. Start AHB transfers from the fifth ``hclk`` rising edge after ``hresetn``
   rises, and no earlier than 400 ns after ``rst_core_n`` rises, because an
   earlier transfer may get ERROR.
#. Send images once ``cam_ready`` is high, which is within 1 us of the last
   of ``rst_core_n`` and ``rst_cam_n`` rising.

The fifth-edge count assumes ``hresetn`` is released shortly after an
``hclk`` rising edge, as an AHB reset controller does. A release inside the
setup window of an edge can be seen one edge later, so a system that releases
``hresetn`` asynchronously should wait for the sixth edge. What each reset
clears, and when the ports work again after a reset alone, is given in the
Himalia-SCL interface, section Resets.

The constraints give each reset pin a 12.0 ns maximum delay to its first
flops and no hold check. The chip needs no timing relation between a reset
and any clock.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, for the chip's 1.8 V core
supply. Inside, the standard cells' ``VPWR`` and ``VPB`` and the macros'
``vccd1`` connect to ``VDD``, and ``VGND``, ``VNB`` and the macros' ``vssd1``
to ``VSS``. The cell rails are on met1 (0.48 um), with straps on met4
(vertical, 1.6 um wide at a 27.14 um pitch) and met5 (horizontal, 1.6 um wide
at a 27.2 um pitch for each net). Met5 is shared with the chip.

The block's met5 straps are its supply pins. There are 75 for each net, each
running from x = 10.12 to 3073.26 um. ``VSS`` straps are centred at
y = 24.48 + 27.2 k um and ``VDD`` straps at y = 38.08 + 27.2 k um
(k = 0 to 74), so the last ones are at 2037.28 and 2050.88 um. The chip
continues its met5 grid across the block on these straps and connects to
every strap at both ends. The LEF view obstructs every layer up to met5 over
the whole die, so the chip routes no signals over the block.

Static IR drop was signed off with the straps fed as the chip feeds them. The
feed points (``signoff/himalia_scl.base_power.toml``, section ``[power]``) are both ends
of every strap, at x = 20.00 um and x = 3050.00 um, 150 points for each net.
They sit a little inside the strap ends so that a small change of the outline
keeps them on the straps. With every SRAM taken at its own power on the
workload plus 6 mW, about 9.3 mW each on average, the drop is 0.34%
on ``VDD`` and 0.36% on ``VSS`` (6.45 mV), both worst at the W1 weight bank
(``u_weight_store.u_bank1.u_macro``), against a limit of 3% from the met5
pins (run r12). The chip's own drop down to those pins adds to it and must
fit in the chip's share of the supply budget.

The block's power on the workload run is 124 mW at the typical corner (run
r12). That figure holds 54.0 mW that sign-off adds for the IR check, 6.0 mW
on each of the nine SRAMs (``[power.macro_mw]`` of the sign-off
configuration), and no design change moves it. Of the rest, the SRAMs' own
views give about 29 mW and the standard cells about 41 mW. The SRAM figures
are estimates, since the SRAMs have typical views only, and the 6 mW is the
margin that the IR check keeps over them.

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - port
     - dir
     - use
   * - ``scan_en``
     - in
     - shift enable, 0 in functional operation
   * - ``scan_mode``
     - in
     - test mode, opens every clock gate, 0 in functional operation
   * - ``scan_in[7:0]``
     - in
     - chain inputs, chain i starts at ``scan_in[i]``
   * - ``scan_out[7:0]``
     - out
     - chain outputs, chain i ends at ``scan_out[i]``

The flow stitches the 9,662 flops into eight chains of 1,207 or 1,208 flops
(``flow/scan_stitch.tcl``). Each chain starts and ends in ``clk_core`` and
carries an eighth of the ``clk_cam`` and ``hclk`` flops in between, so it
passes from ``clk_core`` to ``clk_cam`` to ``hclk`` and back to ``clk_core``,
with a lockup latch at each change (24 in all in the r12 layout). The chain
order is in the netlist and in ``build/flow/reports/stitch.chains.tsv``. The
inversions along a chain depend on the layout. The r11 layout had an even
number in every chain and the r12 layout has none, so a pattern generator
must trace the chains from the netlist of the layout it tests. The macros are
not in the chains. The weights and the site table can be written and read
back over AHB, and the histograms cleared and read.

Shift runs at 25 MHz (40 ns) with ``scan_en`` and ``scan_mode`` held high
(``constraints/shift.sdc``). All three clock ports must be driven from one
shift clock, since the mode times them as edges of one source and the
lockup latches absorb the difference between the trees. Any skew that the
chip adds between the three clock pins is not covered by the block's
sign-off. Every port has an 8.0 ns input and output budget in shift, and
``scan_in`` and ``scan_out`` are timed against ``clk_core``. In the
functional mode ``scan_en`` and ``scan_mode`` are held at 0 by case
analysis, and the chip must hold them low.

``checks/scan_chains.tcl`` traces every chain from its ``scan_in`` port to
its ``scan_out`` port on the final DEF, and a simulation of the netlist shifts
through every chain (``make scan-check``). In run r12 the eight chains held
all 9,662 scan flops, and 9,730 bits were shifted with 0 wrong. Shift is the
only test mode that is timed, with +9.47 ns of setup slack at ss and
+0.051 ns of hold at ff (run r12). The chains exist only in the layout, so
``scan_out`` is 0 in the RTL and a chip simulation with the RTL sees no
chains.

SRAM timing
-----------

The kit has typical Liberty views only for the SRAM macros, and the flow
uses them at every corner. The constraints therefore give the SRAM cells
twice the derate of the standard cells, 0.90 early and 1.10 late against
0.95 and 1.05 (``constraints/func.sdc``, ``constraints/shift.sdc``). Every
figure in these notes and in the Liberty views that involves a path through
an SRAM is an estimate, and so are the SRAMs' power and IR figures.

The SRAM views are also characterised for input slews up to 0.04 ns only, so
every figure through the macros is extrapolated beyond their tables. The
run-time SRAM views give every SRAM input pin a slew limit to bound that
extrapolation: 0.30 ns on the data, address and control pins and 0.25 ns on
the clock pins (``flow/settings/sram_pins.tcl``). Timing repair holds these
limits. ``make sram-slew-check`` (``checks/sram_pin_slew.tcl``) times the final
layout at ss in both modes with the flow's extraction, reports the worst slew
of each pin group and fails on any pin above its limit. Its bad case
(``tests/cases/sram_slew_bad``) weakens the drivers of the address and
``clk1`` pins of one histogram SRAM, and the check then fails on both. In run
r12 the worst slews were the same in the functional and shift modes:

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 16 46

   * - pin group
     - pins
     - limit (ns)
     - worst at ss (ns)
     - worst pin
   * - ``addr0``
     - 78
     - 0.30
     - 0.150
     - ``u_histogram.u_hist0.u_macro/addr0[0]``
   * - ``addr1``
     - 78
     - 0.30
     - 0.169
     - ``u_line_buffer.u_ram1.u_macro/addr1[3]``
   * - ``clk0``
     - 9
     - 0.25
     - 0.212
     - ``u_weight_store.u_bank1.u_macro/clk0``
   * - ``clk1``
     - 9
     - 0.25
     - 0.146
     - ``u_decision.u_site_table.u_macro/clk1``
   * - ``csb0``
     - 9
     - 0.30
     - 0.154
     - ``u_line_buffer.u_ram1.u_macro/csb0``
   * - ``csb1``
     - 9
     - 0.30
     - 0.115
     - ``u_weight_store.u_bank2.u_macro/csb1``
   * - ``din0``
     - 288
     - 0.30
     - 0.183
     - ``u_histogram.u_hist0.u_macro/din0[6]``
   * - ``web0``
     - 9
     - 0.30
     - 0.117
     - ``u_weight_store.u_bank1.u_macro/web0``
   * - ``wmask0``
     - 36
     - 0.30
     - 0.166
     - ``u_histogram.u_hist1.u_macro/wmask0[3]``

Hand-off views
--------------

The block is handed to the chip as the views below. All of them are written
from the routed database of the final stage, and they go to
``build/handoff/``. ``make handoff`` builds them, and the layout before them,
from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - file
     - corner or mode
     - contents
   * - ``himalia_scl.gds``
     -
     - the routed block merged with the kit's cell and SRAM layouts, with
       every pin shape on its drawing datatype (20) as well as on the pin
       datatype (16)
   * - ``himalia_scl.lef``
     -
     - outline, signal pins on met2 and met3, the met5 straps as the supply
       pins, and obstructions over the whole die on every layer up to met5
   * - ``himalia_scl_<corner>.lib``
     - ``ss_100C_1v60``, ``tt_025C_1v80``, ``ff_n40C_1v95``
     - the block as one cell in functional mode: input setup and hold, clock
       to output, clock tree delays, minimum periods, pin loads and limits
   * - ``himalia_scl.v``
     -
     - the routed netlist with its scan chains and the supply connections of
       every cell and SRAM, without fill and tap cells
   * - ``himalia_scl_<corner>.spef``
     - the same three corners
     - the flow's own extraction, with the kit's max, nominal and min rules
   * - ``himalia_scl_<mode>.sdc``
     - ``func``, ``shift``
     - the constraints of each mode as the block was closed, with propagated
       clocks and the reference pins that the port budgets resolved to

The supply pins are named ``VDD`` and ``VSS`` in every view. A top that is
routed to the GDS reads only the drawing datatype on sky130, so a wire can
stop short of a pin that is drawn on datatype 16 alone. That is why the pins
are on both.

Each Liberty view is written in a session that loads only its own corner's
cell library, from ``constraints/func.sdc`` with the ``set_driving_cell``
lines taken out at build time. A view written with other corners loaded can
take another corner's clock latency or voltage, and a driving cell on the
clock ports would be counted into every arc. The views carry no OCV derate.
Scan shift has no Liberty view. The chip times it on the netlist with the
``shift`` SDC and the SPEF.

In the r12 layout ``flag_valid`` leaves the block 3.61 ns after ``clk_core``
at ss, 1.99 ns at tt and 1.32 ns at ff, at a 0 ns clock transition and the
smallest load in the tables. At the 40 fF that the constraints assume it is
3.83, 2.12 and 1.42 ns.

``make handoff-check`` reads every view, fails on any file that it can't
parse, and compares:

* that every view is present and not empty,
* the LEF pins, each Liberty view's pins and buses, the netlist ports and the
  SPEF ports with the ports of ``rtl/himalia_scl.sv``, by name, direction
  and bus width (the netlist also has the supply ports),
* the LEF size, and the GDS outline, with the die of the final DEF,
* each Liberty view's library name, ``nom_voltage`` and ``nom_temperature``
  with its corner name, and its clock-to-output on every output with the
  slower corners, which must be strictly larger,
* the GDS pin shapes with their drawing copies, and the GDS pin labels with
  the LEF pins,
* the netlist for fill and tap cells and for supply connections,
* the clocks and periods of each mode's SDC with ``constraints/<mode>.sdc``.

A fast view with the slow view's clock-to-output is the sign of a view
written with several corners loaded. ``make handoff-check-bad`` runs the
check on a corrupted copy of the views (a renamed pin, the slow Liberty view
over the fast one, a bus one bit short, a wider outline, an empty SPEF and a
missing SDC, among others) and requires every expected finding. The check
passed on the views of run r12. The bad case missed its die-size finding in
that run, because the expected line still held the r11 die width. That line
no longer holds the figure, and the bad case then gave all 16 expected
findings on the r12 views.

Release 1.1
-----------

Nothing changes at the ports. The new register is read-only at 0x34, and a
write to it gets ERROR (Himalia-SCL interface, Registers and Image totals).
1.0 also loaded ``ahb_hrdata`` at the end of a transfer that a core reset
ended with ERROR, if the core's acknowledge came in the same cycle, which
the specification does not allow. 1.1 leaves it as it was. Software that
reads ``ahb_hrdata`` only after an OKAY sees no difference.

``make handoff`` builds the views of the 1.1 layout into ``build/handoff/``,
and ``make handoff RELEASE=1.0`` those of 1.0 into ``build/handoff_1.0/``.
The ECO left every 1.0 cell in place at its size (the ``frozen`` check of
``signoff/himalia_scl_eco.toml``), added 1,175 cells and removed 120, and
rerouted the nets that they touch. The figures that changed are:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - 1.0 (run r12)
     - 1.1 (run r14)
   * - worst setup slack at ss
     - +0.615 ns
     - +0.540 ns (``u_regs.hist_base[1]`` to
       ``u_histogram.score_excess[0][20]``)
   * - worst hold slack at ff
     - +0.051 ns
     - +0.051 ns
   * - clk_core insertion delay at ss, sinks
     - 2.663 to 3.260 ns, 8,901
     - 2.678 to 3.262 ns, 8,950
   * - clk_core skew at ss, tt, ff
     - 0.596, 0.285, 0.175 ns
     - 0.584, 0.292, 0.179 ns
   * - scan flops and chain lengths
     - 9,662 in 1,207 and 1,208
     - 9,711 in 1,213 and 1,214
   * - worst SRAM clock pin slew at ss
     - 0.212 ns
     - 0.213 ns

The 49 new flops hang on 18 leaves of the clk_core tree, and each chain that
got new flops now ends on them, in front of its ``scan_out`` buffer. The
chain order is in ``build/eco/flow/reports/stitch.chains.tsv``, which a
pattern generator must read instead of the 1.0 record.

Spare cells
^^^^^^^^^^^

The 1.1 layout holds 50 clusters of spare cells for later metal-only
changes, each with two ``inv_2`` and one each of ``buf_4``, ``nand2_2``,
``nor2_2``, ``a21oi_2``, ``o21ai_2`` and ``mux2_2``, their inputs tied low
by the cluster's ``conb_1``. The cells are named ``spare_N_KIND_M`` and the
tie cell ``spare_N_tie``. There are no spare flops. Every unit has a cluster
within 150 um of its registers (74 um at most in run r14). The places of the
tie cells are (um):

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 10 10 15 15 10

   * - cluster
     - x
     - y
     -
     - cluster
     - x
     - y
     -
   * - 0
     - 137.3
     - 142.8
     -
     - 25
     - 920.2
     - 1181.8
     -
   * - 1
     - 400.0
     - 145.5
     -
     - 26
     - 1182.4
     - 1179.1
     -
   * - 2
     - 663.5
     - 142.8
     -
     - 27
     - 1445.5
     - 1173.7
     -
   * - 3
     - 919.8
     - 140.1
     -
     - 28
     - 1696.7
     - 1173.7
     -
   * - 4
     - 1180.1
     - 145.5
     -
     - 29
     - 1964.4
     - 1179.1
     -
   * - 5
     - 1437.3
     - 142.8
     -
     - 30
     - 2223.4
     - 1179.1
     -
   * - 6
     - 1697.2
     - 142.8
     -
     - 31
     - 2999.9
     - 1176.4
     -
   * - 7
     - 1963.0
     - 142.8
     -
     - 32
     - 137.3
     - 1443.0
     -
   * - 8
     - 2223.9
     - 140.1
     -
     - 33
     - 2487.0
     - 1443.0
     -
   * - 9
     - 137.3
     - 398.5
     -
     - 34
     - 2737.2
     - 1443.0
     -
   * - 10
     - 402.7
     - 403.9
     -
     - 35
     - 2997.1
     - 1443.0
     -
   * - 11
     - 657.6
     - 403.9
     -
     - 36
     - 137.3
     - 1698.6
     -
   * - 12
     - 140.1
     - 656.9
     -
     - 37
     - 402.7
     - 1704.1
     -
   * - 13
     - 2480.1
     - 656.9
     -
     - 38
     - 663.5
     - 1698.6
     -
   * - 14
     - 2740.0
     - 656.9
     -
     - 39
     - 136.8
     - 1959.8
     -
   * - 15
     - 2999.9
     - 656.9
     -
     - 40
     - 400.0
     - 1965.2
     -
   * - 16
     - 149.7
     - 918.0
     -
     - 41
     - 663.5
     - 1962.5
     -
   * - 17
     - 920.2
     - 926.2
     -
     - 42
     - 916.5
     - 1962.5
     -
   * - 18
     - 1176.5
     - 918.0
     -
     - 43
     - 1180.1
     - 1965.2
     -
   * - 19
     - 1437.3
     - 915.3
     -
     - 44
     - 1440.0
     - 1957.0
     -
   * - 20
     - 1706.8
     - 923.4
     -
     - 45
     - 1699.9
     - 1957.0
     -
   * - 21
     - 1962.6
     - 915.3
     -
     - 46
     - 1960.3
     - 1965.2
     -
   * - 22
     - 2217.4
     - 918.0
     -
     - 47
     - 2217.0
     - 1962.5
     -
   * - 23
     - 2997.1
     - 918.0
     -
     - 48
     - 1568.4
     - 1861.8
     -
   * - 24
     - 140.1
     - 1190.0
     -
     - 49
     - 682.4
     - 1029.5
     -

Release 1.2
-----------

Nothing changes at the ports. ``ID`` reads 0x53434C12, and ``STATUS`` bit 2
is ``valley_busy`` (Himalia-SCL interface, Revisions and Valley search
status). Software that stops the valley search clears ``valley_enable`` and
polls ``STATUS`` until the bit reads 0, after which the site table is final.
Release 1.1 read 0x53434C01 like 1.0, and is told from it only by the OKAY of
a ``LAST_TOTALS`` read.

``make handoff`` builds the views of the 1.2 layout into ``build/handoff/``,
``make handoff RELEASE=1.1`` those of 1.1 into ``build/handoff_1.1/`` and
``RELEASE=1.0`` those of 1.0. The change is metal-only: every cell, fill and
tap cell of 1.1 keeps its place and size, the clock tree and the scan chains
are 1.1's, and only li1, mcon, met1 to met4 and their vias carry new wiring
(the ``frozen`` check of ``signoff/himalia_scl_1_2.toml``). 37 nets changed
their connections. Every other net of the 1.1 DEF is kept byte for byte.

Spare cells used by 1.2
^^^^^^^^^^^^^^^^^^^^^^^

18 spare cells and the high outputs of two tie cells carry the change. The
other 432 spare cells keep their inputs tied low and their dont_touch.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - cluster
     - used in 1.2
     - left
   * - 20
     - ``mux2_2``
     - two ``inv_2``, ``buf_4``, ``nand2_2``, ``nor2_2``, ``a21oi_2``,
       ``o21ai_2``
   * - 26
     - ``buf_4``
     - two ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``,
       ``mux2_2``
   * - 27
     - two ``inv_2``, ``buf_4``, ``nand2_2``, ``mux2_2``, tie high output
     - ``nor2_2``, ``a21oi_2``, ``o21ai_2``
   * - 28
     - two ``inv_2``, ``buf_4``, ``nand2_2``, ``nor2_2``, ``a21oi_2``,
       ``o21ai_2``, ``mux2_2``, tie high output
     - none (the tie's low output is left without a load)
   * - 29
     - ``buf_4``, ``mux2_2``
     - two ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``
   * - 46
     - ``buf_4``
     - two ``inv_2``, ``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2``,
       ``mux2_2``

Cluster 28, beside the register unit's read decode, is now empty, so a later
change of the read data will find its nearest spares 250 um away (clusters
20, 27 and 29).

Release 1.3
-----------

Release 1.3 is the 1.2 design, ``ID`` 0x53434C12, laid out again in a
smaller die: the compact derivative, configuration ``himalia_scl_compact``.
Ports, registers, clocks, modes, port budgets, resets, the scan scheme and
the SRAM timing notes are those of 1.2 and of the sections above. The
outline, pin places, power straps, clock tree and spare cells are its own,
and are given here beside the base's. ``make handoff RELEASE=1.3`` builds its
views into ``build/handoff_1.3/`` with the same names and formats as the
base's (``make handoff-check RELEASE=1.3`` holds them to each other, the RTL
ports and the die).

Outline
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - item
     - base (1.0 to 1.2)
     - compact (1.3)
   * - die
     - 3083.38 x 2064.48 um, 6,365,576 um2
     - 2663.40 x 1784.32 um, 4,752,358 um2
   * - core
     - 3063.14 x 2042.72 um
     - 2643.16 x 1762.56 um, from (10.12, 10.88) um
   * - utilization at the floorplan
     - 45% target (46.4% routed)
     - 60.0% (floorplan check, target 60% within one point)
   * - macros
     - four columns: line buffers west, two columns of weight banks, H0,
       ST and H1 east
     - two rows of three banks along the north (W0, W1, H0) and south (W2,
       W3, H1) core edges, LB1, LB0 and ST in the band between them

Pins
^^^^

As in the base, signal pins sit on the die edge, on met3 on the west and
east edges and on met2 on the north and south edges, with the same shapes
and spacing. Each group has a stretch of its edge; the placer orders the
pins within it by wire length, and the LEF view of ``build/handoff_1.3``
has the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - group
     - edge
     - base stretch (um)
     - compact stretch, pins placed (um)
   * - camera (71)
     - west
     - middle third of the edge
     - 594.8 to 1189.5; y = 688.5 to 959.1
   * - flags (71)
     - east
     - between ST and H0, 40 um in from each
     - 594.8 to 1189.5 (middle third); y = 912.9 to 1189.0
   * - AHB, ``hclk``, ``hresetn`` (92)
     - north
     - middle third of the edge
     - 887.8 to 1775.6; x = 888.0 to 1774.9
   * - ``clk_core``, ``rst_core_n``
     - south
     - 40 to 100 um from the west end
     - the same; x = 98.67 and 99.59
   * - scan (18)
     - south
     - middle third of the edge
     - 887.8 to 1775.6; x = 888.0 to 1774.9

Power pins
^^^^^^^^^^

The grid is the base's: met1 rails, met4 straps (1.6 um at a 27.14 um
pitch) and met5 straps (1.6 um at a 27.2 um pitch for each net), met5 shared
with the chip. The derivative's met5 straps, its supply pins, run from
x = 10.12 to 2653.28 um: 65 ``VSS`` straps at y = 24.48 + 27.2 k um (the
last at 1765.28 um) and 64 ``VDD`` straps at y = 38.08 + 27.2 k um (the last
at 1751.68 um). Static IR was signed off with each strap fed at both ends,
x = 20.00 and 2643.40 um (``signoff/himalia_scl_compact.power.toml``,
written from the routed DEF by ``flow/compact/feed_points.py``). With every
SRAM at its own power on the workload plus 6 mW, the drop is 0.378% on
``VDD`` and 0.358% on ``VSS`` (6.81 and 6.45 mV), both worst at LB0
(``u_line_buffer.u_ram0.u_macro``), against a limit of 3% (run r20).

Clock insertion delay
^^^^^^^^^^^^^^^^^^^^^

The project's clock-tree check on the 1.3 layout, over all 8,950
``clk_core`` sinks (the 18 macro clock pins among them), the same at both
modes:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - corner
     - base 1.2 (r17)
     - compact 1.3, insertion (ns)
     - compact skew (ns)
   * - ss_100C_1v60
     - 2.678 to 3.262 ns, skew 0.583 ns
     - 2.793 to 3.345
     - 0.552
   * - tt_025C_1v80
     - skew 0.292 ns
     - 1.588 to 1.872
     - 0.284
   * - ff_n40C_1v95
     - skew 0.179 ns
     - 1.077 to 1.267
     - 0.190

The trunk runs from the port at the southwest corner north in the west gap,
east between the south row and the line buffers, and ends at (1290, 871) um.

Spare cells
^^^^^^^^^^^

As in 1.1: clusters of two ``inv_2`` and one each of ``buf_4``,
``nand2_2``, ``nor2_2``, ``a21oi_2``, ``o21ai_2`` and ``mux2_2``, inputs tied
low by the cluster's ``conb_1``, dont_touch, named ``spare_N_KIND_M`` and
``spare_N_tie``, no spare flops. The 1.3 layout holds 35 clusters (315
cells, 0.8% of the placed cells): 30 on a 190 um grid over the standard-cell
area and 5 at units that the grid leaves out of reach. Every unit has a
cluster within 150 um of its cells (140 um at most, ``u_ahb_sees_core_pin``
and ``u_ahb_sees_core_reset``). None is used. The places of the tie cells
are (um):

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 10 10 15 15 10

   * - cluster
     - x
     - y
     -
     - cluster
     - x
     - y
     -
   * - 0
     - 101.2
     - 97.9
     -
     - 18
     - 114.1
     - 1055.4
     -
   * - 1
     - 2575.5
     - 108.8
     -
     - 19
     - 1253.0
     - 1052.6
     -
   * - 2
     - 104.9
     - 293.8
     -
     - 20
     - 1432.0
     - 1049.9
     -
   * - 3
     - 2573.2
     - 291.0
     -
     - 21
     - 1627.0
     - 1052.6
     -
   * - 4
     - 108.1
     - 484.2
     -
     - 22
     - 1815.2
     - 1055.4
     -
   * - 5
     - 2576.0
     - 481.4
     -
     - 23
     - 2576.0
     - 1052.6
     -
   * - 6
     - 109.9
     - 674.6
     -
     - 24
     - 110.9
     - 1240.3
     -
   * - 7
     - 1247.5
     - 674.6
     -
     - 25
     - 2573.2
     - 1243.0
     -
   * - 8
     - 1428.8
     - 677.3
     -
     - 26
     - 101.7
     - 1430.7
     -
   * - 9
     - 1620.1
     - 677.3
     -
     - 27
     - 2578.3
     - 1430.7
     -
   * - 10
     - 1818.8
     - 677.3
     -
     - 28
     - 100.3
     - 1626.6
     -
   * - 11
     - 2577.8
     - 677.3
     -
     - 29
     - 2578.8
     - 1621.1
     -
   * - 12
     - 109.9
     - 865.0
     -
     - 30
     - 1617.8
     - 1713.6
     -
   * - 13
     - 1246.6
     - 865.0
     -
     - 31
     - 552.0
     - 1137.0
     -
   * - 14
     - 1437.5
     - 867.7
     -
     - 32
     - 1012.9
     - 1150.6
     -
   * - 15
     - 1631.6
     - 865.0
     -
     - 33
     - 1719.0
     - 1457.9
     -
   * - 16
     - 1813.8
     - 865.0
     -
     - 34
     - 762.2
     - 1147.8
     -
   * - 17
     - 2572.3
     - 865.0
     -
     -
     -
     -
     -


Open items
----------

The block is not signed off. In run r14, the closing run of release 1.1,
every check of ``signoff/himalia_scl_eco.toml`` passed except the mutant
score, 25 of 30 mutants caught over all modules where 26 are needed (control
logic passes with 15 of 20). The command's proof of the weight-store survivor
runs out of a fixed CPU limit, and the project's own proof (``make
mutant-proof``) shows that it changes no output. The other four survivors
change nothing that the ports show within the specification. Among the
checks that passed are setup (+0.540 ns at ss, from ``u_regs.hist_base[1]``
to ``u_histogram.score_excess[0][20]``), hold (+0.051 ns at ff, from the
input ``cam_data[43]`` to ``u_cam_in.beat_data[43]``), frozen, DRC, LVS,
antennas and IR.

For the chip, the following remain open or unchecked:

* every figure on a path through an SRAM is an estimate, extrapolated beyond
  the input slews of the SRAM views (see SRAM timing);
* the SRAMs' power is an estimate from their typical views, which static IR
  covers only by the 6 mW that it adds to each SRAM;
* the shift mode assumes no skew between the three clock pins;
* the pin order and every "r12 layout" figure here hold for the r12 views
  and, where Release 1.1 gives no new figure, for the 1.1 views, and must be
  taken again from the new views if the layout is built again.

Release 1.4
-----------

Release 1.4 is the compact block with ``clk_core`` at 100 MHz (10.0 ns), the
speed grade, configuration ``himalia_scl_fast``. It is a drop-in for 1.3:
the die, core, macro places, signal pins and power pins are 1.3's to the
database unit (the project's floorplan check holds them to a record of the
1.3 layout), and so is its LEF view's size and pin list. The registers,
``ID`` (0x53434C12), ports, modes, resets and the external port budgets
are those of 1.3. ``make handoff RELEASE=1.4`` builds its views into
``build/handoff_1.4/``.

What changes at the ports is the core clock and what follows from it:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.3
     - 1.4
   * - ``clk_core``
     - 83.3 MHz (12.0 ns)
     - 100 MHz (10.0 ns)
   * - ``flag_*`` and ``flag_ready``, outside the block
     - 6.0 ns of 12.0 ns
     - 6.0 ns of 10.0 ns
   * - ``scan_*`` in functional mode, outside the block
     - 8.0 ns of 12.0 ns
     - 8.0 ns of 10.0 ns
   * - last row's flag word after the image's last beat
     - 23 edges, 276 ns
     - 23 edges, 230 ns
   * - valley search stop bound
     - 5,000 cycles, 60 us
     - 5,000 cycles, 50 us
   * - crossing and reset-input bounds (``set_max_delay``)
     - 12.0 ns
     - 10.0 ns

The camera port (6.4 ns on ``clk_cam``) and the AHB port (9.0 ns on
``hclk``) are unchanged, as are the scan shift at 25 MHz and the reset
lengths.

Clock, power and timing
^^^^^^^^^^^^^^^^^^^^^^^

The closing run r25 (SIGNOFF PASS) and the project's checks on its layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.3 (r20)
     - 1.4 (r25)
   * - ``clk_core`` insertion at ss, tt, ff
     - 2.793 to 3.345, 1.588 to 1.872, 1.077 to 1.267 ns
     - 2.967 to 3.448, 1.647 to 1.953, 1.109 to 1.330 ns
   * - skew at ss, tt, ff
     - 0.552, 0.284, 0.190 ns
     - 0.482, 0.306, 0.221 ns
   * - worst setup at ss, worst hold at ff
     - +0.758 ns, +0.055 ns
     - +0.130 ns (a scan input), +0.044 ns (a scan input)
   * - static IR, ``VDD`` and ``VSS``, each SRAM at its own power plus 6 mW
     - 0.378%, 0.358%
     - 0.419%, 0.396%, both worst at LB0
   * - power on the workload, tt
     - 128.2 mW
     - 143.4 mW
   * - of which added for the IR check, 6.0 mW on each SRAM
     - 54.0 mW
     - 54.0 mW
   * - of which the SRAMs' own views
     - 29.5 mW
     - 35.4 mW
   * - of which standard cells
     - 44.7 mW
     - 54.0 mW

The speed grade is fed as 1.3 is, at both ends of its 129 met5 straps
(``signoff/himalia_scl_compact.power.toml``, which ``make
fast-feed-points-check`` holds to its routed DEF). In 1.4 the SRAMs' own
views give 0.55 to 5.63 mW each on the workload, and the IR check took them
at 6.55 to 11.63 mW (run r25).

Capture cycles
^^^^^^^^^^^^^^

In a capture cycle of a scan test ``scan_en`` is 0 and ``scan_mode`` is 1,
so every scan flop loads D. Neither mode of the constraints times the hold
paths between the clocks in that cycle. The functional mode has no hold
check between the clocks, and the shift mode has none from registers to the
scan flops' D pins. ``make fast-capture-hold`` reports them on the 1.4 layout
(``build/fast/flow``, the r25 layout). It times the routed DEF at ff with the
flow's ff extraction and the shift constraints, which drive all three clock
ports from one 40 ns source, with ``scan_en`` at 0 and the hold checks on
the D pins kept. A register belongs to the clock port that its clock pin
traces back to. The report is ``build/capture_hold/fast_ff.rpt``, and
``make fast-capture-hold CAPTURE_CORNER=ss`` gives the same at ss
(``fast_ss.rpt``).

.. list-table::
   :header-rows: 1
   :widths: 12 12 11 11 11 11 32

   * - launch
     - capture
     - endpoints
     - below 0
     - worst hold at ff (ns)
     - worst hold at ss (ns)
     - worst endpoint at ff
   * - ``clk_cam``
     - ``clk_core``
     - 41
     - 41
     - -0.613
     - -1.330
     - ``u_cam_fifo.u_wr_gray_sync.sync_stage1[2]``
   * - ``hclk``
     - ``clk_core``
     - 60
     - 52
     - -0.578
     - -1.297
     - ``u_regs.u_req_sync.sync_stage1``
   * - ``clk_core``
     - ``clk_cam``
     - 30
     - 0
     - +1.063
     - +3.025
     - ``u_cam_in.received_offset[4]``
   * - ``clk_core``
     - ``hclk``
     - 34
     - 0
     - +0.894
     - +2.575
     - ``u_ahb_slave.ahb_hrdata[5]``
   * - ``clk_cam``
     - ``hclk``
     - 8
     - 0
     - +20.429
     - +21.302
     - ``SCD`` pins behind the lockup latches
   * - ``hclk``
     - ``clk_cam``
     - 0
     -
     -
     -
     - no path

The endpoints below 0 are the same at both corners. The ``clk_core`` tree is
the deepest of the three, so when the three pins rise together, data from
``clk_cam`` and ``hclk`` registers reaches the ``clk_core`` registers before
their clock does. Every bit of the camera FIFO's read data fails
(``u_cam_fifo.rd_data``, 35 endpoints, worst -0.421 ns at ff), and so do the
synchronizers' first stages and the AHB request fields (``u_regs.st_ahb_wdata``
and ``u_regs.index``).

The worst hold slack of a pair is the skew that it tolerates. The capturing
clock may reach its pin that much later than the launching clock, beyond the
0.05 ns of hold uncertainty that the constraints already take. A negative
figure means that the capturing clock must come earlier by at least that
much. Taking both directions of a pair gives the window in which the second
clock's edge may reach its pin after the first one's:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - pair
     - window at ff (ns)
     - window at ss (ns)
     - in one capture
   * - ``clk_core``, then ``clk_cam``
     - +0.613 to +1.063
     - +1.330 to +3.025
     - no
   * - ``clk_core``, then ``hclk``
     - +0.578 to +0.894
     - +1.297 to +2.575
     - no
   * - ``clk_cam``, then ``hclk``
     - up to +20.429
     - up to +21.302
     - yes, in phase or with ``hclk`` up to 20.4 ns late

So the chip's test must not pulse ``clk_core`` in the same capture as
``clk_cam`` or ``hclk``. Neither of those pairs takes an in-phase pulse, and
their windows at ff and ss have no offset in common, so no fixed delay
between the pins serves either. ``clk_cam`` and ``hclk`` can be pulsed
together, because no path runs from ``hclk`` to ``clk_cam`` and the other
way tolerates 20.4 ns. A pattern set therefore captures with ``clk_core``
alone, or with ``clk_cam`` and ``hclk``. The report times hold only, and
these figures are not part of sign-off.

Spare cells
^^^^^^^^^^^

As in 1.3, on a 170 um grid: 57 clusters (55 on the grid, 2 for units the
grid leaves out of reach), 513 cells, 1.1% of the 45,000 placed cells. Every unit
has a cluster within 89 um of its cells (``u_core_sees_cam_reset``). None is
used. The places of the tie cells are (um):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - cluster
     - x
     - y
   * - 0
     - 93.8
     - 95.2
   * - 1
     - 945.8
     - 92.5
   * - 2
     - 2645.9
     - 97.9
   * - 3
     - 92.9
     - 261.1
   * - 4
     - 938.9
     - 263.8
   * - 5
     - 2642.2
     - 266.6
   * - 6
     - 96.1
     - 435.2
   * - 7
     - 946.2
     - 437.9
   * - 8
     - 2649.1
     - 437.9
   * - 9
     - 91.1
     - 606.6
   * - 10
     - 266.3
     - 609.3
   * - 11
     - 425.5
     - 603.8
   * - 12
     - 602.6
     - 601.1
   * - 13
     - 778.8
     - 606.6
   * - 14
     - 946.7
     - 612.0
   * - 15
     - 1118.7
     - 609.3
   * - 16
     - 1287.5
     - 601.1
   * - 17
     - 1460.5
     - 601.1
   * - 18
     - 1622.4
     - 606.6
   * - 19
     - 1794.9
     - 603.8
   * - 20
     - 1967.9
     - 601.1
   * - 21
     - 2126.6
     - 606.6
   * - 22
     - 2306.9
     - 601.1
   * - 23
     - 2475.3
     - 603.8
   * - 24
     - 2643.6
     - 601.1
   * - 25
     - 88.3
     - 780.6
   * - 26
     - 1278.3
     - 769.8
   * - 27
     - 1455.4
     - 777.9
   * - 28
     - 1628.4
     - 772.5
   * - 29
     - 1795.4
     - 772.5
   * - 30
     - 1965.6
     - 777.9
   * - 31
     - 2647.8
     - 775.2
   * - 32
     - 91.1
     - 943.8
   * - 33
     - 1280.6
     - 946.6
   * - 34
     - 1458.7
     - 946.6
   * - 35
     - 1627.0
     - 949.3
   * - 36
     - 1800.9
     - 946.6
   * - 37
     - 1961.4
     - 943.8
   * - 38
     - 2648.7
     - 941.1
   * - 39
     - 98.0
     - 1115.2
   * - 40
     - 1285.2
     - 1117.9
   * - 41
     - 1452.7
     - 1115.2
   * - 42
     - 1622.9
     - 1112.5
   * - 43
     - 1802.3
     - 1109.8
   * - 44
     - 1966.5
     - 1115.2
   * - 45
     - 2648.7
     - 1109.8
   * - 46
     - 96.1
     - 1281.1
   * - 47
     - 945.8
     - 1286.6
   * - 48
     - 2648.2
     - 1286.6
   * - 49
     - 98.0
     - 1457.9
   * - 50
     - 935.2
     - 1455.2
   * - 51
     - 2645.9
     - 1452.5
   * - 52
     - 92.0
     - 1621.1
   * - 53
     - 947.1
     - 1623.8
   * - 54
     - 2649.6
     - 1626.6
   * - 55
     - 1564.0
     - 1743.5
   * - 56
     - 1687.3
     - 1205.0

Release 1.5
-----------

Release 1.5 is the speed grade with its SRAM clocks gated, configuration
``himalia_scl_fast_lp``. It is a drop-in for 1.3 and 1.4: the die, core,
macro places, signal pins and power pins are 1.3's, the project's floorplan
check holds them to the same record as 1.4's, and its LEF view has 1.3's
size and 256 pins. Registers (``ID`` 0x53434C12), ports, modes, resets,
clocks and port budgets are 1.4's, and so is the behaviour at every port,
cycle for cycle (the locked bench runs unchanged). ``make handoff
RELEASE=1.5`` builds its views into ``build/handoff_1.5/``.

SRAM clock gates
^^^^^^^^^^^^^^^^

Each SRAM that took ``clk_core`` directly in 1.4 now has a latch-based
clock gate (sky130_fd_sc_hd__sdlclkp_4) in its wrapper that drives both of
its clock pins. The gate opens on a cycle in which either port is enabled,
and always in scan:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - SRAM
     - gate enable
     - duty on the workload
   * - ``u_weight_store.u_bank0`` to ``u_bank3``
     - ``bank_p0_en[k] || bank_p1_en[k]``
     - 2.78% each
   * - ``u_line_buffer.u_ram0``, ``u_ram1``
     - ``ram_p0_en[k] || ram_p1_en[k]``
     - 4.50%, 4.49%
   * - ``u_decision.u_site_table``
     - ``table_p0_en || table_p1_en``
     - 1.74%
   * - ``u_histogram.u_hist0``, ``u_hist1``
     - the histogram unit's gate, as in 1.4
     - 2.34%, 2.33%

Every enable is a register that already drove the chip select, so a gate's
enable path is one OR gate long; the worst has +4.73 ns at ss (r28,
``make fast-lp-gate-enables``). The gates' test enable is ``scan_en ||
scan_mode``, as for the units' own gates. The layout puts a copy of each
gate at each of its macro's two clock pins (instances
``*.gen_gate.u_clock_gate.u_cell`` and ``*_group1``), both on the same
enable, and hangs the copies on leaves of the main tree, so the gate's delay
is part of the macro pins' insertion delay given below. A macro's read data
are sampled one edge after its access, as in 1.4; a gated edge after that
only holds the data longer.

Clock, power and timing
^^^^^^^^^^^^^^^^^^^^^^^

The closing run r28 (SIGNOFF PASS) and the project's checks on its layout:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.4 (r25)
     - 1.5 (r28)
   * - ``clk_core`` insertion at ss, tt, ff
     - 2.967 to 3.448, 1.647 to 1.953, 1.109 to 1.330 ns
     - 3.029 to 3.419, 1.700 to 1.914, 1.140 to 1.289 ns
   * - skew at ss, tt, ff
     - 0.482, 0.306, 0.221 ns
     - 0.391, 0.214, 0.149 ns
   * - worst setup at ss, worst hold at ff
     - +0.130 ns, +0.044 ns (scan inputs)
     - +0.148 ns, +0.012 ns (scan inputs)
   * - ``flag_ready`` to its registers at ss
     - +0.479 ns
     - +0.511 ns
   * - static IR, ``VDD`` and ``VSS``, each SRAM at its own power plus 6 mW
     - 0.419%, 0.396%
     - 0.302%, 0.291%
   * - power on the workload, tt
     - 143.4 mW
     - 100.1 mW
   * - of which added for the IR check, 6.0 mW on each SRAM
     - 54.0 mW
     - 54.0 mW
   * - of which the SRAMs' own views
     - 35.4 mW
     - 2.2 mW
   * - of which standard cells
     - 54.0 mW
     - 44.0 mW
   * - by class: internal, switching, leakage
     - 66.33, 22.93, 0.14 mW
     - 33.05, 12.91, 0.14 mW
   * - by class: clock, sequential, combinational, macro
     - 17.90, 25.83, 10.27, 89.39 mW
     - 18.02, 24.71, 1.22, 56.16 mW

The power figure takes a gated SRAM edge as no edge. In silicon an idle
edge would still toggle the macro's own clock buffers and input registers,
which the SRAM's view does not price apart from an access, so the chip's
saving is smaller than the 33 mW that the views give. The standard cells'
10 mW fall is mostly the logic and buffers behind the SRAM read data,
whose values no longer change on idle cycles in the activity run. The chip's
power budget should allow for both. 1.5 is fed as 1.3 and 1.4 are (``make
fast-lp-feed-points-check``).

The capture-cycle hold report on the 1.5 layout (``make
fast-lp-capture-hold``) gives the same answer as for 1.4: ``clk_cam`` and
``hclk`` into ``clk_core`` miss by up to 0.564 and 0.546 ns at ff (1.261
and 1.139 ns at ss), and ``clk_cam`` with ``hclk`` has 20.4 ns in hand, so
``clk_core`` must not share a capture with either.

Spare cells
^^^^^^^^^^^

As in 1.4, on a 170 um grid: 58 clusters (55 on the grid, 3 for units the
grid leaves out of reach), 522 cells, 1.1% of the 45,685 placed cells.
Every unit has a cluster within 120 um of its cells
(``u_core_sees_ahb_reset``). None is used. The clusters moved by a few
microns against 1.4's. The places of the tie cells are (um):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - cluster
     - x
     - y
   * - 0
     - 96.1
     - 95.2
   * - 1
     - 943.9
     - 95.2
   * - 2
     - 2649.1
     - 92.5
   * - 3
     - 93.8
     - 263.8
   * - 4
     - 948.5
     - 263.8
   * - 5
     - 2648.2
     - 269.3
   * - 6
     - 98.0
     - 435.2
   * - 7
     - 937.9
     - 427.0
   * - 8
     - 2645.5
     - 432.5
   * - 9
     - 91.1
     - 606.6
   * - 10
     - 265.9
     - 595.7
   * - 11
     - 441.1
     - 603.8
   * - 12
     - 604.4
     - 598.4
   * - 13
     - 774.6
     - 609.3
   * - 14
     - 945.3
     - 601.1
   * - 15
     - 1108.1
     - 603.8
   * - 16
     - 1280.6
     - 603.8
   * - 17
     - 1460.0
     - 603.8
   * - 18
     - 1620.6
     - 601.1
   * - 19
     - 1797.7
     - 609.3
   * - 20
     - 1960.5
     - 609.3
   * - 21
     - 2139.5
     - 598.4
   * - 22
     - 2310.1
     - 603.8
   * - 23
     - 2471.6
     - 603.8
   * - 24
     - 2646.4
     - 606.6
   * - 25
     - 86.9
     - 777.9
   * - 26
     - 1288.9
     - 777.9
   * - 27
     - 1462.8
     - 775.2
   * - 28
     - 1631.6
     - 775.2
   * - 29
     - 1797.2
     - 772.5
   * - 30
     - 1967.4
     - 772.5
   * - 31
     - 2642.7
     - 777.9
   * - 32
     - 96.6
     - 949.3
   * - 33
     - 1285.7
     - 946.6
   * - 34
     - 1453.6
     - 943.8
   * - 35
     - 1626.1
     - 941.1
   * - 36
     - 1782.5
     - 946.6
   * - 37
     - 1963.3
     - 949.3
   * - 38
     - 2650.1
     - 941.1
   * - 39
     - 93.8
     - 1112.5
   * - 40
     - 1288.5
     - 1120.6
   * - 41
     - 1457.3
     - 1112.5
   * - 42
     - 1625.2
     - 1115.2
   * - 43
     - 1793.5
     - 1117.9
   * - 44
     - 1965.1
     - 1115.2
   * - 45
     - 2648.7
     - 1112.5
   * - 46
     - 98.0
     - 1286.6
   * - 47
     - 948.1
     - 1289.3
   * - 48
     - 2643.6
     - 1289.3
   * - 49
     - 98.4
     - 1457.9
   * - 50
     - 937.9
     - 1455.2
   * - 51
     - 2642.2
     - 1457.9
   * - 52
     - 98.4
     - 1621.1
   * - 53
     - 947.1
     - 1621.1
   * - 54
     - 2648.7
     - 1626.6
   * - 55
     - 1593.0
     - 1759.8
   * - 56
     - 656.9
     - 1142.4
   * - 57
     - 855.6
     - 1137.0

Release 1.6 and 1.6.1
---------------------

Release 1.6 is release 1.5's design laid out in 1.2's outline with
``clk_core`` at 12.0 ns, configuration ``himalia_scl_base_lp``. Release
1.6.1 is 1.6 with two faults at the ports mended (``doc/releases.rst``) and
is the one to take: a transfer that meets a reset no longer leaves the AHB
port one transfer behind, and no image is lost behind short closed images.
Both are drop-ins for 1.2: the die (3083.38 x 2064.48 um), core, rows,
macro places, signal pins, power pins and grid are 1.2's, the project's
floorplan check holds them to a record of 1.2's routed layout, and the LEF
view has 1.2's size and 256 pins. Registers (``ID`` 0x53434C12), ports,
modes, resets, clocks and port budgets are 1.2's, and the behaviour at every
port is 1.5's at 83.3 MHz with 1.6.1's mends (Himalia-SCL interface, as
patched for 1.6: the last row's flags 23 edges, 276 ns, after the image's
last beat, and ``valley_busy`` reads 0 from 5,000 cycles, 60 us, after a
clear). ``make handoff RELEASE=1.6`` builds 1.6.1's views into
``build/handoff_1.6/``. The static IR feed points are 1.2's
(``signoff/himalia_scl.base_power.toml``), since the grid is. The figures
below are 1.6.1's, from its closing run r34 and the project's checks on its
layout.

SRAM clock gates
^^^^^^^^^^^^^^^^

The gates are 1.5's: each of the seven SRAMs that took ``clk_core``
directly in 1.2 has a latch-based gate (sky130_fd_sc_hd__sdlclkp_4) in its
wrapper that drives both of its clock pins, open on a cycle in which either
port is enabled and always in scan (``scan_en || scan_mode``). The
histogram's two macros keep the unit's own gate, as in 1.2.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - SRAM
     - gate enable
     - duty on the workload
   * - ``u_weight_store.u_bank0`` to ``u_bank3``
     - ``bank_p0_en[k] || bank_p1_en[k]``
     - 3.02 to 3.03%
   * - ``u_line_buffer.u_ram0``, ``u_ram1``
     - ``ram_p0_en[k] || ram_p1_en[k]``
     - 4.97%, 5.00%
   * - ``u_decision.u_site_table``
     - ``table_p0_en || table_p1_en``
     - 2.02%
   * - ``u_histogram.u_hist0``, ``u_hist1``
     - the histogram unit's gate, as in 1.2
     - 2.74%, 2.72%

Duties are from ``make base-lp-sram-duty`` on the workload at 11.95 ns.
The worst enable path has +7.86 ns at ss on the routed layout
(``u_weight_store.u_bank3``'s gate, from ``bank_p0_en[3]``), and the
units' own gates +7.56 ns (``make base-lp-gate-enables``, flow's
extraction). As in 1.5, a copy of each gate stands at each of its macro's
two clock pins and hangs on a leaf of the main tree, so the gate's delay is
part of the macro pins' insertion delay below.

Clock, power and timing
^^^^^^^^^^^^^^^^^^^^^^^

The closing run r34 and the project's checks on its layout, beside 1.2's
closing run r17:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 1.2 (r17)
     - 1.6.1 (r34)
   * - ``clk_core`` insertion at ss
     - 2.678 to 3.262 ns
     - 2.994 to 3.471 ns
   * - skew at ss, tt, ff
     - 0.583, 0.292, 0.179 ns
     - 0.477, 0.234, 0.155 ns
   * - worst setup at ss
     - +0.539 ns (``u_regs.hist_base[1]`` to ``u_histogram``)
     - +1.119 ns (scan data into ``u_ahb_slave``)
   * - worst hold at ff
     - +0.051 ns (``cam_data[43]``)
     - +0.100 ns (``cam_data[40]``)
   * - ``flag_ready`` to its registers at ss
     -
     - +1.434 ns
   * - static IR, ``VDD`` and ``VSS``
     - 0.34%, 0.36%
     - 0.29%, 0.29%
   * - power on the workload, tt
     - 124.4 mW (124.36 measured again in r30)
     - 91.6 mW
   * - of which added for the IR check, 6.0 mW on each SRAM
     - 54.0 mW
     - 54.0 mW
   * - of which the SRAMs' own views
     - 29.5 mW
     - 2.0 mW
   * - of which standard cells
     - 40.9 mW
     - 35.6 mW
   * - by class: internal, switching, leakage
     - 56.26, 13.96, 0.14 mW
     - 27.93, 9.51, 0.14 mW
   * - by class: clock, sequential, combinational, macro
     - 12.11, 21.73, 7.06, 83.47 mW
     - 12.79, 21.74, 1.03, 56.01 mW

By unit (mW, ``make base-lp-power-breakdown``; 1.2 from r30's power run on
the rebuilt 1.2 layout):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - part
     - 1.2
     - 1.6.1
   * - clock tree (layout)
     - 12.06
     - 12.61
   * - ``u_line_buffer``
     - 7.26
     - 7.52
   * - ``u_weight_store``
     - 5.93
     - 5.54
   * - repair buffers (layout)
     - 5.37
     - 0.65
   * - ``u_decision``
     - 2.37
     - 2.58
   * - ``u_cam_fifo``
     - 1.97
     - 1.97
   * - logic without a unit name
     - 1.64
     - 0.35
   * - other units and cells
     - 4.29
     - 4.34

The power figure takes a gated SRAM edge as no edge. In silicon an idle
edge would still toggle the macro's own clock buffers and input registers,
which the SRAM's view does not price apart from an access, so the chip's
saving is smaller than the 27 mW that the views give. The standard cells'
fall of 5.3 mW is mostly the logic and buffers behind the SRAM read data,
whose values no longer change on idle cycles in the activity run. The
chip's power budget should allow for both.

Port timing
^^^^^^^^^^^

The port budgets are 1.2's. The worst slack that the closing run r34 lists
from or to each group of ports (one path for each endpoint, setup at ss and
hold at ff, functional mode):

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 21 21

   * - ports
     - input setup
     - input hold
     - output setup
     - output hold
   * - ``cam_*``
     - +6.187 ns (``cam_valid``)
     - +0.100 ns (``cam_data[40]``)
     - +7.213 ns (``cam_ready``)
     - +0.434 ns (``cam_ready``)
   * - ``flag_*``
     - +1.434 ns (``flag_ready``)
     - +0.367 ns (``flag_ready``)
     - +3.239 ns (``flag_data[48]``)
     - +0.409 ns (``flag_image``)
   * - ``ahb_*``
     - +6.132 ns (``ahb_hwdata[2]``)
     - +0.101 ns (``ahb_haddr[0]``)
     - +7.537 ns (``ahb_hrdata[24]``)
     - +0.258 ns (``ahb_hreadyout``)
   * - ``scan_*``
     - +1.480 ns (``scan_in[3]``)
     - +0.184 ns (``scan_in[1]``)
     - +1.383 ns (``scan_out[3]``)
     - +0.516 ns (``scan_out[0]``)

Capture cycles
^^^^^^^^^^^^^^

Unlike 1.4 and 1.5, 1.6 keeps 1.2's shift constraints, which check hold on
the scan flops' D pins, so the layout repairs hold between the clocks in a
capture cycle. The capture-cycle report on the 1.6.1 layout (``make
base-lp-capture-hold``, ff) finds every pair met:

.. list-table::
   :header-rows: 1
   :widths: 16 16 14 14 40

   * - from
     - to
     - endpoints
     - worst (ns)
     - worst endpoint
   * - ``clk_core``
     - ``clk_cam``
     - 30
     - +0.971
     - ``u_cam_in.u_copy_sync.sync_stage1``
   * - ``clk_core``
     - ``hclk``
     - 34
     - +0.826
     - ``u_ahb_slave.ahb_hrdata[0]``
   * - ``clk_cam``
     - ``clk_core``
     - 41
     - +0.324
     - ``u_cam_fifo.rd_data[27]``
   * - ``clk_cam``
     - ``hclk``
     - 8
     - +20.405
     - ``u_ahb_slave.req_wdata[6]`` (scan data)
   * - ``hclk``
     - ``clk_core``
     - 60
     - +0.290
     - ``u_regs.st_ahb_claim``

So the three clocks of 1.6.1 may share one capture, as long as at the
block's pins ``clk_core`` comes no more than 0.324 ns after ``clk_cam`` and
no more than 0.290 ns after ``hclk``, and ``clk_cam`` and ``hclk`` come no
more than 0.971 and 0.826 ns after ``clk_core``.

Spare cells
^^^^^^^^^^^

On the compact derivative's grid with a pitch of 250 um: 51 clusters (48 on
the grid, 3 for units that the grid leaves out of reach), 459 cells, 1.1%
of the 43,082 placed cells. Every unit has a cluster within 107 um of its
cells (``u_ahb_reset``). None is used. The clusters are neither 1.2's nor
1.6's: a change made on an earlier layout's spares does not carry over. The
places of the tie cells are (um):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - cluster
     - x
     - y
   * - 0
     - 130.2
     - 130.6
   * - 1
     - 384.6
     - 130.6
   * - 2
     - 644.0
     - 136.0
   * - 3
     - 888.7
     - 133.3
   * - 4
     - 1132.5
     - 133.3
   * - 5
     - 1388.3
     - 138.7
   * - 6
     - 1631.2
     - 133.3
   * - 7
     - 1887.4
     - 130.6
   * - 8
     - 2135.3
     - 136.0
   * - 9
     - 138.5
     - 386.2
   * - 10
     - 380.9
     - 383.5
   * - 11
     - 638.5
     - 383.5
   * - 12
     - 138.5
     - 636.5
   * - 13
     - 2389.2
     - 631.0
   * - 14
     - 2634.4
     - 636.5
   * - 15
     - 2882.4
     - 633.8
   * - 16
     - 130.2
     - 881.3
   * - 17
     - 885.5
     - 881.3
   * - 18
     - 1130.7
     - 884.0
   * - 19
     - 1377.7
     - 881.3
   * - 20
     - 1637.1
     - 886.7
   * - 21
     - 1882.8
     - 881.3
   * - 22
     - 2133.5
     - 884.0
   * - 23
     - 2386.5
     - 881.3
   * - 24
     - 134.3
     - 1128.8
   * - 25
     - 885.0
     - 1134.2
   * - 26
     - 1130.7
     - 1134.2
   * - 27
     - 1380.5
     - 1134.2
   * - 28
     - 1640.8
     - 1131.5
   * - 29
     - 1882.3
     - 1131.5
   * - 30
     - 2139.9
     - 1139.7
   * - 31
     - 2376.4
     - 1137.0
   * - 32
     - 136.6
     - 1384.5
   * - 33
     - 2383.3
     - 1384.5
   * - 34
     - 2634.9
     - 1384.5
   * - 35
     - 2888.8
     - 1381.8
   * - 36
     - 138.0
     - 1634.7
   * - 37
     - 384.6
     - 1634.7
   * - 38
     - 643.1
     - 1634.7
   * - 39
     - 131.6
     - 1885.0
   * - 40
     - 374.9
     - 1885.0
   * - 41
     - 638.9
     - 1885.0
   * - 42
     - 886.9
     - 1885.0
   * - 43
     - 1133.0
     - 1885.0
   * - 44
     - 1381.4
     - 1887.7
   * - 45
     - 1632.1
     - 1885.0
   * - 46
     - 1883.2
     - 1885.0
   * - 47
     - 2133.5
     - 1885.0
   * - 48
     - 1501.9
     - 1403.5
   * - 49
     - 477.0
     - 1025.4
   * - 50
     - 719.9
     - 1063.5

