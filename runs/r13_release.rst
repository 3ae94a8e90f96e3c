Release 1.0
===========

Release 1.0 is commit c41b21f. It was built from a clean checkout of that commit with an empty build
folder: ``make signoff``, then ``signoff run signoff/himalia_scl.toml --release`` on its results.
The block is not signed off. In both runs the mutant check is the one item that does not pass, and
the two runs disagree on it.

``make signoff`` took 34 minutes (flow, sign-off run and the project's checks)::

    OPEN  mutants      1 of 2 items passed, 836 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF OPEN himalia_scl (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The project's own checks passed in the same run: scan shift, four-state reset, clock tree, SRAM pin
slew, floorplan, correlation and the hand-off views, each with its bad case.

The release run took 25 minutes on the same build::

    FAIL  mutants      2 of 3 items passed, 740 s
            fail pending/*: nothing fails under the pending row himalia_scl:mutants: remove the row
    PASS  drc          3 of 3 items passed, 1514 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL himalia_scl (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

In the release run the proof of the weight-store mutant at ``scl_weight_store.sv:440`` finished
(``Property proved``, 17.6 s), so the mutant was replaced as equivalent, its redraw was caught, and
the bar passed with 26 of 30 (15 of 20 in control logic). The pending row, which the ``make
signoff`` of the same build needed at 25 of 30, then had nothing under it, and the check failed on
that. Over the runs that drew this mutant, its proof finished in 4 of 11: r08, r11, this release run
and a run of the function checks on a clean checkout before synthesis. It ran out of its fixed 20 s
CPU limit in the other 7: r09, r12, this ``make signoff`` and four runs of the function checks. The
problem that the proof gets is not the same in every run (the runs that finished it show 61 clauses
at the sixth frame, the others 231 at the fourth), and neither the RTL, the bench nor the netlist
decides which: the same build counted 25 in its ``make signoff`` and 26 in the release run. Patience does not change the limit. The pending row now starts
with 'tool:' and says so, and the continuous integration leaves the mutant check to the full
sign-off.

The release checkout had no lock folder beside it, so the lock check had nothing to compare in
either run. A checkout of c41b21f beside the lock folder passed it (``--only lock``: 2 of 2 items),
as r12 did.

Every figure equals r12's: setup +0.615 ns, hold +0.051 ns, 37,883 placed cells, 30,761 synthesized
cells, die 6,365,576 um2, utilization 46.3%, static drop 0.36%, power 124 mW, coverage 99.5% of
lines and branches, mutants 25 of 30 and 15 of 20, DRC 0, LVS clean. The final DEF has the same
checksum as r12's. An earlier clean build of the same commit, whose checkout had no lock beside it
either, gave the same verdict and the same views.

Hand-off views
--------------

``make handoff`` wrote these views (SHA-256). All but the GDS are byte-identical in both clean
builds of c41b21f. The GDS differs only in the dates of its library and structure records, which
the writer sets to the time of writing.

::

    94970483d50473e8db1561cb7c52c8c599d958f32570c72bcf7aaffc6ac33d1d  himalia_scl.gds
    7b94f89f898ad862b14ddf989fec12026c947f7ddde9676d091b0a81a9615d3c  himalia_scl.lef
    a18a14a53a75d0ca447be195d4623cb652d1f37177aee97aa1868ac0f4a36125  himalia_scl.v
    e171568069f15ce0c5aade14a781484bb7e55286b05f0855ab1690aded431487  himalia_scl_ff_n40C_1v95.lib
    ea05628217d8adc03bc0c994f8237293505bbf6761e7249dc88cdee46f3309a3  himalia_scl_ff_n40C_1v95.spef
    eedf3cc175f88bfc5314b6d9b27522aacb53375b58aab39605c4c0e38bd0efd2  himalia_scl_func.sdc
    2a9bf74d6e64f20447768bd5086024e2dc4f4b50894011a8f91b30a180f09ca4  himalia_scl_shift.sdc
    ff425574cbbc6e8d2a46a23e9e76770adddd11c39ce7e7c020d14a4a7182dcff  himalia_scl_ss_100C_1v60.lib
    c4802ac77068a2da21b063196b6041347b55fd2e03c2e054091955e5bffc30f4  himalia_scl_ss_100C_1v60.spef
    ee15d6dcca5a1a7dc4f8e12186c3e783579ef1d78122a94140575e25cea85442  himalia_scl_tt_025C_1v80.lib
    976ee2044462a61280291afd84d9bc54afb405f72bf254b1bb8b610f94c21f84  himalia_scl_tt_025C_1v80.spef

What is open
------------

Only the mutant bar, whose verdict changes between runs as above: 26 of 30 when the weight-store
mutant's proof finishes, 25 of 30 when it runs out, 26 needed. The other four survivors change
nothing that the ports show within the specification (``runs/r12_signoff.rst``). It stands in
``signoff/pending`` as a 'tool:' row. No own check stands in for the mutant's proof.
