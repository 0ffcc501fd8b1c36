Release 1.7: repairs of the sample-domain reset
===============================================

Release 1.7 repairs two faults of the sample-domain reset that release 1.6 (commit 922fcdd) showed at its ports in both CHANNELS = 10 and CHANNELS = 4: the first two samples after ``rst_smp_n`` were weighted with the entry in use before the reset, and a transfer cut by a ``rst_smp_n`` of the minimum length was performed twice. It also holds each slack figure of the route check to its own open item, plans the specification's 105,000 cells in the limits, and lays both grades out anew. The 160 MHz grade is signed off. The 176 MHz grade misses functional setup on its channel products by 0.116 ns in sign-off and fails sign-off's slew check on nine scan enable pins, and both misses stand in its pending list.

What changed
------------

- Weight memory: in the synchronized reset the functional port goes on reading the pointing index, which POINTING's reset makes 0, with the write strobe, the re-read flag and the weight hold cleared. The first sample after the release is weighted with entry 0. A memory test run that the reset stops still leaves both ports idle at the edges around the change of A_BIST_EN, which the wrapper's assertion checks in the bench's reset runs.
- Register port: the configuration side opens the port one ``clk_cfg`` edge after its copy of sample-ready rises and closes it with the flag, and the flag itself is passed back to the sample side through a two-flop synchronizer. After its reset the sample side takes no request until it has seen the flag low and, at a later edge, the request low. A transfer after either reset now ends at the ninth ``clk_cfg`` edge after the release at the earliest, one edge later than before.
- Reset synchronizers: the test-mode bypass is an instantiated sg13g2_mux2_1 that synthesis keeps whole (see "Crossings" below).
- Reference model: the weights hold entry 0's word from the reset on. A model test checks the first sample after a reset and fails on the old model. The vector cases regenerate unchanged.
- Testbench: ``first_samples_after_reset`` in both reset_smp runs and, in test mode, in reset_both; ``sweep_restart_resets`` (34 offsets of a four-cycle ``rst_smp_n`` around a CONTROL write of 0x2); ``sweep_restart_reset_pairs`` (48 pairs of resets over the port's reopening, 20 with ``rst_cfg_n`` first, and 24 in reset_both); the bound on ``cfg_ack`` after a reset moves from the eighth to the ninth ``clk_cfg`` edge. On the RTL of release 1.6 the reset_smp run of seed 1 fails with 12 errors, among them::

     ERROR [125326875] rst_smp_n, first samples: output 1 after the reset, sample of edge 3, is 00d0850b4ffd, expected 0bbff409cf2f of entry 0 (it is entry 2's)
     ERROR [130180409] rst_smp_n: restart point 5, reset -9.23 ns from cfg_req: output 13 of 55 back at the identity output after leaving it, so the restart was performed again

  With one repair at a time each test fails on its own fault only. The clock gate test's reference of the weight memory reads the pointing entry in reset too, and fails on the old wrapper with 21 errors.
- Design review: one reader who had no part in the repairs worked cases through them and found that a second ``rst_smp_n`` during the port's reopening still performed a transfer twice, with the echo of the port's open state that the first repair used. The echo became the flag itself, as the reader proposed, and the pair sweep fails on the first repair (three points in each reset_smp run) and passes on the second (Design review, section "Review of the reset repairs").
- Route check: a row covers its own key and the items below it, never a wider key, and setup and hold of every mode and corner have keys of their own, named as sign-off names its items (``slack:setup/func/slow_1p08V_125C`` and so on). The 176 MHz grade's row is narrowed to ``xpic_176:slack:setup/func/slow_1p08V_125C``. Hand-made figures: setup at -0.5 ns with only a hold row listed fails; a fast-corner hold miss of -0.3 ns under the 176 MHz grade's narrowed row fails; the same setup miss under the narrowed row is listed as open. A new planted fault, ``hold_miss_unlisted``, writes that hold miss into the ECO stage's figures for sign-off's fault check.
- Limits: the planned size is 105,000 cells, as the locked limits give.
- Flow, from the runs below: the finish stage repairs setup against the extraction with the fill and fills again (``fill_slow_5``, ``fill_fast_6``, 50 ps of margin); the ECO stage repairs setup on the drawn wires after the repair with the fill allowance (``repair_slow_3``); a setup step keeps its routed result only where it is no worse than its source; plain logic cells within 10 um of a new or resized cell may shift in the ECO's legalization; and the flow times with the platform's copies of the Liberty, which sign-off reads.

Runs that decided
-----------------

Each build below was made from a clean clone of the commit named, at four layout threads.

Fill on the read-back path (build of 7f02e42)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 160 MHz grade met setup by +0.144 ns on the drawn wires and missed by -0.233 ns with the fill, on ``u_regs.u_handshake.readback[12]``. The net of an ``a21oi_1`` in the read-back mux grew from 0.071 to 0.103 pF with the fill (+45%), three times the ECO stage's allowance, and its edge slowed to 1.52 ns::

   fill_timing: func_slow     setup   0.144  -0.233  -0.377  NEGATIVE
   fill_timing: shift_slow    setup   0.286  -0.014  -0.300  NEGATIVE

Which nets the fill loads that much depends on the routing, so the finish stage now extracts the filled layout and repairs setup against it in two ECO steps, then fills again. On the same build the slow step resized three cells:

.. list-table::
   :header-rows: 1

   * - Setup with the fill (ns)
     - Before
     - After
   * - func, slow
     - -0.233
     - +0.029
   * - shift and capture, slow
     - -0.014
     - +0.137

Setup on the drawn wires (build of 4b118bd)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage's setup repair, which reads the slow corner's wires 15% heavier for the fill, stopped at -0.209 ns on that basis, because further steps gained less than they cost, and the 160 MHz grade ended the stage at -0.012 ns on the drawn wires, so the route check failed. A step on the drawn wires, ``repair_slow_3``, took it to +0.005 ns. In the 176 MHz grade the same step took back five upsized cells that the legalizer had moved 71 to 117 um, and its routed result timed at -0.568 ns against -0.366 ns before it, so a setup step now keeps its result only where setup got no worse.

Crossings (build of 1857b6a)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's crossing check failed on the 176 MHz grade::

   FAIL  crossings    7 of 8 items passed, 259 s
         fail reset/rst_smp_n: rst_smp_n to gen_channel[0].u_mbist.failed: stage 1 of 2 (gen_channel[0].u_mbist.failed) must feed one flip-flop of its own clock and nothing else, ...

In func mode ``rst_smp_n`` reached 411 flip-flops cleared by the synchronously asserted reset. Synthesis had built the test-mode bypass into the logic after it and added the redundant term ``rst_smp_n & second``, which case analysis of ``test_mode`` = 0 cannot remove. The netlist of release 1.6 had no such term. The bypass is now a library mux that synthesis keeps whole, and in the new netlists ``rst_smp_n`` reaches only the bypass muxes, the hold synchronizer's first stage and the asynchronous clears of the synchronizers. Sign-off's crossing check then passed 8 of 8 on the next build. The 160 MHz grade's fill check of the same commit read -0.004 ns after the repair against the fill, because the layout is filled again after it, so that repair keeps 50 ps of margin.

Legalization and the Liberty (builds of b76b635 and c96c65c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the kept muxes the layout drew differently, and the 160 MHz grade ended the ECO stage at -0.215 ns: the setup steps took back 26 upsized cells that the legalizer had moved 25 to 132 um, because every other cell was locked. The repair against the fill, with no check of its result yet, then left -0.322 ns (160 MHz) and -1.712 ns (176 MHz) on the drawn wires. Freeing plain logic cells within 10 um of each new or resized cell took back one cell instead of 26 and ended the stage at -0.080 ns, and the repair against the fill now keeps its result only where the drawn result is no worse than its source with the fill. Two other trials did not land: a period price five times higher changed nothing, and a buffer in front of the clock pin of each register short of setup gained 0.14 ns of clock edge but lost more in the data paths, whose cells moved to make room (-0.096 ns after routing).

On the build of c96c65c sign-off passed every check that it reached for the 160 MHz grade, slack 57 of 57 among them, while the route check (-0.080 ns) and the fill check (-0.092 ns func, -0.048 ns shift and capture) failed. Timed on the same layout and extraction, the kit's Liberty under libs.ref gave -0.072 ns and the platform's copy, which sign-off reads, +0.122 ns. The gap that earlier records put down to sign-off's extraction is this one. The flow and the own checks now read the platform's Liberty of the cells. The platform's copy of the SRAM's Liberty writes A_DOUT's max_capacitance as "6.4e-14" in a library whose unit is the pF, and on the first build that read it (d97b40a) the layout's repair put a buffer on each of the 640 A_DOUT nets, where the plan allows no logic, so the SRAM's Liberty stays the kit's, which gives 0.064 pF and is the same otherwise. That build ended the 160 MHz grade's ECO stage at +0.237 ns.

.. list-table::
   :header-rows: 1

   * - Build
     - 160 MHz, ECO stage (drawn)
     - 160 MHz, with the fill
     - 176 MHz, ECO stage (drawn)
     - 176 MHz, sign-off setup
   * - 7f02e42
     - +0.144
     - -0.233, then +0.029
     - -0.238
     - not run
   * - 4b118bd
     - -0.012, then +0.005
     - not run
     - -0.548, and -0.366 with the step passed through
     - not run
   * - 1857b6a
     - +0.005
     - -0.004
     - -0.366
     - -0.106
   * - b76b635
     - -0.215
     - not run
     - -0.711
     - not valid (the run's folder was cut)
   * - c96c65c
     - -0.080
     - -0.092
     - -0.439
     - -0.178
   * - d97b40a (platform Liberty of the SRAM too)
     - +0.237
     - not run
     - -0.206
     - not run

160 MHz grade
-------------

The record run cloned commit cf4b88c into an empty build folder and ran ``make signoff SIGNOFF_FLAGS=--record``. Every own check passed, and the sign-off gave SIGNOFF PASS:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 1132 s
   PASS  electrical   28 of 28 items passed, 1049 s
   PASS  slack        57 of 57 items passed, 1063 s
   PASS  power        4 of 4 items passed, 1597 s
   PASS  ir           2 of 2 items passed, 1725 s
   PASS  lvs          10 of 10 items passed, 1780 s
   PASS  drc          3 of 3 items passed, 1901 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       16 of 16 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=1.036e+05 cell_area_um2=1.6151e+06 wire_length_um=6.4189e+06 power_mw=207.13
            setup_slack_ns=0.17077 hold_slack_ns=0.10396
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, record

Every other group passed as well (lock, design, size, placement, structure, antenna, equiv, bench, parasitics, grid, corners, macros, coverage, clocks, constrained, exceptions, sdc, gatesim, routing, mutants, rtl). The faults check planted the new fast-corner hold miss into the route check's figures and saw the check fail, and the swapped scan flops at position 481 of chain 3 (1,100 flip-flops). The record's rows for the 160 MHz grade in runs/signoff.csv come from this run. The run took about 65 minutes beside the 176 MHz grade's build and CI.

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
     - +0.171
     - +0.251
     - +0.233
     - +0.107
     - +0.231
     - +0.327
   * - func, fast
     - +2.400
     - +0.104
     - +2.370
     - +2.333
     - +0.084
     - +0.118
   * - shift and capture, slow
     - +0.428
     - +0.251
     - +0.480
     - +0.088
     - +0.231
     - +0.327
   * - shift and capture, fast
     - +4.003
     - +0.104
     - +4.102
     - +3.991
     - +0.084
     - +0.118

The flow's slack is now read with the Liberty that sign-off reads, and the two agree within 0.07 ns. The first fill left shift and capture at -0.079 ns on the test-mode paths, and the finish stage's repair against the fill took them to +0.088 ns once the layout was filled again, with func at +0.107 ns. In the 176 MHz grade the same repair timed its routed result at -0.648 ns against -0.229 ns with the fill before it, so its source passed through. Sign-off's power check gives 207.13 mW on the workload against the goal of 210 mW, IR drop 0.34% on the worse rail, port skew 80 ps and clock skew 170 ps. The floorplan check reads 71.8% utilization on the final layout against a start of 66.7% with this netlist, and the slice and spare checks pass. ``make abstract-trial`` on the views of the same build passed every check, with each port arc within 3.9 ps of the layout at the slow corner and 2.3 ps at the fast one.

176 MHz grade
-------------

The record run cloned the same commit with ``GRADE=176``. Every own check passed but the fill check (-0.229 ns with the fill on channel 0's products, -0.199 ns without it, listed), so each own check ran by itself and then ``signoff run signoff/xpic_176.toml --record``. That first sign-off run was stopped by the kernel for memory, with two sign-offs and CI on the machine, after these groups::

   FAIL  electrical   25 of 28 items passed, 247 s
         fail slew/func/slow_1p08V_125C: 9 pins over; worst u_regs.u_handshake.u_sample_ready_chain.second$_DFF_PN0_/SCE 3.279 ns (at most 2.507), ...
   OPEN  slack        56 of 57 items passed, 270 s
         fail setup/func/slow_1p08V_125C: -0.11606 ns (at least 0), gen_channel[0].u_channel.sample_q[9]$_DFF_P_/Q to gen_channel[0].u_channel.cross_h_i[14]$_DFF_P_/D; 9 of 17142 endpoints miss
   PASS  crossings    8 of 8 items passed, 286 s

It ran again alone on the same build, with the same result in every group that the first run had reached:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 240 s
   OPEN  slack        56 of 57 items passed, 251 s
   PASS  crossings    8 of 8 items passed, 273 s
   PASS  power        4 of 4 items passed, 606 s
   PASS  lvs          10 of 10 items passed, 892 s
   PASS  drc          3 of 3 items passed, 976 s
   PASS  faults       16 of 16 items passed, 185 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: synth_cells=1.0536e+05 cell_area_um2=1.6615e+06 wire_length_um=6.6145e+06 power_mw=229.99
            setup_slack_ns=-0.11606 hold_slack_ns=0.093323
   SIGNOFF FAIL xpic_176 (not signed off): 28 passed; failed: electrical; open: slack; not applicable: frozen, rebuilt, levels, record

The record's rows for the 176 MHz grade in runs/signoff.csv come from this run. Shift and capture keep +0.227 ns of setup in sign-off, hold is +0.093 ns, IR drop 0.24%, port skew 85 ps, and the power is 229.99 mW at 176 MHz, with no goal. ``make abstract-trial`` passed, within 2.3 ps at the slow corner and 1.3 ps at the fast one.

Both grades' merged GDS passed the kit's antenna deck and its layer-by-layer copy with 0 markers of 31 rules each, in 40 to 47 minutes on one core each.

The setup miss is the grade's known one, on channel 0's products this time, and the grade reaches 5.796 ns (172.5 MHz). The slew miss is new: scan_en's branch to the configuration domain's ready-flag chain, whose two flip-flops and seven more SCE pins see a 3.279 ns edge. The ECO stage's slew repair reported no miss there in any scene, and the cause was not found in this release; it is listed under ``xpic_176:electrical``.


What was not checked
--------------------

- The release runs (``SIGNOFF_FLAGS=--release``) of release 1.7 were not made. The 160 MHz grade's record run is a whole ``make signoff`` from a clean checkout with SIGNOFF PASS, and its record rows landed in the commit after it, which changes documents and runs/signoff.csv only.
- The density record was not run on release 1.7's layouts, and ``make power-range`` (power with a pilot on every sample and during a memory test run) was not run on them either.
- The 176 MHz grade's slew miss was not diagnosed.
- The antenna decks ran on the merged GDS of the record builds, since no release build was made.
- The trials that did not land (a higher period price, a clock buffer in front of registers short of setup) were judged on one build each.

