Himalia-SCL integration notes
=============================

Himalia-SCL is delivered as one hard block, ``himalia_scl``, on sky130hd, with
its nine SRAM macros inside. Its behaviour at the ports is specified in the
Himalia-SCL interface, and its floorplan and clocking are in the Himalia-SCL
design plan. These notes list what the chip must provide and what it gets.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 14 16

   * - edge
     - ports
     - clock
     - external budget
   * - west, centred
     - ``cam_valid``, ``cam_ready`` (out), ``cam_data[63:0]``, ``cam_sof``,
       ``cam_eol``, ``cam_image``, ``clk_cam``, ``rst_cam_n``
     - ``clk_cam``
     - 6.4 ns
   * - east, between the site-table and upper histogram macros
     - ``flag_valid`` (out), ``flag_ready``, ``flag_data[63:0]`` (out),
       ``flag_row[3:0]`` (out), ``flag_image`` (out)
     - ``clk_core``
     - 6.0 ns
   * - north, centred
     - ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``, ``ahb_hreadyout`` (out), ``ahb_hresp`` (out),
       ``ahb_hrdata[31:0]`` (out), ``hclk``, ``hresetn``
     - ``hclk``
     - 9.0 ns
   * - southwest corner
     - ``clk_core``, ``rst_core_n``
     -
     -
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
       (out)
     - see Scan
     - 8.0 ns

The exact pin positions are set from the final outline and are given by the
LEF view. Every output leaves from a register.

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
them is made inside the block. Setup is timed at ss, 1.60 V, 100 C, and hold
also at ff, both with 5% OCV.

The external budget in the port table is the chip's share of the period. The
chip may use up to that time from its launching edge to an input pin, or from
an output pin to its capturing flop, setup included. The minimum delay is 0 ns
on both, for hold. The budgets are referred to the mean arrival of the clock
at the block's registers, so the chip's clock tree must be balanced against
the block's own insertion delay (at most 3.5 ns for ``clk_core``), which the
Liberty view carries. The block assumes inputs driven by a
``sky130_fd_sc_hd__buf_4`` and a load of 15 fF on every output, or 40 fF on
the ``flag_*`` outputs, which cross the die to the rearrangement controller.

Resets
------

The three resets are active low and may be asserted alone or together, in any
order. Each acts inside the block only after its own synchronizer, so all
three clocks must run throughout every reset and until the block is out of it.
A reset must stay low for at least 200 ns (``rst_core_n``) or 150 ns
(``rst_cam_n``, ``hresetn``). A shorter pulse may have no effect, or a partial
one. What each reset clears, and when the ports work again, is given in the
Himalia-SCL interface, section Resets.

After ``hresetn`` rises, the master may start a transfer from the fifth
``hclk`` rising edge. That count assumes ``hresetn`` is released shortly after
an ``hclk`` rising edge, as an AHB reset controller does. A release inside the
setup window of an edge can be seen one edge later, so a system that releases
``hresetn`` asynchronously should wait for the sixth edge.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, for the chip's 1.8 V core
supply. Inside, the standard cells' ``VPWR`` and ``VPB`` and the macros'
``vccd1`` connect to ``VDD``, and ``VGND``, ``VNB`` and the macros' ``vssd1``
to ``VSS``. The cell rails
are on met1, the block's straps on met4 (vertical) and met5 (horizontal). Met5
is shared with the chip. The block's met5 straps are its supply pins, and the
chip connects its grid to them. The block uses every layer up to met5, so the
chip routes no signals over it.

The block's static IR drop is limited to 3% on each rail, measured from its
met5 pins, with each SRAM taken at 6 mW. The chip's own drop down to those
pins adds to it and must fit in the chip's share of the supply budget. The
block's power on the workload run is about 124 mW at the typical corner, of
which the nine SRAMs take 83 mW (sign-off's estimate, since the SRAMs have
typical views only), and its static drop is 0.36% (run r06).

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

Shift runs with ``scan_en`` and ``scan_mode`` high at 25 MHz on all three
clock ports, with 8.0 ns input and output budgets on every port. The eight
chains have near-equal length, with lockup latches where a chain changes clock
domain. The chains hold 1,207 or 1,208 flops each. Shift is the only test mode that
is timed. The chains exist only in the layout, so ``scan_out`` is 0 in the RTL
and a chip simulation with the RTL sees no chains. The macros are not in the
chains. The weights and the site table can be written and read back over AHB,
and the histograms cleared and read.

Hand-off views
--------------

The block is handed to the chip as the views below. All of them are written
from the routed database of the final stage, and they go to
``build/handoff/``. ``make handoff`` builds them, and the layout before them,
from a clean checkout in about two and a half minutes, of which the views take
20 seconds.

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
clock ports would be counted into every arc. Scan shift has no Liberty view.
The chip times it on the netlist with the ``shift`` SDC and the SPEF.

On the current layout ``flag_valid`` leaves the block 3.59 ns after
``clk_core`` at ss, 1.98 ns at tt and 1.34 ns at ff, at the smallest load in
the tables. The kit has only typical timing views for the SRAM macros, so
every figure in the Liberty views that involves them is an estimate.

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
missing SDC, among others) and requires every expected finding.
