r16: release 1.2 as a metal-only ECO, first full pass
=====================================================

Release 1.2 changes two read values: ``ID`` carries the revision (0x53434C12)
and ``STATUS`` bit 2 reports ``valley_busy``, the search's clock-gate enable
register. We carried it to the routed 1.1 block with spare cells and routing
only. The stage (``make eco12``) ran end to end for the first time here, from
the working tree on top of commit 3e234ac. It stops in its last step,
because the rewired nets break the 1.0 ns slew limit at ss, so there is no
1.2 layout to sign off yet.

What the stage does
-------------------

``eco/release_1_2/difference.py`` compares, for each listed register, the
next-state function of the 1.1 layout netlist with that of the resynthesized
1.2 netlist, as truth tables over the registers and pins that feed it. A flop
with an enable is compared where the enable can be high. Synthesis named the
busy register after the new port (``u_valley_search.valley_busy``), and the
script pairs it with the 1.1 register ``u_valley_search.gate_enable`` by
proving that their inputs compute the same functions. From the plan report:

::

    changed u_regs.rsp_rdata[0] D: new value 0 where !index[0..3] & !state[1] & !state[2]
    changed u_regs.rsp_rdata[1] D: new value 1 where !index[0..3] & !state[1] & !state[2]
    changed u_regs.rsp_rdata[2] D: new value 1 where !index[0..2] & index[3] & !state[1] & !state[2] & gate_enable
    changed u_regs.rsp_rdata[4] D: new value 1 where !index[0..3] & !state[1] & !state[2]

Each select term is a product, built as a NAND/NOR tree from nets of the 1.1
block that already compute parts of it (for example ``eco_net182``, the
1.1 decode of index 0) and from register outputs. A spare mux in front of
each D pin takes the tie cell's output where the term holds. The plan used 14
spare cells (4 mux2, 3 nand2, 1 nor2, 1 o21ai and 1 a21oi with the two
inputs of their first stage joined, 4 buf_4) and 3 tie cells' high outputs,
and changes the connections of 34 nets, 17 of them new.

``rewire.tcl`` applies the plan to the 1.1 database and refuses any added,
removed, moved or resized cell (308,427 unchanged). ``held_route.tcl`` reads
the rewired DEF in a scratch session, turns every other net into special
wiring at its exact geometry, and routes the 34 nets. ``splice.py`` copies
their wiring into the rewired DEF and leaves every other line as it was.

Results
-------

Against the 1.1 DEF, the 1.2 DEF differs only in the 34 listed nets and the
net count: the other 40,277 net entries and every line outside the NETS
section are byte-identical (compared entry by entry with a short script).

======================================== =================================
routed nets                              34, 9,385 um, 882 vias
layers of the new wiring                 li1, mcon, met1, via, met2, via2, met3, via3, met4
router violations on the routed nets     0, antennas 0
check_drc on the spliced DEF, whole die  0
sign-off equiv, spliced DEF vs 1.2 netlist pass, 6 of 6 items
setup, func_ss                           +0.370 ns (1.1 stage: +0.369 ns)
hold, func_ff                            +0.053 ns (1.1 stage: +0.056 ns)
slew at ss                               31 pins over 1.0 ns, worst 1.80 ns
======================================== =================================

Sign-off's equivalence check, run alone on the spliced DEF against the
resynthesized 1.2 netlist (``signoff run signoff/himalia_scl_1_2.toml --only
equiv``), passed::

    PASS  equiv        6 of 6 items passed, 35 s
    SIGNOFF PARTIAL himalia_scl_1_2 (not signed off): 1 passed; not run: lock, design, ...

So the rewired logic is right, timing is met with room, and only the slew
limit fails. The pins over the
limit sit on three kinds of net:

* 1.1 nets that the select terms tap, driven by small cells that were close
  to the limit before (``eco_24474`` and ``eco_24179``, 1.80 and 1.16 ns):
  the nearest free NAND was in the next cluster, 250 um away;
* the select nets, which one buf_4 drives to muxes up to 1.3 mm apart
  (1.40 ns), because the read data flops of bits 2 and 4 sit 600 um north
  of the register unit, beyond the SRAMs, with no cluster between;
* old D nets of two read data flops, whose buf_1 driver now reaches a mux
  260 um away (1.14 ns), and the busy register's net, which also feeds the
  search's clock gate.

Three placements of the same logic were tried (nearest free spare to the
centre of each gate's pins; the same with taps weighted four times; muxes
beside their flops with taps held within 120 um of their drivers), and
the last with the stand-in cells below. Each left pins over the limit, the
worst between 1.54 and 1.96 ns. The cause is the same in all
three: only one spare cluster (``spare_28``) lies within 150 um of the read
decode, and its two NAND-type and two NOR-type cells cannot hold the six
gates of both select terms.

Two router findings were folded into the stage. An a21oi with its third
input on the tie left two spacing faults among its own pins that three
router calls did not clear, so a stand-in AOI or OAI now has its first two
inputs joined. Held clock wires lose their non-default spacing in the
scratch session, so the stage adds a copy grown by the rule's extra spacing
on met2 to met4 (these copies overlap other held shapes, and the router's
78 faults between held shapes are counted apart and ignored); three places
where a routed pin lies inside a clock rule's spacing are reported.

What followed
-------------

The next version of the stage (commit 0ee8286, recorded in
``runs/r17_closing.rst``) holds every net to a drive budget taken from the
Liberty tables and the 1.1 extraction, places the muxes together near their
select terms, lets the smaller select term's nodes serve the larger one, and
repeats a net with a spare buffer or an inverter pair beside its driver or
on the way to far loads. A 1.1 net that only gains a pin now keeps its
wiring, which the router extends. In a trial of the budgeted plan that still
rerouted taps whole among held wires, one tap (``net47030``) came out at 538
um instead of about 100, which put its buf_2 at 1.05 ns. With these changes the stage ends with no slew,
capacitance, routing or antenna fault.
