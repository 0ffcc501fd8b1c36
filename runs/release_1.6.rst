Release 1.6: the memory test
============================

Release 1.6 adds a built-in test of the ten weight SRAMs, run through each SRAM's BIST port at the sample clock's rate and controlled from the register port (Design plan, section "Memory test", and Interface and behaviour, section "Memory test"). The outline, pins, SRAM places, supply grid, slices, spares, fill, port budgets, uncertainties, corners and latencies are those of release 1.5. This record gives the state of both grades at the end of the work on the release. Neither grade is signed off: the 160 MHz grade misses its power goal and the 176 MHz grade misses functional setup with the fill. Both misses stand in signoff/pending, and no release run was made.

What changed
------------

- RTL: a sequencer (``xpic_mbist``), a command stage, pattern decode, compare and result in each channel (``xpic_mbist_channel``), the BIST port and its mode rule in the weight memory wrapper, three registers in the map, and the valid mask. The first synthesis added 825 flip-flops, 21 clock gates and 8,433 cells (0.126 mm2), and the crossings fix eleven flip-flops more. The review of the changed plan found one high, six medium and six low faults, each fixed before or with the RTL (Design review, section "Review of the memory test").
- Specification and model: the registers at 0x030, 0x031 and 0x050 + c, the run of 17,937 cycles, the outcome of every request and reset that meets a run. 36 model tests pass, and the cases of release 1.5 regenerate byte for byte.
- Testbench: memory test phases after the checks of six of the twelve runs, and a power test for the memory test case. The diff of tb/ against release 1.5 (commit 509bf5d) adds 706 lines, 30 in the package and 676 in the bench, and removes none. Twelve runs take 27 to 29 s in the bench's simulator. ``make mbist-faults`` plants ten faults of six kinds with an SRAM model of the project's own and finds each at its channel, entry and bit.
- Layout: the outline stays as sized for release 1.5's cells, so the starting utilization rose from 63.0% to 66.5% (160 MHz) and 66.9% (176 MHz) in the final builds (66.8% and 67.4% in the first ones). The BIST registers and the sequencer are placed by name, the strips' placement cap rose to 50%, the notch's inner corner is capped at 15%, the routing adjustments fell to 0.28, and the route stage judges global route by the tracks that exist (run record "Memory test layout"). The clock tree stage puts each A_BIST_CLK on the net of its A_CLK.
- ECO stage: it times one corner a session, so that the port budgets count from the mean clock arrival of that corner alone. On release 1.5's 176 MHz routed layout it gave the same functional setup and fast-corner hold as the two-corner stage, +0.073 and +0.082 ns.
- The 176 MHz grade is synthesized for 5.45 ns, 4% under its period.

160 MHz grade
-------------

The final build is the development build of commit 1208dd4 (the reset-flag fix of the crossings check below), taken through every stage with the flow of commit 68f94e1. Every own check passed: routed figures, TopMetal2 spacing and emptiness, the notch windows, port slack, timing with the fill, the four-state reset runs on the RTL and the routed netlist, the channel hold, clock gate and memory fault tests, equivalence of the routed netlist with the RTL, scan shift through every chain, and the floorplan, slice and spare checks.

.. code-block:: text

   fill_timing: filled func_slow setup worst 0.067 ns
   fill_timing: filled shift_slow setup worst -0.000 ns
   fill_timing: filled func_fast hold worst 0.108 ns
   fill_timing: PASS
   check_floorplan: utilization 72.7% (cells 1645067 um2, SRAMs 931805 um2, core 3546711 um2)
   check_floorplan: start 66.5% with this netlist

The fill check passes by a hair in shift and capture: the worst endpoint, channel 4's ``failed_bit[4]``, lies at the end of the reset pin's path under the test modes' bound of one sample period, which the memory test's synchronous clears lengthened, and its slack prints as -0.0000 ns, which the check takes as zero.

A whole sign-off run with the record on the same build, not from a clean checkout, gave SIGNOFF FAIL: every check passed but the power goal, which is open, and the faults check, on one planted fault whose expected message still named release 1.5's chain length:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 293 s
   PASS  slack        57 of 57 items passed, 475 s
   PASS  gatesim      24 of 24 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1239 s
   PASS  power        4 of 4 items passed, 1436 s
   PASS  ir           2 of 2 items passed, 1663 s
   PASS  lvs          10 of 10 items passed, 1972 s
   PASS  drc          3 of 3 items passed, 2041 s
   OPEN  goals        4 of 5 items passed, 0 s
           fail power_mw: 214.07 (at most 210)
   FAIL  faults       14 of 15 items passed, 390 s
           fail scan_flops_swapped: the command exited with 2 and did not print 'at position 481 (979 flops traced, 979 listed)'
   figures: ... synth_cells=1.0342e+05 cell_area_um2=1.6451e+06 wire_length_um=6.9379e+06 power_mw=214.07
            setup_slack_ns=0.11195 hold_slack_ns=0.12007
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: faults; open: goals

The scan chains grew from 979 to 1,099 flip-flops, so the planted swap is now found at the same position of a 1,099-long chain; the fault's expected message was changed to say so, and the faults check then passed alone on the same build, 15 of 15 in 400 s. IR drop is 0.37% on the worse rail, and the port registers spread over 93 ps at the slow corner. The record's rows for the 160 MHz grade in runs/signoff.csv come from this run.


The power breakdown of the first development build (commit 5a098d7, 214.35 mW) against release 1.5, by sign-off's instance powers, puts the 8.15 mW in repair buffers (+4.64 mW, 16,884 against 12,401 of them), the clock tree and gates (+1.06 mW), the logic (+1.03 mW), the channel registers (+0.67 mW) and the memory test's registers (+0.54 mW, of which 0.34 mW the five ungated mode and strobe registers of each wrapper). The SRAMs draw 79.42 mW as before. The clock tree stage's setup repair started from -1.235 ns at 1,010 endpoints and inserted 2,592 buffers.

Three ways to recover the power were tried:

1. The layout tool's power recovery (``repair_timing -recover_power 100``) at the clock tree stage, first with a setup margin of 0.35 ns and then with the setup uncertainty raised by 0.35 ns, in the stage's own session and in a session of its own, and in the ECO stage on the routed layout with and without the fill allowance. It changed no cell. In a session of its own with the uncertainty raised by 0.20 ns it downsized 6,567 cells and setup fell from +0.460 to +0.352 ns, but global route then reached -0.494 ns, -0.062 ns after repair, below the route stage's floor of -0.05 ns.
2. A clock tree stage setup margin of 0.20 and 0.15 ns instead of 0.30 ns removed about 590 of the stage's buffers, but the ECO stage ended at +0.045 and -0.001 ns, so the fill check would fail.
3. Registering the compare's mismatch, so that the weight register drives one gate of the test instead of its encoder, gave 326 more cells at synthesis, not fewer, and was not built.

Without the notch corner's cap the ECO stage ended at -0.170 ns, and with release 1.5's placement settings global route ended at -0.421 ns after repair. The power goal therefore stands open in signoff/pending.

The whole sign-off run of the development build of commit f804572, before the reset-flag fix, failed the crossings check: the synchronized reset reached the memory test's clock gate enables and through them the clock pins of the registers behind them. Its faults check could not run because the disk was full, and every other check passed. The fix (commit 1208dd4) opens the gates from a flip-flop that takes the reset, one edge into it.

176 MHz grade
-------------

Synthesized for 5.68 ns, the grade's channel products ended the ECO stage 0.476 ns short: a repair step at the slow corner moved a leg of channel 4's product onto a longer route and a smaller gate. Synthesized for 5.45 ns, with global route judged by the tracks that exist (9 tracks over the adjusted capacity after repair, none beyond the tracks), the build of commit f804572 ended the route stage at -0.125 ns and the ECO stage at +0.022 ns, and its fill check gave -0.060 ns in func on the channel products of every channel. An ECO stage with 100 paths a scene and 8 rounds of upsizing ended at -0.025 ns without the fill, worse. The build of commit 1208dd4, whose netlist differs by eleven flip-flops, ended the ECO stage at -0.210 ns, and sign-off's slack check on it fails by 0.055 ns on a path from the inject bit field into channel 9's result:

.. code-block:: text

   fill_timing: drawn func_slow setup worst -0.210 ns
   fill_timing: filled func_slow setup worst -0.234 ns
   fill_timing: filled shift_slow setup worst 0.074 ns
   fill_timing: FAIL
   OPEN  slack        56 of 57 items passed, 460 s
           fail setup/func/slow_1p08V_125C: -0.055414 ns (at least 0), u_regs.inject_bit[1]$_DFFE_PP0P_/Q to
           gen_channel[9].u_mbist.failed_entry[7]$_DFFE_PP_/D; 7 of 17134 endpoints miss, by 0.1821 ns in all
   figures: ... synth_cells=1.0657e+05 cell_area_um2=1.7263e+06 power_mw=238.65 setup_slack_ns=0.043772 (build of f804572)

Both misses stand in signoff/pending. The inject fields change only while no run is busy and a run's first compare comes hundreds of cycles after its start, so the path from them could take two cycles, but no such exception was written, because it would need a proof or a bench assertion first.

What was not run
----------------

No release run of either grade, and no run from a clean checkout: every figure above comes from the development builds. The 176 MHz grade's sign-off ran only its design, bench, size, placement, routing, power, slack, timing constraint and crossings checks, so its drc, lvs, antenna, ir, gatesim, coverage, mutants, equiv, rtl, structure, clocks, electrical and corners checks were not run on this netlist. ``make views``, ``make abstract-trial``, ``make density-record`` and both antenna decks were not run on the new GDS. ``make power-range`` ran only the workload and the memory test case, on the 160 MHz grade's final development build with the flow's extraction:

.. code-block:: text

   power_range: case folder              from ns    to ns  cycles sequential  combinat.    clock    macro  total mW
   power_range: tests/cases                 33309    58522    4034     51.975     68.232   15.076   79.416    214.70
   power_range: tests/cases/power_mbist     33484   145591   17937     52.816     68.355   19.459   87.771    228.40

The memory test's window is its run from the start edge to the done edge, 17,937 cycles, with the workload's samples arriving. The cases with a pilot on every sample were not run. The bench's memory test phases ran on the RTL in the bench runs, and on the synthesized and routed netlists in the 160 MHz grade's gate-level simulation check.
