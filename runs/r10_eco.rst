ECO stage on the routed block
=============================

The flow now ends with an ECO stage, so that the last timing violations of a routed block can be fixed
by a scripted round instead of a new pass through routing. ``flow/finish.tcl`` still fills, checks and
extracts the routed layout, but it saves its result as the ``extract`` stage (database, DEF, netlist
and the ss, tt and ff SPEF files). ``flow/eco.tcl`` then reads that database and the SPEF files, times
the four scenes (func and shift at ss_100C_1v60 and ff_n40C_1v95) and writes the ``final`` stage. The
paths that later targets read (the final database, DEF, netlist, SPEF files and GDS) have not moved.

When no setup or hold endpoint of any scene is below the ECO margins, the stage copies the extract
files into the final folder as they are and reports "no violation". The margins are
``eco_setup_margin`` and ``eco_hold_margin`` in the timing settings, both 0 ns. Note that this is the
normal case today, and that the copy keeps the final DEF, netlist and SPEF byte-identical to what the
extraction wrote.

The ECO round
-------------

When an endpoint is below its margin, the stage runs one round on the routed database:

#. the fill is removed and an incremental global route is opened;
#. ``repair_timing`` runs for the side that misses (setup, hold or both), aiming 0.02 ns past the
   margin, because the rerouted nets come out of the new extraction a little different from the
   estimates that the repair uses;
#. every cell that the repair left alone is LOCKED during ``detailed_placement`` and set back to
   PLACED after it, so only new and resized cells are legalized;
#. the wires of every net whose pins changed or moved are destroyed, the incremental global route is
   closed, and ``detailed_route`` wires those nets again;
#. fill, ``global_connect`` and the layout checks of the extract stage follow, then a new extraction
   for each corner and the timing of every scene.

The stage writes the final database, DEF, netlist and SPEF files, and ``reports/eco.rpt`` lists the
cells added, resized and moved, the nets rerouted and the slack of each scene before and after. It
fails on any routing or antenna violation, and on any endpoint still below its margin. In the second
case the final database is deleted, so that make runs the stage again.

For a trial the margins can be set from the environment (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``).
Make keeps the values in force in a file beside the stamps, so a new value reruns the final stage and
nothing before it.

Result on the present layout
----------------------------

``make BUILD=build/eco_flow final`` went from RTL to GDS in 1 min 44 s on a clean build tree. The
extract stage took 9 s and the final stage 5 s, and the final stage reported::

    eco: margins: setup 0.000 ns, hold 0.000 ns
    eco: no violation, the final stage is a copy of the extract stage

``cmp`` found the final database, DEF, netlist and all three SPEF files identical to those of the
extract stage. The final DEF, netlist and SPEF files are also identical to the ones that
``flow/finish.tcl`` wrote as the final stage before the split, so the r06 layout and its sign-off
figures stand.

Trial round
-----------

A copy of that build tree was run with ``ECO_HOLD_MARGIN=0.10``, which the layout misses at the fast
corner (0.057 ns of hold slack in the flow's extraction). Only the final stage ran (``make -o`` on the
extract database, since the stamps hold the build path), and it took 14 to 18 s. The hold repair found
75 endpoints under its target of 0.12 ns::

    eco: below margin: func_ff hold 0.057, shift_ff hold 0.057
    eco: cells added: 710 (sky130_fd_sc_hd__clkbuf_2 10, sky130_fd_sc_hd__clkbuf_1 617, sky130_fd_sc_hd__buf_2 75, ...)
    eco: cells resized: 68, moved: 0, removed: 0
    eco: nets rerouted: 1413
    eco: routing violations: 0, antenna violations: 0

.. list-table::
   :header-rows: 1

   * - scene
     - setup before (ns)
     - setup after (ns)
     - hold before (ns)
     - hold after (ns)
   * - func_ss
     - 0.464
     - 0.462
     - 0.420
     - 0.629
   * - func_ff
     - 2.505
     - 2.504
     - 0.057
     - 0.145
   * - shift_ss
     - 8.940
     - 8.940
     - 0.420
     - 0.629
   * - shift_ff
     - 11.001
     - 11.001
     - 0.057
     - 0.145

The detailed route went on from the remaining wires and was clean after six iterations. No unchanged
cell moved. The repair padded far more than it had to: 710 buffers for 75 endpoints, almost all of them
clkbuf_1 rather than delay cells, and the worst hold slack at the slow corner rose by 0.21 ns as well.
That costs little area here (39,711 cells against 39,001), but a hold ECO on a fuller block should
check the buffer count.

Two setup trials on the same copy showed the other side. With ``ECO_SETUP_MARGIN=1.0`` the repair
resized 30 cells, rerouted 66 nets and raised func_ss setup slack from 0.464 to 1.005 ns. With
``ECO_SETUP_MARGIN=4.0``, which no resizing can reach, the stage failed as it must::

    FLOW-ERROR: endpoints below margin after the ECO round: func_ss setup 1.045, func_ff setup 2.648

The trial results are not kept in the flow.

Not checked
-----------

The trial layouts were timed only with the flow's own extraction. Sign-off, the equivalence check, the
scan shift and the clock-tree check were not run on them, so the 710 buffers are not yet proved to
leave the function, the chains and the tree intact. The tt SPEF file is written and copied, but no
scene reads it, because the flow times only the ss and ff corners. A round that leaves antenna
violations has not been seen; the stage would stop on them rather than repair them.
