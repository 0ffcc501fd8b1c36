Release 1.6: the memory test
============================

Release 1.6 adds a built-in test of the ten weight SRAMs, run through each SRAM's BIST port at the sample clock's rate and controlled from the register port (Design plan, section "Memory test", and Interface and behaviour, section "Memory test"). The outline, pins, SRAM places, supply grid, slices, spares, fill, port budgets, uncertainties, corners and latencies are those of release 1.5. The 160 MHz grade is signed off. The 176 MHz grade misses functional setup on its channel products by 0.074 ns in sign-off, and that miss stands in its pending list. The density record, which is not part of the sign-off, fails in both grades on Metal2's global density and on the window over the notch, and is open too.

What changed
------------

- RTL: a sequencer (``xpic_mbist``), a command stage, pattern decode, compare and result in each channel (``xpic_mbist_channel``), the BIST port and its mode rule in the weight memory wrapper, three registers in the map, and the valid mask. The first synthesis added 825 flip-flops, 21 clock gates and 8,433 cells (0.126 mm2), and the crossings fix eleven flip-flops more. The review of the changed plan found one high, six medium and six low faults, each fixed before or with the RTL (Design review, section "Review of the memory test").
- Specification and model: the registers at 0x030, 0x031 and 0x050 + c, the run of 17,937 cycles, the outcome of every request and reset that meets a run. 36 model tests pass, and the cases of release 1.5 regenerate byte for byte.
- Testbench: memory test phases after the checks of six of the twelve runs, and a power test for the memory test case. The diff of tb/ against release 1.5 (commit 509bf5d) adds 706 lines, 30 in the package and 676 in the bench, and removes none. ``make mbist-faults`` plants ten faults of six kinds with an SRAM model of the project's own and finds each at its channel, entry and bit.
- Layout: the outline stays as sized for release 1.5's cells, so the starting utilization rose from 63.0% to 66.5% (160 MHz) and 66.9% (176 MHz). The BIST registers and the sequencer are placed by name, the strips' placement cap rose to 50%, the notch's inner corner is capped at 15%, the routing adjustments fell to 0.28, and the route stage judges global route by the tracks that exist (run record "Memory test layout"). The clock tree stage puts each A_BIST_CLK on the net of its A_CLK.
- Power: the placer's target density rose from 0.70 to 0.78, and placement and the clock tree stage's repairs price power through the layout tool's settings hook. This took the 160 MHz grade from 214.07 to 207.63 mW on the workload by sign-off (run record "Power closure of release 1.6").
- ECO stage: it times one corner a session, so that the port budgets count from the mean clock arrival of that corner alone, and its setup repair prices the period higher than the default.
- The 176 MHz grade is synthesized for 5.45 ns, 4% under its period.

160 MHz grade
-------------

Record run
~~~~~~~~~~

The record run built commit dd62e02 from a clean checkout with an empty build folder and an empty home folder, ran every own check and then the whole sign-off with ``make signoff SIGNOFF_FLAGS=--record``. Every own check passed and the sign-off gave SIGNOFF PASS. The run's console log was lost after it finished, when the run's driver script was edited while it ran and then wrote another command's output over it, so the lines below come from the run's report (build/signoff/xpic/report.json), and the own checks' figures from their files in the same build folder:

.. code-block:: text

   PASS  goals        5 of 5 items passed          power_mw: 207.63 (at most 210)
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  placement    3 of 3 items passed, 43 s
   PASS  structure    6 of 6 items passed, 97 s
   PASS  grid         7 of 7 items passed, 163 s
   PASS  antenna      1 of 1 items passed, 178 s
   PASS  macros       7 of 7 items passed, 283 s
   PASS  crossings    8 of 8 items passed, 293 s
   PASS  equiv        6 of 6 items passed, 334 s
   PASS  bench        16 of 16 items passed, 393 s
   PASS  parasitics   3 of 3 items passed, 404 s
   PASS  electrical   28 of 28 items passed, 406 s
   PASS  faults       15 of 15 items passed, 428 s
   PASS  slack        57 of 57 items passed, 443 s
   PASS  corners      15 of 15 items passed, 463 s
   PASS  coverage     3 of 3 items passed, 465 s
   PASS  exceptions   3 of 3 items passed, 887 s
   PASS  constrained  26 of 26 items passed, 928 s
   PASS  clocks       24 of 24 items passed, 940 s
   PASS  gatesim      24 of 24 items passed, 967 s
   PASS  sdc          33 of 33 items passed, 1004 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  power        4 of 4 items passed, 1186 s
   PASS  rtl          7 of 7 items passed, 1360 s
   PASS  routing      6 of 6 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 1470 s
   PASS  lvs          10 of 10 items passed, 1830 s
   PASS  drc          3 of 3 items passed, 1934 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=103416 cell_area_um2=1.6288e+06 wire_length_um=6.4211e+06 power_mw=207.63
            setup_slack_ns=0.3054 hold_slack_ns=0.0938 ir_drop_pct=0.54 clock_skew_ns=0.166 port_skew_ns=0.076
   verdict: PASS

The routed wire fell from 6.94 to 6.42 m and the cell area without the SRAMs from 1.645 to 1.629 mm2 against the development build of commit 1208dd4. The record's rows for the 160 MHz grade in runs/signoff.csv come from this run.

Slack by mode and corner
~~~~~~~~~~~~~~~~~~~~~~~~

Worst slack in ns, from sign-off's extraction (without the fill) and from ``make fill-timing`` on the flow's extraction without and with the fill:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Sign-off setup
     - Sign-off hold
     - Flow setup, drawn
     - Flow setup, filled
     - Flow hold, drawn
     - Flow hold, filled
   * - func, slow
     - +0.365
     - +0.405
     - +0.241
     - +0.196
     - +0.366
     - +0.383
   * - func, fast
     - +2.325
     - +0.109
     - +2.291
     - +2.248
     - +0.089
     - +0.109
   * - shift and capture, slow
     - +0.305
     - +0.351
     - +0.350
     - +0.108
     - +0.298
     - +0.383
   * - shift and capture, fast
     - +3.848
     - +0.094
     - +3.929
     - +3.849
     - +0.053
     - +0.109

The worst functional paths are the channel products (channel 5's ``cross_v_q[12]`` with and without the fill). Every port budget passes at both corners (``make port-slack``): the converter inputs keep +0.687 ns of setup at the slow corner and +0.092 ns of hold at the fast one. The floorplan check reads 72.2% utilization on the final layout against a start of 66.5%, 5.7 points of growth, and the slice and spare checks pass.

Memory test
~~~~~~~~~~~

The bench measures 17,937 cycles from the start edge to the done edge (``bench_mbist_cycles``), 112.1 us at 160 MHz, as the plan gives. ``make mbist-faults`` found each of the ten planted faults at its channel, entry and bit and passed the good memories before and after them (12 runs, 508 checks, 0 errors), and sign-off's faults check planted the compare's removal and saw that test fail. By ``make power-range`` on the flow's extraction of the same build, the block draws 222.44 mW during a run with the workload's samples arriving, against 208.29 mW on the workload, and 228.59 to 243.65 mW with a pilot on every sample.

Release run
~~~~~~~~~~~

The release run cloned commit 73de19e beside the lock into an empty build folder with an empty home folder and ran ``make signoff SIGNOFF_FLAGS=--release``, then ``make views`` and ``make abstract-trial``. Every own check passed, and the sign-off passed every check and the record of the run above:

.. code-block:: text

   PASS  slack        57 of 57 items passed, 436 s
   PASS  power        4 of 4 items passed, 1303 s
   PASS  lvs          10 of 10 items passed, 1802 s
   PASS  drc          3 of 3 items passed, 1905 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       15 of 15 items passed, 397 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=1.0342e+05 cell_area_um2=1.6288e+06 wire_length_um=6.4211e+06 power_mw=207.63
            setup_slack_ns=0.30543 hold_slack_ns=0.093823 output_msps=160
   SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels

The run took 63 minutes. Its final DEF and routed netlist are byte for byte those of the record run, and its GDS differs from the record run's only in the dates of the library and cell headers.

176 MHz grade
-------------

Record run
~~~~~~~~~~

The record run built the same commit dd62e02 from a clean checkout with ``GRADE=176``. Every own check passed but the fill check, so ``make signoff GRADE=176`` would stop there, and the run went on with each own check by itself and then ``signoff run signoff/xpic_176.toml --record``:

.. code-block:: text

   fill_timing: filled func_slow setup worst -0.218 ns
   fill_timing: filled shift_slow setup worst -0.008 ns
   fill_timing: FAIL
   check_floorplan: utilization 73.3% (cells 1666728 um2, SRAMs 931805 um2, core 3546711 um2)
   check_floorplan: start 66.9% with this netlist
   OPEN  slack        56 of 57 items passed, 495 s
           fail setup/func/slow_1p08V_125C: -0.074202 ns (at least 0), gen_channel[4].u_channel.weight_q[48]$_DFF_P_/Q
           to gen_channel[4].u_channel.cross_v_i[6]$_DFF_P_/D; 13 of 17134 endpoints miss
   ERROR faults       0 of 15 items passed, 100 s
           error tm2_pair_close: the project could not be copied: [Errno 28] No space left on device
   figures: synth_cells=1.0502e+05 cell_area_um2=1.6667e+06 wire_length_um=6.736e+06 power_mw=231.92
            setup_slack_ns=-0.074202 hold_slack_ns=0.094456
   SIGNOFF FAIL xpic_176 (not signed off): 28 passed; failed: faults; open: slack

Every other group passed. The faults check could not copy the project because the disk was full. It ran again alone on the same build once space was freed, and passed 15 of 15 in 380 s. The record's rows for the 176 MHz grade in runs/signoff.csv come from this run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Sign-off setup
     - Sign-off hold
     - Flow setup, drawn
     - Flow setup, filled
     - Flow hold, drawn
     - Flow hold, filled
   * - func, slow
     - -0.074
     - +0.389
     - -0.196
     - -0.218
     - +0.388
     - +0.402
   * - func, fast
     - +1.940
     - +0.095
     - +1.903
     - +1.842
     - +0.092
     - +0.107
   * - shift and capture, slow
     - +0.297
     - +0.389
     - +0.358
     - -0.008
     - +0.388
     - +0.402
   * - shift and capture, fast
     - +3.901
     - +0.095
     - +3.953
     - +3.886
     - +0.092
     - +0.107

The functional misses are the channel products, from the sample and weight registers to the product registers. Sign-off's extraction reads them about 0.12 ns better than the flow's. The miss in shift and capture with the fill is the test-mode reset path into channel 1's re-read flag, whose slack is +0.358 ns without the fill. By sign-off's slack the grade reaches 5.754 ns (173.8 MHz). Sign-off's power check gives 231.92 mW at 176 MHz, with no goal, and the port registers spread over 174 ps at the slow corner.

Attempts
~~~~~~~~

The release asks for three well-founded attempts before the grade's miss is listed. Each of these was judged at the ECO stage by the flow's extraction, on the 176 MHz netlist:

1. Synthesis for 5.45 ns instead of 5.68 ns, so that the product stage starts with 4% of margin. The build of commit f804572 reached +0.022 ns at the ECO stage and -0.060 ns with the fill; the build of commit 1208dd4, eleven flip-flops apart, -0.210 ns.
2. An ECO stage with more upsizing (100 paths a scene, 8 rounds), and then an ECO stage whose setup repair prices 1% of period at 20% of area, against the default of 1.2 to 3%, after the repair was seen to stop with slack unclaimed. They ended at -0.025 ns (build of f804572) and -0.176 ns (build of 1208dd4).
3. The placement of the power closure (target density 0.78 with power priced), which shortened the wire by 4% in this grade, and on top of it a clock tree stage repair at the layout tool's high effort to rebuild the product cones. The first gave -0.196 ns with 1.76 ns of total negative slack against 5.9 ns, the second -0.565 ns after detailed routing on the beam-sum tree and was dropped (run record "Power closure of release 1.6"). A target density of 0.85 for this grade, to hold the product logic in the band, left 14 tracks of overflow at global route after repair and -0.070 ns there, so the route stage did not start detailed routing.

Sign-off's worst path runs from channel 4's weight register through 17 cells into its ``cross_v_i[6]`` product register. Its last gate, an ``xnor2_1``, stands with the cone in front of it in the south band, 420 um below the register's slice, and drives 127 fF of wire with a 1.63 ns edge, 1.29 ns of the path's 4.87 ns. The flow's extraction gives the same load and -0.040 ns on that endpoint, and the ECO stage's repair and upsizing left it, since its worst paths lay on channel 0's products. The grade is thus limited by product logic that the placer pushes out of the band, where the 176 MHz netlist's larger cells (1.667 against 1.629 mm2) do not fit. The RTL is frozen for this release but for the memory test, so the stage was not split. The miss stands in the grade's pending list with the best period reached.

Release run
~~~~~~~~~~~

The release run cloned commit c72549f, which holds the grade's record rows and its pending list, into an empty build folder with an empty home folder. Its own checks gave the same figures as the record run, and the fill check failed on the listed miss (-0.218 ns func, -0.008 ns shift and capture with the fill), so each own check ran by itself, then ``signoff run signoff/xpic_176.toml --release`` and ``make abstract-trial GRADE=176``:

.. code-block:: text

   FAIL  slack        56 of 57 items passed, 389 s
           fail setup/func/slow_1p08V_125C: -0.074202 ns (at least 0), gen_channel[4].u_channel.weight_q[48]$_DFF_P_/Q
           to gen_channel[4].u_channel.cross_v_i[6]$_DFF_P_/D; 13 of 17134 endpoints miss, by 0.4341 ns in all [open: ...]
   PASS  faults       15 of 15 items passed, 427 s
   PASS  record       21 of 21 items passed, 0 s
   figures: synth_cells=1.0502e+05 cell_area_um2=1.6667e+06 wire_length_um=6.736e+06 power_mw=231.92
            setup_slack_ns=-0.074202 hold_slack_ns=0.094456 output_msps=176.06
   SIGNOFF FAIL xpic_176 (not signed off): 30 passed; failed: slack; not applicable: frozen, rebuilt, levels

A release run may leave nothing open, so the listed miss fails it, and it is the only check that failed. The pending list of that commit still called the product stage 27 cells deep, which the worst path above does not bear out; the following commit corrects the reason and nothing else.

Views, abstract trial, density and antennas
-------------------------------------------

Each grade's views were written in its release build by ``make views`` (the GDS, the LEF abstract, Liberty of func at the slow and fast corners and of the shift mode at both, the netlist, SPEF at both corners with the fill, and the SDC of func, shift and capture). ``make abstract-trial`` read them back in a die of its own:

.. list-table::
   :header-rows: 1

   * - Check
     - 160 MHz grade (commit 73de19e)
     - 176 MHz grade (commit c72549f)
   * - Outline, placement and route to all 477 pins
     - PASS
     - PASS
   * - Supply over straps every 200 um
     - PASS
     - PASS
   * - Port arcs against the layout, 1,820 in func and 1,932 in shift and capture
     - PASS, within 3.2 ps at the slow corner and 1.5 ps at the fast one
     - PASS, within 4.4 ps and 2.5 ps
   * - The kit's antenna deck on the merged GDS
     - PASS, 0 markers of 31 rules (66 minutes)
     - PASS, 0 markers of 31 rules (73 minutes)
   * - The layer-by-layer copy of the antenna deck
     - PASS, 0 markers (50 minutes)
     - PASS, 0 markers (64 minutes)
   * - ``make density-record``
     - FAIL: M2.j, M3Fil.h and M4Fil.h besides the three chip rules (61 minutes)
     - FAIL: M2.j and M5Fil.h besides the three chip rules (66 minutes)

The 160 MHz grade's antenna decks ran on the merged GDS of the record build, whose records equal the release build's but for the header dates. The other rows ran on each release build.

The density record fails in both grades on rules that release 1.5 passed:

.. code-block:: text

   density-record: M2.j       global  Metal2     34.849% in (0.000,0.000) - (2117.280,1840.860) FAILS
   density-record: M3Fil.h    window  Metal3     41.682% in (0.000,0.000) - (800.000,800.000) FAILS
   density-record: M4Fil.h    window  Metal4     41.420% in (0.000,0.000) - (800.000,800.000) FAILS
   density-record: FAIL rules other than the chip's failed: M2.j, M3Fil.h, M4Fil.h
   (176 MHz grade)
   density-record: M2.j       global  Metal2     34.132% in (0.000,0.000) - (2117.280,1840.860) FAILS
   density-record: M5Fil.h    window  Metal5     41.706% in (0.000,0.000) - (800.000,800.000) FAILS

Metal2 covers less than the global minimum of 35% of the layout, against 36.77% in release 1.5, because the placement of the power closure draws 7% less wire and the fill does not make up the Metal2 that it saves. The window rules fail on the window that holds the notch, where the record prints the density over the block's part and the deck counts the notch as empty, so 41.7% of the block's part reads under the 25% minimum. In release 1.5 these layers held more metal in that window. A denser second fill pass on Metal2, and more Metal3 to Metal5 fill above the notch, would be the fix. Either changes the GDS and the timing with the fill, so it needs a new release run, and it was not made in this release. The failure stands in signoff/pending under ``density-record``.

What was not checked
--------------------

- The 176 MHz grade is not signed off. Its power during a memory test run, and its range with a pilot on every sample, were not measured.
- The power test that prices power in placement drives the inputs at random, and no layout was priced with the workload's own inputs.
- The record run of the 160 MHz grade lost its console log, so its lines above come from the run's report and the own checks' files.
- ``make power-range`` ran on the flow's extraction without the fill, not on sign-off's typical extraction.
- The record run of the 176 MHz grade hit a full disk in its faults check, which passed when run again alone on the same build and in the release run.
