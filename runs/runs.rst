Runs
====

Each row is one run that reached the stage named. Slacks are in ns at the slow corner (setup) and fast corner (hold), with 5% derate and the specification's uncertainty. Area is the cell area without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (mm2)
   * - Loop trial (run record "Loop trial at the slow corner")
     - placement of the loop alone
     - 0.007
     - 0
     - not run
     - not run
     - not run
     - 0.467
   * - First synthesis, CHANNELS 10 (run record "First synthesis and the channel count")
     - synthesis
     - -1.169 (ideal clock, no repair)
     - -446.7
     - not run
     - not run
     - not run
     - 1.192
   * - First placement, field share 0.85 (run record "First placement at ten channels")
     - trial global route
     - -0.03 (ideal clocks)
     - -0.04
     - not run
     - 55 tracks
     - not run
     - 1.361
   * - First full sign-off (run record "First full sign-off")
     - sign-off, SIGNOFF FAIL
     - +0.456
     - 0
     - -0.008 (shift, fast)
     - 0
     - 0
     - 1.436
   * - Port buffers, routed (run record "First routed layout", run record "Second full sign-off, and the RTL freeze")
     - sign-off, SIGNOFF PASS
     - +0.511
     - 0
     - +0.0045 (shift, fast)
     - 0
     - 0
     - 1.447
   * - Abstract trial on the signed-off layout (run record "Abstract trial")
     - hand-off views and chip-level trial, FAIL on the two notch-face pins
     - +0.381 (views, flow parasitics)
     - 0
     - -0.015 (shift, fast, flow parasitics)
     - 0 (trial global route)
     - 0 (trial detailed route)
     - 1.447
   * - Planted faults (run record "Planted faults")
     - sign-off faults check, 7 of 7 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Hold in every mode, ECO stage (run record "Hold in every mode, and the ECO stage")
     - timing, placement, routing and antenna checks passed
     - +0.629
     - 0
     - +0.106 (shift, fast)
     - 0
     - 0 router markers, deck not run
     - 1.447
   * - Notch pins on the face, 35% of Metal2 held back (run record "Notch pins on the face")
     - views, abstract trial, DRC and LVS
     - +0.168 (shift, flow parasitics)
     - 0
     - +0.085 (flow parasitics)
     - 0
     - 0 router markers, DRC and LVS pass
     - 1.440
   * - Extra DRC rules on the layout of 7f4ef10 (run record "DRC with the kit's extra rules")
     - DRC alone, 862 rules
     - not run
     - not run
     - not run
     - not run
     - 0
     - 1.447
   * - Clean-build sign-off, db0c6e6 (run record "Clean-build sign-off")
     - SIGNOFF PASS, recorded
     - +0.199 (shift and capture), +0.472 (func)
     - 0
     - +0.123
     - 0
     - 0
     - 1.440
   * - Extra DRC rules on the layout of db0c6e6 (run record "DRC with the kit's extra rules")
     - DRC alone, 862 rules
     - not run
     - not run
     - not run
     - not run
     - 0
     - 1.440
   * - Release 1.0, ff4061a (run record "Release 1.0")
     - SIGNOFF PASS with the release bars, views, abstract trial PASS
     - +0.199 (shift and capture), +0.472 (func)
     - 0
     - +0.123
     - 0
     - 0
     - 1.440
   * - Test-mode views on the layout of Release 1.0 (run record "Test-mode views")
     - shift-mode Liberty at both corners, views comparison PASS, abstract trial PASS in every mode
     - +0.168 (shift and capture, flow parasitics)
     - 0
     - +0.085 (shift and capture, flow parasitics)
     - not run
     - not run
     - 1.440 (layout of Release 1.0, unchanged)
   * - Bad inputs of the test-mode views (run record "Test-mode views")
     - abstract trial and views comparison, 5 of 5 failed
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Spare cells, e05fab5 (run record "Spare cells")
     - final layout, own checks, and sign-off's placement, structure, equiv, slack and lvs
     - +0.201 (shift and capture), +0.520 (func)
     - 0
     - +0.116
     - 0
     - 0 router markers, deck not run
     - 1.469
   * - Spare reach trial, 4641bf6 (run record "Spare reach trial")
     - three spares wired and routed incrementally on a scratch copy, PASS
     - not run
     - not run
     - not run
     - not run
     - 0 router markers
     - 1.469
   * - Density deck on the GDS of release 1.0 (run record "Metal fill and density")
     - density rules alone, no fill
     - not run
     - not run
     - not run
     - not run
     - 74 density markers in 14 rules
     - 1.440
   * - Fill passes on the GDS of release 1.0 (run record "Metal fill and density")
     - the kit's fill, then three forms of a second pass
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.440
   * - Fill on the layout of release 1.1, 5bee45b (run record "Metal fill and density")
     - finish with fill, own checks, timing with the fill extracted
     - +0.146 with fill, +0.325 without (func, flow parasitics)
     - 0
     - +0.109 with fill, +0.096 without
     - 0
     - not run
     - 1.469
   * - Sign-off DRC with density on the filled layout of release 1.1 (run record "Metal fill and density")
     - drc check alone
     - not run
     - not run
     - not run
     - not run
     - 0 main and fill markers; density AFil.g2, M2Fil.h, TM2.c
     - 1.469
   * - Record run of release 1.1, be29de3 (run record "Release 1.1")
     - SIGNOFF FAIL on drc (three density rules), every other group PASS, figures recorded
     - +0.201 (shift and capture), +0.520 (func)
     - 0
     - +0.116
     - 0
     - 0 main and fill markers; 3 density rules
     - 1.469
   * - Release 1.1, 353a198 (run record "Release 1.1")
     - SIGNOFF FAIL on the three density rules open for the tool, record 20 of 20, views, abstract trial PASS
     - +0.201 (shift and capture), +0.520 (func)
     - 0
     - +0.116
     - 0
     - 0 main and fill markers; 3 density rules
     - 1.469
   * - Edited antenna deck on the layout of release 1.1, 0161fb3 (run record "Antenna deck")
     - edited copy of the antenna deck alone, 31 rules, found not stricter and dropped
     - not run
     - not run
     - not run
     - not run
     - 0 antenna markers
     - 1.469
   * - Antenna deck on the layout of release 1.1, c878db5 (run record "Antenna deck")
     - the kit's antenna deck alone, 31 rules
     - not run
     - not run
     - not run
     - not run
     - 0 antenna markers
     - 1.469
   * - Extra DRC rules and density on the filled layout of release 1.1 (run record "DRC with the kit's extra rules")
     - DRC alone, 862 rules and density
     - not run
     - not run
     - not run
     - not run
     - 0 main, extra and fill markers; 3 density rules
     - 1.469
   * - Channel weight hold test, 19ae910 (run record "Channel weight hold test")
     - unit test of one channel, PASS; FAIL on the planted mutant 13, as required
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Clock gate test, 076dd6f (run record "Clock gate test")
     - unit test of the LMS loop and one weight memory, PASS; FAIL on the planted survivors 12 and 107, as required
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Power breakdown of the layout of release 1.1, 725afd1 (run record "Power breakdown of release 1.1")
     - sign-off power check and breakdown, 247.02 mW reconciled to 0.003 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.469
   * - Power trial on the layout of release 1.1, 61f0646 (run record "Power trial")
     - power at the clock tree stage 247.52 mW, final stage 247.94 mW
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.469
   * - DRC without the density deck on the layout of release 1.1 (run record "Release 1.2")
     - DRC alone, 590 rules
     - not run
     - not run
     - not run
     - not run
     - 0
     - 1.469
   * - Density record on the layout of release 1.1, c211f16 (run record "Release 1.2")
     - density deck and extra rules, 862 rules
     - not run
     - not run
     - not run
     - not run
     - 0 main, extra and filler markers; 3 chip density rules
     - 1.469
   * - Release 1.2, c211f16 (run record "Release 1.2")
     - release sign-off: SIGNOFF PASS, record 20 of 20, views, abstract trial, density record PASS
     - +0.201
     - 0
     - +0.116
     - 0
     - 0
     - 1.469
   * - Error path clocks, 5ef06ae (run record "Power recovery")
     - clock tree stage, power trial 218.87 mW
     - +0.457 (flow)
     - 0
     - +0.150 (flow)
     - not run
     - not run
     - not run
   * - Error path clocks and weight register hold, 64d9efa (run record "Power recovery")
     - routed and filled; sign-off power check 205.97 mW
     - +0.193 (flow)
     - 0
     - +0.107 (flow)
     - 0
     - not run
     - not run
   * - Record run of the power recovery, 7d9ffb8 (run record "Power recovery")
     - clean-build sign-off with the record: every group PASS but faults (the gate_changed fault's build), 206.19 mW
     - +0.123
     - 0
     - +0.091
     - 0
     - 0
     - 1.473
   * - Release 1.3, e749877 (run record "Release 1.3")
     - release sign-off: SIGNOFF PASS, record 20 of 20, power goal met; abstract trial FAIL on cfg_rdata[0]
     - +0.123
     - 0
     - +0.091
     - 0
     - 0
     - 1.473
   * - Release 1.3, 2c3c11d (run record "Release 1.3")
     - release sign-off: SIGNOFF PASS, record 20 of 20, power goal met, same layout as e749877; abstract trial PASS with its reader mended; density record PASS
     - +0.123
     - 0
     - +0.091
     - 0
     - 0
     - 1.473
   * - Power range on the layout of release 1.3, 4392247 (run record "Power range")
     - power trial of the final layout at the typical corner: workload 206.11 mW (sign-off 206.19), pilot on every sample 233.86 mW adapting and 227.25 mW frozen, with sign-off's extraction
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.473
   * - Fill check in every mode on release 1.3's layout, f513d3c (run record "Timing with the fill in every mode")
     - own checks with the fill: FAIL, shift and capture setup -0.201 ns on the reset path with the fill, func +0.177 ns
     - +0.057 (flow, test modes)
     - 0
     - +0.092 (flow)
     - 0
     - 0
     - 1.473
   * - Sign-off with the fill in the DEF, release 1.3's layout (run record "Timing with the fill in every mode")
     - sign-off groups under their own --out: FILLS not extracted; as a special net shift and capture setup -0.140 ns, placement, drc and lvs FAIL
     - -0.140
     - not read
     - +0.117
     - 0
     - not counted
     - 1.473
   * - ECO with the fill allowance, 229479c's flow in a scratch build (run record "Timing with the fill in every mode")
     - routed, ECO (five cells upsized) and filled; fill check PASS, +0.176 ns func and +0.192 ns shift and capture with the fill; abstract trial PASS
     - +0.261 (flow)
     - 0
     - +0.093 (flow)
     - 0
     - 0
     - 1.473
   * - Record run of release 1.4, 36f7cbb's flow (run record "Release 1.4")
     - clean-build sign-off with the record: every group PASS but faults, which the finish stage's new output marker broke and which passed 14 of 14 once mended (bcd2fed)
     - +0.469
     - 0
     - +0.091
     - 0
     - 0
     - 1.473
   * - Power range on the layout of release 1.4, 24edaf3 (run record "Power range")
     - power trial of the final layout at the typical corner with sign-off's extraction: workload 206.11 mW, pilot on every sample 233.86 mW, at the largest step 241.23 mW, frozen 227.25 mW; 2.4 to 3.5 mW more with the fill
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1.473
   * - Release 1.4's layout at 5.68 ns, 8bd9846 (run record "Speed grade: the layout of release 1.4 at 5.68 ns")
     - timing of the final layout with the fill at a 5.68 ns sample period: 826 failing endpoints, reaches 6.074 ns (164.6 MHz)
     - -0.394 (flow, with the fill)
     - -112.86
     - not run
     - not run
     - not run
     - 1.473
   * - Release 1.4, b932ea4 (run record "Release 1.4")
     - release sign-off: SIGNOFF PASS, record 20 of 20, power goal met; fill check PASS in every mode (+0.176 ns func, +0.192 ns shift and capture with the fill); abstract trial PASS on the filled views; density record PASS; both antenna decks 0 markers
     - +0.469
     - 0
     - +0.091
     - 0
     - 0
     - 1.473
   * - Flow at 5.68 ns, 4f716e5 with the sample period edited, scratch build (run record "Speed grade: the layout of release 1.4 at 5.68 ns")
     - routed, ECO and filled at 5.68 ns: func +0.020 ns with the fill, shift and capture -0.092 ns with the fill (reset path); 213.80 mW at 160 MHz and 235.19 mW at 176 MHz by the flow's extraction
     - +0.075 (flow, func)
     - 0
     - +0.082 (flow)
     - 0
     - 0
     - 1.565
   * - Synthesis at 6.25 ns, layout at 5.68 ns, 4b8d251 with the period variable, scratch build (run record "Speed grade: the layout of release 1.4 at 5.68 ns")
     - global route: overflow 2 after repair, detailed routing not started; 207.39 mW at the clock tree stage against 205.85 mW for release 1.4
     - -0.099 (global route)
     - -0.594
     - +0.099 (global route)
     - 2
     - not run
     - not counted
   * - As above with repair at 4% of area for 1% of period (run record "Speed grade: the layout of release 1.4 at 5.68 ns")
     - global route: overflow 6 after repair, detailed routing not started
     - -0.020 (global route)
     - -0.029
     - +0.109 (global route)
     - 6
     - not run
     - not counted
   * - Record run of the 176 MHz grade, 2e100f4 (run record "Release 1.5")
     - clean-build sign-off at 5.68 ns with the record: SIGNOFF PASS, 30 passed; fill check PASS (+0.019 ns func, +0.137 ns shift and capture with the fill); 234.43 mW at 176 MHz, and 213.12 mW at 160 MHz by sign-off's power check alone
     - +0.292
     - 0
     - +0.118
     - 0
     - 0
     - 1.565
   * - Release 1.5, 160 MHz grade, 6e29eae (run record "Release 1.5")
     - release sign-off: SIGNOFF PASS, 31 passed, every figure as release 1.4; fill check PASS; abstract trial PASS; density record PASS
     - +0.469
     - 0
     - +0.091
     - 0
     - 0
     - 1.473
   * - Release 1.5, 176 MHz grade, 32b2948 (run record "Release 1.5")
     - release sign-off at 5.68 ns: SIGNOFF PASS, 31 passed, record 20 of 20; fill check PASS (+0.019 ns func, +0.137 ns shift and capture with the fill); abstract trial PASS; density record PASS and both antenna decks 0 markers on the development build's GDS of the same layout; 234.43 mW at 176 MHz
     - +0.292
     - 0
     - +0.118
     - 0
     - 0
     - 1.565
   * - Memory test, first layout of 2b96d9f with regions for the test's flops, 160 MHz grade (run record "Memory test layout")
     - global route: the regions acted as fences and emptied the strips and the register block; stopped
     - -8.246 (global route)
     - -5021.960
     - -1.074 (global route)
     - 75,898
     - not run
     - not counted
   * - Memory test, test flops pulled into their areas after placement (run record "Memory test layout")
     - global route: overflow 235 after repair, detailed routing not started
     - -0.769 (global route)
     - -10.318
     - +0.102 (global route)
     - 235
     - not run
     - not counted
   * - Memory test, BIST registers and sequencer placed by name, caps at the strips and the notch corner, 5a098d7 (run record "Memory test layout")
     - global route: overflow 1, setup met without repair
     - +0.060 (global route)
     - 0
     - +0.058 (global route)
     - 1
     - not run
     - not counted
   * - Development build of 5a098d7, 160 MHz grade (run records "Memory test layout" and "Release 1.6")
     - routed, ECO and fill: own checks PASS (fill check +0.141 ns func, +0.072 ns shift and capture with the fill); sign-off's power check 214.35 mW on the workload, over the goal of 210 mW
     - +0.249
     - 0
     - +0.101
     - 1
     - 0
     - 1.647
   * - Development build of 1ff7557, 176 MHz grade synthesized for 5.68 ns (run record "Release 1.6")
     - ECO: the channel products ended 0.476 ns short
     - -0.476 (ECO stage)
     - -8.510
     - +0.095 (ECO stage)
     - 5
     - 0
     - not counted
   * - 176 MHz grade synthesized for 5.45 ns, route judged by the tracks that exist (run record "Release 1.6")
     - ECO: setup met by the flow's extraction without fill
     - +0.022 (ECO stage)
     - 0
     - +0.110 (ECO stage)
     - 9 over the adjusted capacity, 0 beyond the tracks
     - 0
     - not counted
   * - Development build of 1208dd4 with the flow of 68f94e1, 160 MHz grade (run record "Release 1.6")
     - whole sign-off with the record: SIGNOFF FAIL, 28 passed, goals open (214.07 mW), faults failed on one expected message that the longer scan chains changed; own checks PASS (fill check +0.067 ns func, -0.0000 ns shift and capture with the fill)
     - +0.112
     - 0
     - +0.120
     - 1
     - 0
     - 1.645
   * - Development build of 1208dd4 with the flow of 68f94e1, 176 MHz grade (run record "Release 1.6")
     - ECO stage and fill: -0.210 ns func by the flow's extraction, -0.234 ns with the fill; sign-off's slack check -0.055 ns (open); 238.79 mW at 176 MHz by sign-off
     - -0.210 (ECO stage)
     - -5.910
     - +0.099 (ECO stage)
     - 9 over the adjusted capacity, 0 beyond the tracks
     - 0
     - 1.696
   * - Target density 0.78, 160 MHz grade, netlist of 1208dd4 (run record "Power closure of release 1.6")
     - ECO stage: -0.031 ns at the default period price, +0.056 ns at 20; power trial 209.00 mW at the clock tree stage
     - +0.056 (ECO stage)
     - 0
     - +0.089 (ECO stage)
     - 0
     - 0
     - not counted
   * - Target density 0.78 with power priced in placement and the clock tree stage, 160 MHz grade (run record "Power closure of release 1.6")
     - ECO stage and fill: +0.240 ns func, +0.196 ns with the fill; power trial 208.29 mW on the final layout
     - +0.240 (ECO stage)
     - 0
     - +0.053 (ECO stage, shift)
     - 0
     - 0
     - not counted
   * - The same flow, 176 MHz grade (run record "Power closure of release 1.6")
     - ECO stage: -0.196 ns func by the flow's extraction
     - -0.196 (ECO stage)
     - -1.763
     - +0.092 (ECO stage)
     - 0
     - 0
     - not counted
   * - Target density 0.85, 176 MHz grade (run record "Release 1.6")
     - global route: 14 tracks of overflow after repair and -0.070 ns, so detailed routing was not started
     - -0.070 (global route)
     - -0.264
     - not run
     - 14
     - not run
     - not counted
   * - Record run of the 160 MHz grade, dd62e02 (run record "Release 1.6")
     - whole sign-off with the record: SIGNOFF PASS, 30 passed; own checks PASS (fill check +0.196 ns func, +0.108 ns shift and capture); 207.63 mW
     - +0.305
     - 0
     - +0.094
     - 0
     - 0
     - 1.629
   * - Record run of the 176 MHz grade, dd62e02 (run record "Release 1.6")
     - whole sign-off with the record: SIGNOFF FAIL, 28 passed, slack open (-0.074 ns), faults could not copy the project on a full disk and passed 15 of 15 when run again alone; fill check FAIL (-0.218 ns func, -0.008 ns shift and capture); 231.92 mW at 176 MHz
     - -0.074
     - -0.434
     - +0.094
     - 0
     - 0
     - 1.667
   * - Release 1.6, 160 MHz grade, 73de19e (run record "Release 1.6")
     - release sign-off: SIGNOFF PASS, 31 passed, every figure as the record run; fill check PASS; abstract trial PASS; density record FAIL on M2.j (34.85%), M3Fil.h and M4Fil.h; both antenna decks 0 markers
     - +0.305
     - 0
     - +0.094
     - 0
     - 0
     - 1.629
   * - Release 1.6, 176 MHz grade, c72549f (run record "Release 1.6")
     - release sign-off: SIGNOFF FAIL, 30 passed, slack failed on the listed miss; fill check FAIL on the listed miss; abstract trial PASS; density record FAIL on M2.j (34.13%) and M5Fil.h; both antenna decks 0 markers
     - -0.074
     - -0.434
     - +0.094
     - 0
     - 0
     - 1.667
   * - Build of 7f02e42, 160 MHz grade, first layout of the repaired RTL (run record "Release 1.7")
     - own checks: fill check FAIL at -0.233 ns on the read-back path, then +0.029 ns with the repair against the fill
     - +0.144 (ECO stage, flow)
     - 0
     - +0.080 (ECO stage, flow)
     - 0
     - 0
     - not read
   * - Build of 4b118bd, 160 MHz grade (run record "Release 1.7")
     - ECO stage: route check FAIL at -0.012 ns, +0.005 ns with the step on the drawn wires
     - -0.012 (flow)
     - -0.012
     - not read
     - 0
     - 0
     - not read
   * - Build of 1857b6a, 176 MHz grade (run record "Release 1.7")
     - record sign-off: SIGNOFF FAIL, crossings failed (rst_smp_n around the bypass), slack open, faults 16 of 16 passed
     - -0.106
     - not read
     - +0.084
     - 0
     - 0
     - 1.683
   * - Build of b76b635, 160 MHz grade (run record "Release 1.7")
     - ECO stage: route check FAIL, 26 upsized cells taken back
     - -0.215 (flow)
     - -1.008
     - +0.107 (flow)
     - 0
     - 0
     - not read
   * - Build of c96c65c, 160 MHz grade (run record "Release 1.7")
     - sign-off stopped by hand after slack, electrical and crossings passed; route check FAIL -0.080 ns and fill check FAIL -0.092 ns by the kit's Liberty
     - -0.080 (flow); slack PASS in sign-off
     - -0.284 (flow)
     - +0.107 (flow)
     - 0
     - 0
     - not read
   * - Build of c96c65c, 176 MHz grade (run record "Release 1.7")
     - record sign-off: slack open at -0.178 ns, electrical FAIL on two SCE pins (2.511 ns against 2.507 ns)
     - -0.178
     - not read
     - not read
     - 0
     - 0
     - not read
   * - Build of d97b40a, 160 MHz grade, platform Liberty of the cells and the SRAM (run record "Release 1.7")
     - ECO stage; stopped, since a buffer stood on every A_DOUT
     - +0.237 (flow)
     - 0
     - not read
     - 0
     - 0
     - not read
   * - Record run of the 160 MHz grade, cf4b88c (run record "Release 1.7")
     - record sign-off: SIGNOFF PASS, 30 passed; every own check PASS; abstract trial PASS
     - +0.171
     - 0
     - +0.104
     - 0
     - 0
     - 1.615
   * - Record run of the 176 MHz grade, cf4b88c (run record "Release 1.7")
     - record sign-off: SIGNOFF FAIL, 28 passed, electrical failed (slew on nine SCE pins), slack open; fill check FAIL on the listed miss; abstract trial PASS
     - -0.116
     - -0.569
     - +0.093
     - 0
     - 0
     - 1.662
   * - Build of ef3b0b1, 160 MHz grade, first layout of the mended RTL (run record "Release 1.8")
     - sign-off slack and electrical: slack FAIL at -0.117 ns, on a layout repaired against the flow's old extraction
     - -0.117
     - not read
     - +0.058
     - 0
     - 0
     - not read
   * - Build of ef3b0b1, 176 MHz grade (run record "Release 1.8")
     - sign-off slack and electrical: functional setup and electrical met, shift and capture at -0.060 ns
     - -0.060
     - not read
     - +0.119
     - 0
     - 0
     - not read
   * - Build of b5666a2, 160 MHz grade, technology vias in extraction (run record "Release 1.8")
     - sign-off slack and electrical PASS; route check FAIL at -0.012 ns (flow); power 207.86 mW
     - +0.063
     - not read
     - +0.059
     - 0
     - 0
     - not read
   * - Build of b5666a2, 176 MHz grade (run record "Release 1.8")
     - sign-off slack and electrical PASS; route check pass at +0.001 ns (flow)
     - +0.072
     - not read
     - +0.119
     - 0
     - 0
     - not read
   * - Build of 5575a3a, 160 MHz grade, technology vias in every estimate (run record "Release 1.8")
     - global route; detailed routing not started at -0.084 ns
     - -0.084 (flow, global route)
     - -0.084
     - not read
     - 2
     - not run
     - not read
   * - Build of 5575a3a, 176 MHz grade (run record "Release 1.8")
     - ECO stage; stopped
     - -0.345 (flow)
     - -3.088
     - not read
     - not read
     - not read
     - not read
   * - Build of baf7dc5, 160 MHz grade, 30 ps of ECO margin (run record "Release 1.8")
     - sign-off slack and electrical PASS; route check FAIL at -0.034 ns (flow)
     - +0.035
     - not read
     - +0.058
     - 0
     - 0
     - not read
   * - Build of e9d2098, 160 MHz grade, 0.1 ns in hand at global route (run record "Release 1.8")
     - ECO stage; stopped
     - -0.076 (flow)
     - -0.215
     - not read
     - not read
     - not read
     - not read
   * - Build of e9d2098, 176 MHz grade (run record "Release 1.8")
     - ECO stage; stopped
     - -0.154 (flow)
     - -0.791
     - not read
     - not read
     - not read
     - not read
   * - Record run of the 160 MHz grade, build of 8f36224 at ad67d73 (run record "Release 1.8")
     - record sign-off: SIGNOFF PASS, 30 passed; every own check PASS but the listed fill check; abstract trial PASS
     - +0.085
     - 0
     - +0.058
     - 0
     - 0
     - 1.605
   * - Record run of the 176 MHz grade, build of 8f36224 at ad67d73 (run record "Release 1.8")
     - record sign-off: SIGNOFF PASS, 30 passed; every own check PASS but the listed fill check; abstract trial PASS
     - +0.081
     - 0
     - +0.119
     - 0
     - 0
     - 1.637
