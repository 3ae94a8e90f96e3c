Himalia-SCL design review
=========================

The plan was reviewed by working concrete cases through it step by step (area
and pin counts against the floorplan, budgets across clocks and corners, the
clock and power plans, and the design's own hazards). Each fault below was
shown with its failing case, and the plan and the specification were fixed.
DR1 to DR11 come from the first review of the plan, R2-1 to R2-6 from the
second, and DR12 and DR13 were found while the reset scheme was specified.
E1 to E5 come from the review of the plan for release 1.1, the image totals
as an ECO on the 1.0 block, MR1 to MR5 from that of release 1.2, the
revision and the search status as a metal-only ECO on the 1.1 block, CR1
to CR3 from that of release 1.3, the compact derivative (the 1.2 design laid
out again in a 3:2 outline at 60%), SR1 to SR5 from that of release 1.4,
the speed grade (the compact block with ``clk_core`` at 10.0 ns), PR1 to
PR4 from that of release 1.5, power recovery (the speed grade within 1.3's
power), and BR1 to BR4 from that of release 1.6 (release 1.5's design in
1.2's outline at 12.0 ns, a drop-in for 1.2). PM1 to PM4 were found at the
ports of the released design after release 1.6, and 1.6.1 mends the first
three (releases 1.0 to 1.6 carry them). The last column gives the testbench
run (``+test=NAME``), bench or flow check that covers the finding.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - The valley search writes site-table word 37 on port 0 in the cycle
       the decision reads word 37 on port 1 for site (2, 5). The macro
       returns undefined data. Histogram and weight words have the same
       case.
     - serious
     - Each SRAM wrapper holds a port-1 read of the word being written on
       port 0 for one cycle, so the read returns the new word, and asserts
       that the macro never sees the case.
     - ``+test=collisions``, the wrapper assertion in every run
   * - DR2
     - After an odd number of AHB transfers the request toggle is 1. A core
       reset alone clears the core's toggle, and on release the last request
       (an old site-table write) is replayed. The ``PIXEL`` copy has the
       same fault.
     - serious
     - On leaving reset the receiving side takes the synchronized sender's
       toggle as its own. The core sends ``PIXEL`` again once both domains
       are out of reset, and the camera side takes no ``cam_sof`` until
       the copy has landed.
     - ``+test=reset_core``, ``reset_cam``, ``reset_ahb``, after odd and
       even numbers of writes
   * - DR3
     - ``rst_cam_n`` pulses at image row 50 of a first image. The
       first-image register then holds rows 0 to 10 of this shot and 11 to
       15 of the last one, and the second image mixes two shots unmarked.
     - serious
     - A first-image valid bit, set when a first image completes and
       cleared by any reset, any closed image and every first-image
       ``cam_sof``. A second image without it reports bits 2 and 3 as zero
       and erasure on every site, and is counted in ``NOFIRST_COUNT``.
     - ``+test=reset_cam``, ``+test=closed_images`` (case ``no_first``)
   * - DR4
     - A 96 x 64 image with ``grid_y`` 0 never delivers grid row 64, so site
       row 15 is never scored. An 80-wide image with ``grid_x`` 28 never
       delivers words 20 to 23, and no flag word leaves at all.
     - serious
     - The grid must lie inside the image. An image cut short or too narrow
       is closed, its unscored sites leave as erasure, all 16 words still
       leave, and ``CLOSED_COUNT`` counts it.
     - ``+test=closed_images`` (cases ``short_image``, ``narrow_image``)
   * - DR5
     - At power-up site 37 holds random bins (bin 5 at 243, bin 13 at 190),
       and the valley search overwrites a threshold just loaded over AHB. In
       simulation the bins are X, and so are the thresholds.
     - serious
     - A clear zeroes both histogram macros in 512 cycles with
       ``hist_busy`` set, on a write of ``HIST_CLEAR``, ``HIST_BASE`` or
       ``HIST_SHIFT``. The search is off after reset and moves a threshold
       only when both peaks hold ``valley_min``.
     - ``+test=valley``
   * - DR6
     - Row 15 makes 32 sites final in about 20 cycles. At one site per cycle
       and with rows 14 and 15 in one histogram macro, row 15's word leaves
       at about 36 cycles, and two halvings push it past 40.
     - serious
     - The site-table word is read when the raw score arrives, the
       correction finishes two sites per cycle, histogram rows alternate
       between the macros, and a 32-entry queue keeps updates and halving
       off the flag path.
     - ``+test=workload`` (``flag_latency_cycles`` at most 40),
       ``+test=collisions`` (case ``saturate``)
   * - DR7
     - ``rst_core_n`` falls and the camera side sees it two ``clk_cam``
       edges later (up to 32 ns), so ``cam_ready`` stays high and two beats
       are taken by logic in reset. The AHB side has the same window.
     - serious
     - First fixed with asynchronously set view flops, which R2-3 showed to
       be unsafe. As built, each neighbour stops its port within three or
       four of its own edges, and the resetting domain acts later, 9, 5 or
       4 of its edges after the pin.
     - an assertion in every run, ``+test=reset_core``, ``reset_cam``,
       ``reset_ahb``
   * - DR8
     - The search reads bins 0 to 7 of a site, the histogram unit halves the
       site, and bins 8 to 15 are read already halved, so the valley moves by
       one bin.
     - minor
     - The search reads the site again if the histogram unit changed it
       during the reads.
     - ``+test=valley``
   * - DR9
     - The macros have signal pins on all four edges (port 1's address pins
       on the east end and on the top and bottom edges, port 0's on the west
       end), so a macro flush with the core edge buries pins.
     - minor
     - Every macro keeps 40 um clear on every side, and its orientation is
       chosen from the pin positions.
     - floorplan check (clearances, orientations)
   * - DR10
     - The first outline assumed 0.42 mm2 of cells, but the scan netlist is
       estimated at about 0.26 mm2 plus 0.06 mm2 of taps, which gives 43% at
       6.0 mm2. The estimate also reaches only about 28,000 placed cells at
       four lanes and 32,000 at six.
     - minor
     - The outline comes from the measured scan-netlist area with taps.
       ``NUM_LANES`` is set from the first synthesis, and the planned size is
       corrected if it is still off.
     - floorplan check (utilization), first synthesis cell count
   * - DR11
     - From the southwest corner to H0's clock pins is about 4.9 mm, at
       least 1.7 ns at ss even with ideal repeaters, against an insertion
       limit of 3.5 ns.
     - minor
     - A hand-placed trunk of large clock buffers to the centre of the
       sinks, and the tree balanced from there.
     - insertion delay and skew script at every corner
   * - R2-1
     - The occupied peak drifts to mid-range (bin 2 at 90, bins 3 to 5
       empty, bins 6 to 9 at 30, 120, 115 and 30, ``valley_min`` 32). Fixed
       halves give peaks at bins 7 and 8 with nothing between, and the
       threshold lands inside the occupied peak, so about half the atoms
       read empty.
     - serious
     - The lower peak is the highest bin below the bin of the site's
       current threshold, the upper peak the highest bin from it up, and the
       site is left alone when no bin lies between them. With the
       threshold in bin 4 the peaks are bins 2 and 7, and T becomes 98304.
     - ``+test=valley`` (case ``valley_drift``)
   * - R2-2
     - An AHB write to a weight bank is at the macro (select and write
       enable active, address 0x1FF) when ``rst_core_n`` falls just before
       the macro's clock edge. The flops driving the macro clear at slightly
       different times, and the macro writes another site's word.
     - serious
     - Every reset is synchronized in assertion and release, and every flop
       is reset synchronously, so macro inputs change only on clock edges.
       The added cycles are in the minimum lengths (200, 150 and 150 ns).
     - ``+test=reset_core``, ``+test=reset_min`` (tables read back)
   * - R2-3
     - Another domain's asynchronously set view flops fan out to several
       ``hclk`` flops that are not in reset. When the view changes near an
       ``hclk`` edge they disagree, and the master sees a malformed ERROR, a
       stale OKAY or a hang.
     - serious
     - A domain sees another domain's reset only through two-flop
       synchronizers, of the pin and of the internal reset. The resetting
       domain's internal reset acts after the neighbouring ports have
       stopped.
     - ``+test=reset_core``, ``reset_cam``, ``reset_ahb``, ``reset_min``,
       the crossing check at sign-off
   * - R2-4
     - With grid 28/31 and no gap, the next shot's ``cam_sof`` comes 1.3
       core cycles after the last beat and clears the first-image valid bit,
       but rows 14 and 15 are decided about 25 cycles later and report state
       0, loaded 0 and erasure 1.
     - serious
     - Image starts travel through the pipeline in order with the data, and
       the valid bit is cleared when the start reaches the decision unit.
     - ``+test=workload``, ``+test=closed_images`` (case ``back_to_back``)
   * - R2-5
     - A ``HIST_SHIFT`` write from 15 to 16 starts a clear, which reaches
       site 255 last. The search reads that site's old bins, converts bin 6
       with the new shift and writes 393,216, so every atom there reads
       empty.
     - serious
     - A clear or a write of ``HIST_BASE`` or ``HIST_SHIFT`` abandons the
       site in progress, and the search waits for the clear to end.
     - ``+test=valley``: a ``HIST_CLEAR``, ``HIST_BASE`` or ``HIST_SHIFT``
       write lands 2, 300 or 2,500 ``hclk`` cycles into a pass whose every
       site would move. Each threshold must then be its loaded value or the
       one from the old base and shift, the moved sites must form one run,
       and nothing may move after the clear. The write is not aimed at one
       site's four bin reads, and the site in progress may keep an old-base
       value.
   * - R2-6
     - A closed image cannot leave the histograms untouched, because the 160
       scores of rows 0 to 9 have already left the queue. Keeping the rule
       would need storage for 256 pending bins and a commit pass.
     - minor
     - The specification now says that sites final before the close keep
       their counts and all other sites add none. The reference model
       follows it.
     - ``+test=closed_images`` (case ``closed_hist``)
   * - DR12
     - The core leaves reset and sends its first ``PIXEL`` copy while the
       camera side still sees the core in reset. On its own release the
       camera side takes the sender's toggle as its own, the request is
       swallowed, and ``cam_ready`` never rises.
     - serious
     - The requester waits a fixed number of its own cycles after leaving
       reset, longer than the receiver's three-cycle view, before its first
       request.
     - ``+test=reset_min`` (each reset alone and together, in each cycle of
       a transfer), ``+test=reset_core``, ``reset_cam``
   * - DR13
     - A master starts a write on the second ``hclk`` edge after
       ``hresetn`` rises, while the slave is still in its four-stage
       synchronized reset with ``ahb_hreadyout`` high and ``ahb_hresp``
       low. The write looks complete and is lost.
     - serious
     - The specification states that a transfer may start from the fifth
       ``hclk`` rising edge after ``hresetn`` rises.
     - ``+test=reset_ahb`` (a transfer at the fifth edge)
   * - E1
     - The totals are added by editing ``rtl/`` and the flow scripts. ``make
       final`` then builds a new block instead of the 1.0 database, so the
       ECO has no base to be compared with and release 1.0 can no longer
       be rebuilt.
     - serious
     - Every source change is a patch in ``eco/`` that make applies to a
       copy in ``build/eco/src``. The ECO stage (``eco/totals.tcl``) starts
       from the 1.0 database that the unchanged files rebuild.
     - the ``frozen`` check of the ``himalia_scl_eco`` sign-off run (start:
       the 1.0 DEF), and the 1.0 hand-off checksums of the release record
   * - E2
     - The 1.0 tree has 0.596 ns of skew at ss against the 0.6 ns limit. A
       new flop hung on the leaf that holds the latest sink, or placed
       150 um from its leaf, arrives after 3.260 ns and takes the skew over
       the limit. Spare flops would add sinks that the tree builder never
       balanced.
     - serious
     - New flops go only on ungated clk_core leaves whose sinks all arrive
       at least 0.12 ns inside the earliest and latest arrival, three at
       most per leaf, and are placed among that leaf's sinks. No spare flops
       are added.
     - ``make eco-clock-check`` (skew and insertion at every corner, new
       flops included)
   * - E3
     - The ECO configuration under the 1.0 name overwrites 1.0's rows in
       ``runs/signoff.csv`` and answers to 1.0's pending rows. One that does
       not include the locked limits signs off against its own. A release
       run in a checkout with no lock folder beside it shows the lock check
       as N/A.
     - serious
     - ``signoff/himalia_scl_eco.toml`` is named ``himalia_scl_eco`` and
       includes the locked limits file. The release run is made in a clean
       checkout beside the lock folder.
     - the verdict lines of the 1.1 release run (lock passed)
   * - E4
     - "The totals change when the last row is decided" names an internal
       event. The bench can't tell from the ports whether a read 30 cycles
       after the last beat must see the new pair, and an image's last beat
       can come long after its grid's last pixel, whose beat decides it.
     - moderate
     - The specification gives the window from the beat that carries the
       grid's last pixel: a read before it returns the previous pair, one
       40 ``clk_core`` edges or more after it the new pair, one in between
       either pair, and never a mixture.
     - the window sweep of the bench (see the Himalia-SCL interface,
       Image totals)
   * - E5
     - A README that calls the block released and signed off after a run
       that ends SIGNOFF OPEN on the mutant row, with an own proof standing
       in for the command's, tells the chip team that sign-off passed.
     - moderate
     - Only a SIGNOFF PASS is called signed off. An OPEN run is reported as
       not signed off, with the open row and the own check that stands in
       for it.
     - the README's verdict lines and the 1.1 release record
   * - MR1
     - The 1.2 patches stand in ``eco/`` beside those of 1.1. The 1.1 stage's
       pattern (``eco/*.patch``) then picks them up, ``make eco`` builds the
       1.1 copy with the 1.2 RTL, and neither the 1.1 base nor its
       ``[frozen]`` start holds any longer.
     - serious
     - The 1.2 patches stand in ``eco/release_1_2/`` with their own make
       include, which patches a copy of the 1.1 patched sources. The 1.1
       stage and its patches are unchanged.
     - ``make base-check-1.1``: the 1.1 views that ``make eco`` rebuilds
       equal r15's checksums (in ``make signoff``)
   * - MR2
     - ``valley_busy`` is taken as ``state != IDLE``. With the search
       enabled the state passes through IDLE for one cycle between two
       sites, so a read there returns 0 while the search runs.
     - serious
     - The bit is the search's clock-gate enable register (``valley_enable``
       or not idle, one cycle late), which reads 1 throughout an enabled
       search. The specification gives the window after a clear.
     - ``+test=valley``, reads of ``STATUS`` throughout searches against the
       model; a copy with the bit taken from the state fails it
   * - MR3
     - A bench check that an AHB write of the site table stands after the
       clear passes with the bit stuck at 0, because that write stands
       whatever the bit says.
     - serious
     - The use of the bit is that the site table is final once a read
       returns 0. The bench clears ``valley_enable`` across the end of the
       valley find and the write, polls to 0, and reads the site under way
       twice over a long gap.
     - ``+test=valley``, the clear sweep, which fails on a copy whose bit
       drops before a late write lands; a bit stuck at 0 passes it, since
       the write lands before the first poll, and fails the "1 while
       enabled" check instead
   * - MR4
     - ``LAST_TOTALS`` with ``IMAGE_COUNT`` saturated needs 65,535 images,
       over a second of simulated time, far beyond a bench run.
     - serious
     - The specification states that ``LAST_TOTALS`` takes every image
       whatever ``IMAGE_COUNT`` holds, and a formal check of the register
       unit proves it.
     - ``make last-totals-proof`` and its bad case (the update gated by the
       count), in CI
   * - MR5
     - An incremental global and detailed route on the routed 1.1 block
       moves neighbouring nets and clock trunks, and lowering the top layer
       stops at old guides.
     - serious
     - The changed and tie nets are routed in a scratch session from the
       DEF with every other net held as special wiring, and only their
       wiring is spliced into the rewired DEF.
     - ``[frozen]`` with ``base_layers`` and ``clock_tree`` and the
       nets-rerouted goal (37) in r17, and the clock-tree check on the 1.2
       layout (skew 0.583 ns at ss, 1.1 had 0.584 ns)
   * - CR1
     - The shared sign-off settings give the static IR check 75 met5 feed
       points a net at x = 20 and 3050 um up to y = 2050.88 um, for the
       base die of 3084 x 2064 um. On the derivative's die of about
       2664 x 1784 um the east points and the top west ones lie on no
       wire, so the IR check can't run; the derivative's file can't replace
       them, since included files add up.
     - serious
     - The base's points move unchanged into
       ``signoff/himalia_scl.base_power.toml``, which the 1.0, 1.1 and 1.2
       configurations include; the derivative's points, at both ends of its
       own 129 met5 straps, are generated from its routed DEF by
       ``flow/compact/feed_points.py`` into
       ``signoff/himalia_scl_compact.power.toml``.
     - the derivative's sign-off IR check (r19) and
       ``make compact-feed-points-check`` (the committed points equal those
       of the routed DEF; a DEF without straps is refused); the base
       configurations' IR figures in the release run
   * - CR2
     - ``flow/floorplan.tcl`` places four macro columns and stops on a core
       of 2653 um, and ``flow/clock_tree.tcl`` runs the trunk at mid-height
       across the derivative's line buffers. Both, and every file in
       ``flow/settings/``, are inputs of the 1.0 stages, so an edit or a
       derivative settings file dropped there rebuilds 1.0 and breaks its
       base check.
     - serious
     - The derivative has its own floorplan, clock-tree and placement
       scripts and settings in ``flow/compact/``, run by
       ``flow/compact/run.tcl``, which reads ``flow/compact/settings/``
       after the shared set-up; the other stage scripts are shared as they
       are. No input of the 1.0 stages changed.
     - ``make base-check``, ``base-check-1.1`` and the new
       ``base-check-1.2`` (r18's checksums) in ``make signoff``
   * - CR3
     - The derivative's correlation would rest on the base's wire fit (r05),
       and refitting with ``make rc-fit`` overwrites
       ``flow/settings/rc_fitted.tcl``, which synthesis and every 1.0 stage
       read.
     - serious
     - The derivative's fit is its own file,
       ``flow/compact/settings/rc_fitted.tcl``, written by ``make
       compact-rc-fit`` (the fit's output is ``RC_FIT_OUT``) from its own
       extraction; the first routed trial used the base's values.
     - ``make compact-correlation`` on the derivative's final layout and its
       bad case, and the base checks
   * - SR1
     - 1.3 sends the last row's flags 23 cycles (276 ns) after the last beat.
       A plan that allowed eight added stages gives about 31 cycles at
       10.0 ns, 310 ns, later than the part that the grade replaces, while
       the 40-cycle bound still passes.
     - serious
     - The speed grade's configuration holds ``bench_flag_latency_cycles``
       to at most 27 (270 ns), aiming at 25, and at most two stages may be
       added on the end-of-frame path. None was added: 23 cycles, 230 ns.
     - the goal in ``signoff/himalia_scl_fast.toml``, judged by the fast
       sign-off's goals check on the bench's workload run (r25)
   * - SR2
     - The locked limits keep ``scan_*`` at 8.0 ns outside the block in both
       modes, which leaves 1.64 ns inside at 10.0 ns. A scan input path with
       a 1.16 ns hold delay cell had +0.98 ns at 12.0 ns, about -1.0 ns at
       10.0 ns, and no retiming reaches it.
     - serious
     - Chains start on the plain mux-D flop nearest their ``scan_in`` pin
       and end on the flop nearest their ``scan_out`` pin, moved next to it
       beyond 100 um. The flow times port budgets from each corner's own
       mean register, as sign-off does, and the scan input nets take their
       hold delay only in the final ECO round, on the extracted wires. The
       limit stays.
     - the fast sign-off's slack, clocks and constrained checks in
       functional mode (r25)
   * - SR3
     - Shift mode times the three clocks as one 40 ns source with
       ``clk_core`` about 1.5 ns after ``clk_cam``; hold repair put delay
       cells of about 1.2 ns at ss on the camera FIFO's read data, which
       core paths share. At 10.0 ns that is about 2 ns of setup, and the
       1.3 trial at 170 um spare pitch lost its correlation check to it.
     - serious
     - In shift mode the scan flops' D pins have no hold check from
       registers, since every scan flop loads SCD there; hold stays checked
       on SCD, the lockup latches and the ports, and functional mode checks
       D. The exception's proof is that ``scan_en`` reaches every scan
       flop's SCE through buffers and inverter pairs.
     - ``make fast-scan-enable-check`` and its bad case (one SCE cut from
       the tree); the delay cells fell from 412 to 153 on the first fast
       layout (r22); ``u_cam_fifo.rd_data`` at placement (r22) and in the
       closing run (r25); the fast sign-off's exceptions and constrained
       checks
   * - SR4
     - The compact floorplan script sizes the core from the netlist at 60%;
       with the retiming cells it draws a larger die and moves every macro
       and pin, and forcing the die breaks the floorplan check's 60% within
       one point.
     - serious
     - The fast floorplan takes 1.3's die, core, rows, macro places and pins
       from a record of the 1.3 layout, global placement keeps the pins, and
       the grid comes from the same script on the same outline. The
       floorplan check compares all of them with the record, the grid on the
       placed design, and holds the utilization to at most 65%.
     - ``make fast-floorplan-check`` with its bad case (``flag_ready`` moved
       10 um), ``make fast-outline-check`` (the record equals this build's
       1.3 layout), ``make base-check-1.3``, and the hand-off LEF of 1.4
       against 1.3's (r26)
   * - SR5
     - At a bench period of exactly 10.0 ns every ``hclk`` edge falls 0.2 ns
       after a ``clk_core`` edge for the whole run, so the AHB crossing and
       the reset sweeps across it would see one phase only.
     - serious
     - The fast design description runs the bench at 9.95 ns, within the 1%
       that sign-off allows, with the constraints at 10.0 ns.
     - the fast sign-off's bench and gate-level runs at 9.95 ns (r25)
   * - PR1
     - AHB writes the site table on port 0, and images follow. With a gate
       on port 0's clock alone, the macro's port 0 registers keep chip
       select, write enable and the address of that last write; every image
       the decision reads that word on port 1, and the SRAM model returns X
       for it as a same-word collision. The same happens after a search
       write, and after an AHB write to a weight word that a lane reads.
     - serious
     - One gate for each macro drives both clock pins, enabled by ``p0_en
       || p1_en``, so both input registers sample the same edges. Only the
       seven macros on the ungated clock get one; the histogram's keep the
       unit's gate. The same-word hold and its assertion stay.
     - the locked bench on the 1.5 sources (r27) and in the closing run's
       bench and gate-level runs on the synthesized netlist (r28), the
       workload, table and valley tests among them
   * - PR2
     - Synthesis gating of the flag buffer would put ``flag_ready``, which
       has 3.64 ns inside the block, on a gate's enable, whose clock comes
       ahead of the registers' and which adds the gate's setup.
     - serious
     - Registers whose enable depends on a port input or on a late path stay
       ungated; register gating by synthesis was tried on four groups that
       leave out the flag buffer and the camera FIFO's read side, and not
       adopted (PR3). The SRAM gates' enables are registers through one OR.
     - ``make fast-lp-gate-enables``: at placement the SRAM gates' worst is
       +7.09 ns, in the closing layout +4.73 ns, the unit gates' +5.42 ns;
       ``flag_ready`` to its registers +0.511 ns in the closing run's
       clocks and slack checks (r28)
   * - PR3
     - The compact tree script feeds every gate on ``clk_core`` from the
       trunk's end; its trials reached 3.50 to 3.93 ns with more feeds, and
       1.4 stands 0.052 ns under the 3.5 ns limit. Gates in the shared SRAM
       wrappers would also put a second gate behind the histogram's.
     - serious
     - The SRAM gates are leaf gates: a copy at each macro clock pin hangs on
       the main tree with no trunk feed, and the tree builder counts the
       gate's delay when it balances. The histogram's macros keep one gate
       (the wrapper's gate is a parameter, off there). Register gating's 52
       gates failed the limit in every arrangement tried, so it was not
       adopted.
     - the project's clock-tree check on the trial and closing layouts:
       3.419 ns and 0.391 ns at ss with the 18 macro clock pins behind their
       gates (r27, r28); the register gating trials at 3.67 to 4.19 ns at
       the tree stage (r27)
   * - PR4
     - 1.4 met the mutant bar exactly (26 of 30, 14 of 20), and new gate
       expressions in the RTL can draw a survivor.
     - serious
     - Register gating by synthesis leaves the RTL as it is; the SRAM gates'
       enable is one OR of existing registers; ``signoff run --only
       mutants`` ran on the 1.5 sources before the first layout. The design
       is never changed to remove a mutant.
     - the early mutant run (26 of 30, 15 of 20; 1.4's survivor in
       ``u_line_buffer.ram_p0_addr`` is now set aside as an idle SRAM pin
       and redrawn, r27) and the closing run's mutant check (the same
       figures, r28)
   * - BR1
     - The base floorplan script sizes the core from the netlist it is
       given. 1.5's netlist has 106 more scan flops than 1.0's, which would
       widen the core by three or four sites, to at least 3084.76 x
       2064.48 um (6,368,423 um2) against the goal of at most 6,366,600 um2,
       and move the macros and pins. The base script places no spares.
     - critical
     - 1.6's floorplan script reads 1.2's die, core, rows, macro places and
       pins from a record of 1.2's routed layout, global placement keeps the
       pins, and the base grid script draws the grid on the same outline.
       Spares stand on the compact derivative's grid at a pitch of 250 um.
     - ``make base-lp-floorplan-check`` with its bad case (``flag_ready``
       moved 10 um), ``make base-lp-outline-check`` (the record equals this
       build's 1.2 layout) and the hand-off LEF of 1.6 against 1.2's (r31)
   * - BR2
     - The plan and the new limits file's comment quoted r11's die
       (3083.84 um wide) instead of 1.2's (3083.38 um). A layout one site
       wider still meets the die goal, so only the drop-in checks would see
       it.
     - low
     - The outline is taken only from 1.2's record (3083.38 x 2064.48 um).
       The base limits file's comment keeps r11's figure.
     - the floorplan check against 1.2's record (r30, r31)
   * - BR3
     - 1.5's specification states ``clk_core`` at 100 MHz, the last row's
       23 edges as 230 ns and a read of ``valley_busy`` 5,000 cycles (50 us)
       after a clear's OKAY. At 12.0 ns 5,000 cycles take 60 us, so software
       that polls at 50 us reads the bit at cycle 4,167.
     - serious
     - A specification patch of 1.6's own states 83.3 MHz, 276 ns and 60 us.
     - the design check reads the patched specification in the early and
       closing runs (r30, r31, r34); make checks that 1.6's RTL is 1.5's
       with the port mends alone when it builds the copy
   * - BR4
     - At a bench period of exactly 12.0 ns ``hclk`` rises only 1.2, 5.2 or
       9.2 ns after a ``clk_core`` edge, and 1.5 met the mutant bar exactly
       at 9.95 ns. A survivor caught only at another phase would have no
       remedy inside the release.
     - serious
     - The bench runs at 11.95 ns with the constraints at 12.0 ns, and the
       lock, design, bench, mutant and coverage checks ran before any
       layout.
     - the early run (26 of 30, 15 of 20, the same 56 mutants and verdicts
       as 1.5's release run, r30) and the closing run's mutant check (r31)
   * - PM1
     - A core reset alone, with an ID read whose address phase is 59 to
       79 ns after ``rst_core_n`` rises: the slave flips its request toggle
       while it sees the core in reset and ends the read with ERROR, the
       core, already out of reset, answers it, and the late acknowledge
       ends the next transfer after two wait states with the previous
       result. From then on ``VALLEY_MIN`` reads 0 after a write of 0x5A and
       ``ID`` reads 0x5A. An AHB reset during a histogram read that the core
       finishes later does the same in about one reset in ten.
     - critical
     - The slave refuses a transfer while it sees the core in reset, and the
       core gives no acknowledge for a request during which it saw the AHB
       side in reset (r33).
     - ``make port-cases-test`` (core_reset, ahb_reset) with the RTL before
       the mend as its bad case
   * - PM2
     - Five images of one beat (4 x 1, closed by their narrow row) and then
       a 68 x 65 image at one beat a cycle: ``CLOSED_COUNT`` +5, 80 words,
       and the 68 x 65 image is lost with no word and no count, because a
       ``cam_sof`` that finds the four-entry image list full is ignored and
       a closed image holds its entry for 17 cycles after the pipeline goes
       idle.
     - critical
     - An image closed before grid row 4 leaves the list with one event, the
       list holds 32 images, and the next start takes a closed image's
       remaining rows along, with drops counted (r33).
     - ``make port-cases-test`` (image_bursts), the assertion
       ``image_list_room`` in every simulation
   * - PM3
     - During a camera reset the core adopts the camera side's ``PIXEL``
       acknowledge while the camera side adopts the core's toggle, so the
       two can end one flip apart with no fresh copy behind it, and
       ``cam_ready`` rises on an old ``PIXEL`` value.
     - serious
     - The core holds its toggle during a camera reset, so it only flips
       with fresh data (r33).
     - ``PIXEL`` writes swept against camera and core resets in a chip-level
       simulation outside the project's benches (r33)
   * - PM4
     - An ``hresetn`` pulse shorter than one ``hclk`` period (8 ns), which
       only ``clk_core`` samples, cut a read in 5 of 60 positions tried:
       the core dropped or stopped answering the request, the slave never
       reset and waited forever. The RTL before the mend hung in 4 of 60.
     - low
     - None in 1.6.1: the pulse is below the 150 ns minimum, for which the
       specification allows a partial effect. Taking the AHB side's reset
       from the slave's synchronized internal reset instead of the pin
       would remove it.
     - open
