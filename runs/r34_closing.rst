r34: closing run of release 1.6.1
==================================

The layout is the one that ``make base-lp`` builds at commit e01919b:
release 1.5's RTL with the port mends (``base_lp/patches/02_port_mends.patch``)
and 1.6's specification patches, synthesized at 12.0 ns, in 1.2's outline
with 1.6's flow and settings unchanged (r33). The final DEF's md5 is
08642bbb, the synthesized netlist's 20a19e98, the routed netlist's 2bc02477
and the ss SPEF's 0cc28e77. The build was made again after the 1.6 stage
margins file was added (it is read by every stage but changes nothing in
them) and gave the same four files.

The run
-------

``signoff run signoff/himalia_scl_base_lp.toml --record`` ended SIGNOFF
PASS after 36 minutes, with every check of the configuration passing, and
wrote the configuration's figures to ``runs/signoff.csv``::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  crossings    9 of 9 items passed, 164 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  antenna      1 of 1 items passed, 179 s
    PASS  placement    4 of 4 items passed, 507 s
    PASS  electrical   19 of 19 items passed, 573 s
    PASS  parasitics   3 of 3 items passed, 574 s
    PASS  slack        36 of 36 items passed, 577 s
    PASS  corners      12 of 12 items passed, 582 s
    PASS  macros       11 of 11 items passed, 871 s
    PASS  bench        17 of 17 items passed, 899 s
    PASS  constrained  19 of 19 items passed, 954 s
    PASS  exceptions   3 of 3 items passed, 954 s
    PASS  clocks       22 of 22 items passed, 954 s
    PASS  sdc          24 of 24 items passed, 954 s
    PASS  coverage     3 of 3 items passed, 1135 s
    PASS  lvs          11 of 11 items passed, 1202 s
    PASS  equiv        6 of 6 items passed, 1342 s
    PASS  gatesim      24 of 24 items passed, 1349 s
    PASS  routing      6 of 6 items passed, 1357 s
    PASS  power        5 of 5 items passed, 1390 s
    PASS  rtl          7 of 7 items passed, 1428 s
    PASS  ir           2 of 2 items passed, 1540 s
    PASS  mutants      2 of 2 items passed, 1819 s
    PASS  drc          3 of 3 items passed, 2122 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS himalia_scl_base_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A first start of this run stopped at once on the equivalence check, because
the base macro views under ``build/flow/setup`` that the common
configuration names had not been built in this build folder; ``make setup``
made them and the run was started again.

Figures
-------

====================================== ===================== =====================
figure                                 1.6 (r31)             1.6.1
====================================== ===================== =====================
setup at ss                            +1.179 ns             +1.119 ns
worst setup path                       ``scan_lockup_5_16``  ``scan_lockup_2_7``
                                       to ``u_ahb_slave``    to ``u_ahb_slave``
                                       (scan data)           (scan data)
hold at ff                             +0.091 ns             +0.100 ns
worst hold path                        ``cam_data[2]``       ``cam_data[40]``
power on the workload, tt              90.04 mW              91.57 mW
last row's flags after the last beat   23, 276 ns            23, 276 ns
IR, ``VDD`` and ``VSS``                0.266%, 0.269%        0.286%, 0.287%
wire                                   3.01 m                3.13 m
synthesized cells                      33,217                34,796
placed cells                           41,411                43,082
coverage, lines and branches           99.44%, 99.18%        99.33%, 98.74%
mutants, all and control               26 of 30, 15 of 20    27 of 30, 15 of 20
====================================== ===================== =====================

Power by class: internal 27.93, switching 9.51, leakage 0.14, clock 12.79,
sequential 21.74, combinational 1.03 and macro 56.01 mW (54.00 added by
``[power.macro_mw]``, 2.01 from the SRAM views); standard cells 35.56 mW
(``make base-lp-power-breakdown``). The 1.5 mW over 1.6 is mostly the
clock tree (12.61 mW against 11.81) and the line buffer (7.52 against 7.06),
which has 28 more image-list entries. SRAM duties on the workload are 1.6's
(``make base-lp-sram-duty``: line buffers 4.97 and 5.00%, weight banks 3.02
to 3.03%, site table 2.02%, histograms 2.74 and 2.72%), and the gated clock
power agrees with the sign-off's SRAM rows (2.02 mW against 2.01).

The mutant draw changed with the RTL. Not caught in the all draw: 16, 18 and
25 (survived, as in 1.6), 19 and 24 (proved equivalent) and 12 (set aside by
rule); in the control
draw: 91, 96, 106, 109 and 111 survived. Number 109 is new: it holds the
``stat_drop != 0`` enable of ``DROP_COUNT`` at 1, which then writes the
counter's own value back whenever no word is dropped, so no test can tell
it from the design. Number 96 (the reset of the line buffer's port-0
address on a flush, whose only reader is a disabled macro port) was set
aside by rule in 1.6's draw.

Project checks
--------------

On this layout, each with its bad case where it has one: the floorplan
check (die, core, rows, nine macros, 256 pins and the grid as recorded,
utilization 45.5% at the floorplan); the clock-tree check, 2.994 to
3.471 ns and skew 0.477 ns at ss (0.234 tt, 0.155 ff) over 9,209 sinks with
the 18 macro clock pins; SRAM pin slews at most 0.170 ns (data), 0.165 ns
(address) and 0.157 ns (clock); the scan shift through eight chains; the
scan-enable proof; the four-state checks of the RTL and of the routed
netlist; the correlation check with 1.6's stage margins
(``doc/correlation.rst``); gate enables at ss, SRAM gates +7.86 ns and unit
gates +7.56 ns, ``flag_ready`` +1.33 ns on the flow's extraction (+1.434 ns
at sign-off); capture-cycle hold met at ff for every clock pair; the
hand-off views (``make handoff RELEASE=1.6``) and their check. The LEF check
and the outline record check need the 1.2 layout and run in the release
run.

Three of these needed a change before they passed on 1.6.1:

* The clock-tree check's bad case for 1.6 was the base's, which slows the
  second trunk inverter and the driver of ``u_histogram.u_hist0``'s clock
  pin. On 1.6.1 that driver is a small pad buffer and the skew stayed at
  0.512 ns, so two expected skew findings were missed. 1.6 now takes the
  compact derivative's bad case (the second trunk inverter and the first
  gate feed cut to drive 1), since its tree has the same trunk and gate
  feeds; it gives all four expected findings.
* The four-state check's bad case, a core reset of 40 ns, no longer leaves
  an output unknown on 1.6.1, because the ``PIXEL`` copy no longer adopts the
  camera side's acknowledge, which had carried the unknown value to
  ``cam_ready``. 1.6's bad case is now no core reset at all
  (``tests/cases/xcheck_bad_blp``), which leaves ``flag_valid``, ``flag_row``,
  ``flag_image`` and ``cam_ready`` unknown.
* The correlation check failed on one scan-data endpoint at global route
  (0.493 ns against the base's margin of 0.25 ns). 1.6 now has the speed
  grade's scan-data margin of 0.55 ns, for the speed grade's reason
  (``doc/correlation.rst``).

The insertion delay of 3.471 ns meets the limit of 3.5 ns but not the aim of
3.4 ns. A trial without the inverter pair on the main branch (same RTL,
``::clock(main_delay_pairs)`` 0, in a separate build) gave 2.844 to
3.437 ns and a skew of 0.593 ns, worse on skew and still over the aim, so
the layout keeps the pair.

Not run
-------

``make signoff`` and the release run come in r35.
