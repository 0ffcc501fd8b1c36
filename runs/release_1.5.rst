Release 1.5
===========

Release 1.5 offers the block in two speed grades of the same RTL, function and latency, in the same outline with the same pins, SRAMs, floorplan and supply grid. The 160 MHz grade is release 1.4's layout. The 176 MHz grade (5.68 ns) is synthesized and laid out at its own period in a build of its own, because the one layout that closes 5.68 ns costs the 160 MHz grade its power goal (Design plan, section "Speed grade", and run record "Speed grade: the layout of release 1.4 at 5.68 ns"). The testbench, the model, the vectors, the workload, the corners, the port budgets, the uncertainties and the test modes' constraints are those of release 1.4.

What changed
------------

- The functional constraints take the sample period from ``XPIC_SAMPLE_PERIOD``, 6.25 ns unless set, for the clock and for the crossing, reset and scan-input bounds. ``GRADE=176`` sets 5.68 ns, the build folder ``build/xpic_176``, the design description designs/xpic_176.json (generated from design.json) and the sign-off configuration signoff/xpic_176.toml. ``make grade-design-check`` compares the description with a fresh generation, and it failed on a copy whose period read 5.69 ns. Both grades' configurations include the same locked limits and a common part, signoff/xpic_common.toml. Only the 160 MHz grade has the power goal of 210 mW.
- The ECO stage upsizes the slowest stage of each path that its repair leaves failing, keeps a cell only where no scene's worst slack drops and the total negative slack shrinks, and takes back a cell that legalization moved more than 25 um. In the 176 MHz grade's build the repair took back every step on the test-mode reset path into channel 2's re-read flag (-0.168 ns with the fill allowance), which ends on a ``nor4_1`` with a 0.75 ns edge. The upsizing step kept five cells, two of which legalization moved 42 and 87 um and which were then taken back, and brought shift and capture setup without the fill from +0.230 to +0.506 ns, and with the fill from -0.092 to +0.137 ns. The 160 MHz grade's repair leaves no miss, so the step does not run there.
- The floorplan check allows the 176 MHz grade 8 points of utilization growth over the starting 63%, against 7 for the 160 MHz grade. Both start at 63.0% (their synthesized cell areas differ by 0.03%), and the 176 MHz grade's final layout stands at 70.4% of the notched core, against 67.8%. With 7 points the check failed it, as it fails it again with ``utilization_growth.176=0.07`` on the command line.
- CI runs the 176 MHz grade's design description check, bench, synthesis, equivalence, layout through the ECO stage, route check, equivalence of the ECO stage's netlist and early sign-off after the 160 MHz grade's steps.

160 MHz grade
-------------

A fresh clone of commit 6e29eae ran beside the lock folder with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     3,781 s
   make views                               2 s (every view already built by make signoff)
   make abstract-trial                      56 s, PASS
   make density-record                      3,254 s, PASS (tables identical to release 1.4's)

The build's final DEF and routed netlist are byte-identical to those of release 1.4's record build, and its merged GDS differs from release 1.4's only in time stamp records (1,266 bytes of 122,741,752), so the constraints' period variable leaves the 160 MHz grade's layout as it was. The antenna decks were not run again on it: both found 0 markers on release 1.4's GDS of the same geometry (run record "Release 1.4").

Every own check passed, and the sign-off command gave SIGNOFF PASS with nothing pending:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  placement    3 of 3 items passed, 85 s
   PASS  structure    6 of 6 items passed, 113 s
   PASS  antenna      1 of 1 items passed, 194 s
   PASS  bench        16 of 16 items passed, 204 s
   PASS  grid         7 of 7 items passed, 227 s
   PASS  coverage     3 of 3 items passed, 266 s
   PASS  macros       7 of 7 items passed, 287 s
   PASS  crossings    8 of 8 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 377 s
   PASS  parasitics   3 of 3 items passed, 407 s
   PASS  electrical   28 of 28 items passed, 409 s
   PASS  slack        57 of 57 items passed, 419 s
   PASS  corners      15 of 15 items passed, 442 s
   PASS  mutants      2 of 2 items passed, 470 s
   PASS  gatesim      24 of 24 items passed, 739 s
   PASS  exceptions   3 of 3 items passed, 812 s
   PASS  constrained  26 of 26 items passed, 813 s
   PASS  clocks       24 of 24 items passed, 813 s
   PASS  sdc          33 of 33 items passed, 820 s
   PASS  power        4 of 4 items passed, 1094 s
   PASS  rtl          7 of 7 items passed, 1400 s
   PASS  routing      6 of 6 items passed, 1441 s
   PASS  ir           2 of 2 items passed, 1442 s
   PASS  lvs          10 of 10 items passed, 1933 s
   PASS  drc          3 of 3 items passed, 2048 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 435 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=206.19 period_ns=6.25 setup_slack_ns=0.46898 hold_slack_ns=0.090701 ... output_msps=160
   SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels

Every figure equals release 1.4's, so the grade's rows of runs/signoff.csv, recorded for release 1.4, were not recorded again, and the record check passed 20 of 20 against them. ``make fill-timing``, among the own checks, passed in every mode (``fill_parasitics: wire capacitance of all nets 888.8 pF drawn, 981.0 pF with the fill (+10.37%)``), on the flow's extraction (ns):

Worst slack by mode and corner (ns)

=========  ======  =====  ======  ======  ======
Mode       Corner  Check  Drawn   Filled  Change
=========  ======  =====  ======  ======  ======
func       slow    setup   0.261   0.176  -0.085
func       slow    hold    0.380   0.391  +0.011
func       fast    setup   2.308   2.267  -0.041
func       fast    hold    0.093   0.109  +0.016
shift      slow    setup   0.508   0.192  -0.315
shift      slow    hold    0.380   0.391  +0.011
shift      fast    setup   3.982   3.881  -0.101
shift      fast    hold    0.093   0.109  +0.017
capture    slow    setup   0.508   0.192  -0.315
capture    slow    hold    0.380   0.391  +0.011
capture    fast    setup   3.982   3.881  -0.101
capture    fast    hold    0.093   0.109  +0.017
=========  ======  =====  ======  ======  ======

Port budgets in the functional mode (ns)

===================  ======  =====  ======  ======  ======
Budget               Corner  Check  Drawn   Filled  Change
===================  ======  =====  ======  ======  ======
converter_inputs     slow    setup   0.752   0.634  -0.118
converter_inputs     slow    hold    0.402   0.456  +0.054
pilot_inputs         slow    setup   2.018   1.990  -0.028
pilot_inputs         slow    hold    0.446   0.531  +0.084
demodulator_outputs  slow    setup   1.197   0.998  -0.199
demodulator_outputs  slow    hold    0.450   0.475  +0.025
register_inputs      slow    setup   7.800   7.589  -0.211
register_inputs      slow    hold    0.417   0.465  +0.048
register_outputs     slow    setup  10.047   9.780  -0.267
register_outputs     slow    hold    0.592   0.644  +0.052
converter_inputs     fast    setup   2.783   2.746  -0.036
converter_inputs     fast    hold    0.093   0.109  +0.016
pilot_inputs         fast    setup   2.741   2.737  -0.004
pilot_inputs         fast    hold    0.105   0.131  +0.025
demodulator_outputs  fast    setup   2.308   2.267  -0.041
demodulator_outputs  fast    hold    0.139   0.149  +0.010
register_inputs      fast    setup  10.217  10.152  -0.066
register_inputs      fast    hold    0.131   0.146  +0.015
register_outputs     fast    setup  11.181  11.093  -0.088
register_outputs     fast    hold    0.191   0.216  +0.025
===================  ======  =====  ======  ======  ======

The abstract trial matched every port arc of the views with the filled layout's own timing within 3.4 ps at the slow corner and 2.9 ps at the fast one, and straps every 200 um kept the block's drop within 10% of a full feed.

176 MHz grade
-------------

The grade's figures were recorded from a fresh clone of commit 2e100f4 with an empty build folder: ``make GRADE=176 finish`` and ``make GRADE=176 own-checks``, then ``signoff run signoff/xpic_176.toml --record``, which gave SIGNOFF PASS (30 passed, record not compared) in 2,344 s and wrote the 18 rows of ``xpic_176`` in runs/signoff.csv (commit 32b2948). Its final DEF and netlist were byte-identical to those of the build in which the grade was developed, on whose merged and filled GDS the antenna decks and the density record ran:

.. code-block:: text

   kit's antenna deck (make antenna-deck GRADE=176)             3,969 s, PASS (31 antenna rules, 0 markers)
   layer-by-layer antenna deck (make antenna-strict GRADE=176)  3,481 s, PASS (31 antenna rules, 0 markers)
   make density-record GRADE=176                                4,070 s, PASS (37 density and 52 filler rules, 3 failed, all chip rules)

A fresh clone of commit 32b2948 then ran beside the lock folder with an empty build folder:

.. code-block:: text

   make signoff GRADE=176 SIGNOFF_FLAGS=--release     3,331 s
   make views GRADE=176                               1 s (every view already built by make signoff)
   make abstract-trial GRADE=176                      27 s, PASS

Every own check passed, and the sign-off command gave SIGNOFF PASS with nothing pending. Every figure equals the record run's:

.. code-block:: text

   fill_parasitics: wire capacitance of all nets 966.4 pF drawn, 1056.9 pF with the fill (+9.36%)
   fill_timing: PASS
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 28 s
   PASS  placement    3 of 3 items passed, 64 s
   PASS  structure    6 of 6 items passed, 100 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  antenna      1 of 1 items passed, 154 s
   PASS  bench        16 of 16 items passed, 181 s
   PASS  macros       7 of 7 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 283 s
   PASS  crossings    8 of 8 items passed, 290 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  parasitics   3 of 3 items passed, 354 s
   PASS  electrical   28 of 28 items passed, 357 s
   PASS  slack        57 of 57 items passed, 363 s
   PASS  corners      15 of 15 items passed, 372 s
   PASS  mutants      2 of 2 items passed, 439 s
   PASS  exceptions   3 of 3 items passed, 667 s
   PASS  clocks       24 of 24 items passed, 667 s
   PASS  constrained  26 of 26 items passed, 667 s
   PASS  sdc          33 of 33 items passed, 678 s
   PASS  gatesim      24 of 24 items passed, 678 s
   PASS  power        4 of 4 items passed, 1011 s
   PASS  rtl          7 of 7 items passed, 1059 s
   PASS  routing      6 of 6 items passed, 1190 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  lvs          10 of 10 items passed, 1523 s
   PASS  drc          3 of 3 items passed, 1646 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       14 of 14 items passed, 323 s
   PASS  record       20 of 20 items passed, 0 s
   figures: bench_throughput_pct=100 bench_workload_start_ns=33055 bench_workload_end_ns=55968 bench_lms_loop_cycles=7 synth_cells=95600 die_area_um2=3.8976e+06 core_area_um2=3.806e+06 cell_area_um2=1.5653e+06 wire_length_um=5.6159e+06 power_mw=234.43 period_ns=5.68 setup_slack_ns=0.2916 hold_slack_ns=0.11829 timed_endpoints=45468 exceptions=18 excepted_endpoints=3306 max_delays_ns=11.93 output_msps=176.06
   SIGNOFF PASS xpic_176: 31 passed; not applicable: frozen, rebuilt, levels

The build's final DEF and routed netlist are byte-identical to those of the record build, and its merged GDS differs from the development build's, on which the antenna decks ran, only in time stamp records (1,272 bytes of 125,865,284).

``make fill-timing`` passed in every mode at 5.68 ns (``fill_parasitics: wire capacitance of all nets 966.4 pF drawn, 1056.9 pF with the fill (+9.36%)``), on the flow's extraction (ns):

Worst slack by mode and corner (ns)

=========  ======  =====  ======  ======  ======
Mode       Corner  Check  Drawn   Filled  Change
=========  ======  =====  ======  ======  ======
func       slow    setup   0.073   0.019  -0.055
func       slow    hold    0.279   0.362  +0.083
func       fast    setup   1.966   1.938  -0.028
func       fast    hold    0.082   0.103  +0.021
shift      slow    setup   0.506   0.137  -0.369
shift      slow    hold    0.279   0.363  +0.083
shift      fast    setup   4.068   3.958  -0.110
shift      fast    hold    0.082   0.103  +0.021
capture    slow    setup   0.506   0.137  -0.369
capture    slow    hold    0.279   0.362  +0.083
capture    fast    setup   4.068   3.958  -0.110
capture    fast    hold    0.082   0.103  +0.021
=========  ======  =====  ======  ======  ======

Port budgets in the functional mode (ns)

===================  ======  =====  ======  ======  ======
Budget               Corner  Check  Drawn   Filled  Change
===================  ======  =====  ======  ======  ======
converter_inputs     slow    setup   0.459   0.378  -0.081
converter_inputs     slow    hold    0.374   0.421  +0.048
pilot_inputs         slow    setup   1.445   1.430  -0.015
pilot_inputs         slow    hold    0.447   0.513  +0.066
demodulator_outputs  slow    setup   1.276   1.135  -0.142
demodulator_outputs  slow    hold    0.454   0.561  +0.106
register_inputs      slow    setup   8.939   8.749  -0.190
register_inputs      slow    hold    0.421   0.443  +0.021
register_outputs     slow    setup   9.748   9.534  -0.214
register_outputs     slow    hold    0.551   0.596  +0.046
converter_inputs     fast    setup   2.305   2.285  -0.020
converter_inputs     fast    hold    0.082   0.103  +0.021
pilot_inputs         fast    setup   2.154   2.159  +0.005
pilot_inputs         fast    hold    0.142   0.178  +0.036
demodulator_outputs  fast    setup   1.966   1.938  -0.028
demodulator_outputs  fast    hold    0.107   0.158  +0.052
register_inputs      fast    setup  10.799  10.740  -0.059
register_inputs      fast    hold    0.131   0.147  +0.016
register_outputs     fast    setup  11.078  11.008  -0.070
register_outputs     fast    hold    0.174   0.193  +0.019
===================  ======  =====  ======  ======  ======

The functional mode's worst path with the fill is channel 0's product, from ``sample_q[10]`` to ``co_h_i[14]``. The test modes' worst is the reset path into channel 2's re-read flag, which the fill slows by 0.37 ns (0.32 ns in the 160 MHz grade).

The abstract trial matched every port arc of the 176 MHz grade's views with its filled layout's own timing within 2.6 ps at the slow corner and 1.1 ps at the fast one, and straps every 200 um kept the block's drop within 10% of a full feed.

Power
-----

.. list-table:: Sign-off's power on the workload, typical corner
   :header-rows: 1

   * - Layout
     - At 160 MHz
     - At 176 MHz
   * - 160 MHz grade (release 1.4's layout)
     - 206.19 mW (release run)
     - not run
   * - 176 MHz grade
     - 213.12 mW (``signoff run signoff/xpic.toml -D build=build/xpic_176 --only power`` on the record build)
     - 234.43 mW (release run)

At 176 MHz the SRAM reads draw 87.4 mW and the combinational cells 77.2 mW, against 79.4 and 63.1 mW in the 160 MHz grade at 160 MHz. The flow's power trial on the 176 MHz grade's final layout gave 235.19 mW at 176 MHz. The 176 MHz grade has no power goal.

Comparison of the grades
------------------------

.. list-table:: Sign-off's figures, without the fill
   :header-rows: 1

   * - Figure
     - 160 MHz grade (6e29eae)
     - 176 MHz grade (32b2948)
   * - Setup slack, func, slow corner
     - +0.469 ns at 6.25 ns
     - +0.292 ns at 5.68 ns
   * - Setup slack, shift and capture, slow corner
     - +0.596 ns
     - +0.591 ns
   * - Hold slack, fast corner, worst mode
     - +0.091 ns
     - +0.118 ns
   * - Port-register spread of clk_smp, slow corner
     - 81 ps
     - 68 ps
   * - Static IR drop, worse rail
     - 0.16%
     - 0.30%
   * - Synthesized cells
     - 95,121
     - 95,600
   * - Cell area without SRAMs
     - 1.473 mm2
     - 1.565 mm2
   * - Wire length
     - 5.31 m
     - 5.62 m

What was not checked
--------------------

- The antenna decks did not run on the 160 MHz grade's release GDS, whose geometry is release 1.4's (see above), and they and the 176 MHz grade's density record ran on the development build, whose final DEF the record build matched byte for byte, not on the release build.
- Sign-off times neither grade with its fill. ``make fill-timing`` does, on the flow's extraction, with the fill as grounded metal only.
- The 176 MHz grade's power at 160 MHz was measured by sign-off's power check alone, on the record build.
- Glitch power is not counted, and the register port was idle in every power run.
