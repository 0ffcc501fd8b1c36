# belitung-xpic

The XPIC block of a Ka-band user-terminal baseband ASIC in IHP SG13G2. It weights ten dual-polarized subarray channels with 2x2 complex weights read every cycle from one 256x64 SRAM per channel, sums them into a co-polar and a cross-polar beam, and removes rain depolarization with a 2x2 complex canceller whose coefficients adapt by LMS against the demodulator's QPSK pilot. It runs on the converters' clock at 160 MHz, or at 176 MHz in the faster speed grade, takes one sample in every cycle, and is configured through a request/acknowledge register port on a 50 MHz clock. It is one flat level, `xpic`, of about 95,000 cells with ten SRAMs, placed by a scripted bit-slice stage in a notched outline. The channel count is the parameter `CHANNELS`, set to 10 by the first synthesis.

![Routed layout, 160 MHz grade](runs/layout.png)

This is release 1.5 of the block, in two speed grades of the same RTL, function and latency, each signed off from a clean checkout with an empty build folder by `make signoff SIGNOFF_FLAGS=--release` (run record "Release 1.5"):

| Grade | Sample clock | Build | Release commit | Release run | Power on the workload |
|---|---|---|---|---|---|
| 160 MHz | 6.25 ns | `make signoff` | 6e29eae | SIGNOFF PASS, 31 passed, nothing pending | 206.2 mW at 160 MHz, goal 210 mW |
| 176 MHz | 5.68 ns | `make signoff GRADE=176` | 32b2948 | SIGNOFF PASS, 31 passed, nothing pending | 234.4 mW at 176 MHz, recorded without a goal |

![Routed layout, 176 MHz grade](runs/layout_176.png)

Both grades keep the outline, pins, SRAMs, floorplan, supply grid, spares, fill and slice placement, the testbench and its latencies, the port budgets in absolute time, the uncertainties and the corners. The 160 MHz grade is release 1.4's layout, which its release build rebuilt byte for byte. The 176 MHz grade is synthesized and laid out at 5.68 ns in a build of its own (`build/xpic_176`), because the one layout that closes 5.68 ns draws 213.1 mW at 160 MHz by sign-off, over the 160 MHz grade's power goal of 210 mW (Design plan, section "Speed grade"). Its functional constraints bound the clock crossings by its own period, and its test modes keep the 160 MHz grade's constraints. `make views`, `make abstract-trial` and `make density-record` passed for each grade, and both antenna decks found no marker on the 176 MHz grade's GDS. Integrate the views of one grade (Integration notes, section Views).

Each grade's timing is also checked with its metal fill by `make fill-timing`, one of the own checks of `make signoff`, in func, shift and capture at both corners and on every port budget. Sign-off's own timing is of the layout without fill, because its extractor skips a DEF's fill section, and fill drawn as a special net fails its placement and GDS checks (run record "Timing with the fill in every mode"). The views carry the fill.

Release 1.4 (commit b932ea4) timed the block with its fill in every mode and wrote the views from the extraction with the fill. Release 1.3 (commit 2c3c11d) recovered power with clock gates on the LMS error path and the SRAM wrappers, from 247.0 to 206.2 mW on the workload (run record "Power recovery"). Release 1.2 (commit c211f16) is the layout of release 1.1 with the kit's density deck taken out of the block's verdict and run apart in `make density-record`, because three of its rules can only be met by the chip: TM2.c asks for 25% TopMetal2, which belongs to the chip, and AFil.g2 and M2Fil.h fail on the 800 um window that holds the notch, where the chip's clock synthesizer stands.

To rebuild an earlier release, check out its commit, run `make signoff SIGNOFF_FLAGS=--release` from an empty build folder, then `make views` and `make abstract-trial`, and from release 1.2 on `make density-record`: release 1.4 is commit b932ea4, release 1.3 commit 2c3c11d, release 1.2 commit c211f16, release 1.1 commit 353a198 (its run fails on the three density rules, which its configuration still ran) and release 1.0 commit ff4061a (run records "Release 1.0" to "Release 1.4"). The 176 MHz grade exists from release 1.5 on. The views of releases 1.0 to 1.3 were written from the extraction without fill.

## Targets

Sign-off figures are from each grade's release run (run record "Release 1.5"), unless another run is named. Slack with the fill comes from `make fill-timing` and port slacks from `make port-slack`, among the own checks of the same build, on the flow's own extraction, setup at the slow corner and hold at the fast one.

| Target | Specification | 160 MHz grade | 176 MHz grade |
|---|---|---|---|
| Sample clock | 160 MHz (6.25 ns), or 176 MHz (5.68 ns) in the faster grade, at 1.08 V, 125 C | setup slack in sign-off +0.469 ns in func, +0.596 ns in shift and capture; with the fill +0.176 ns in func, +0.192 ns in shift and capture | setup slack in sign-off +0.292 ns in func at 5.68 ns, +0.591 ns in shift and capture; with the fill +0.019 ns in func, +0.137 ns in shift and capture |
| Hold | slow and fast corners, every mode | in sign-off +0.091 ns at the fast corner (+0.125 ns in func), +0.402 ns at the slow, in every mode; with the fill +0.109 ns at the fast corner and +0.391 ns at the slow | in sign-off +0.118 ns at the fast corner and +0.339 ns at the slow, in every mode; with the fill +0.103 ns at the fast corner and +0.362 ns at the slow |
| Setup and hold uncertainty | 190 ps and 50 ps | in the constraints of every mode, checked by sign-off | the same |
| Converter inputs | input delay 2.2 ns | setup +0.752 ns (adc_data[293]), hold +0.093 ns (adc_data[159]); with the fill +0.634 and +0.109 ns | setup +0.459 ns (adc_data[294]), hold +0.082 ns (adc_data[127]); with the fill +0.378 and +0.103 ns |
| Pilot input | input delay 2.8 ns | setup +2.018 ns (pilot_data[0]), hold +0.105 ns (pilot_valid); with the fill +1.990 and +0.131 ns | setup +1.445 ns (pilot_data[2]), hold +0.142 ns (pilot_valid); with the fill +1.430 and +0.178 ns |
| Demodulator outputs | output delay 3.1 ns | setup +1.197 ns (dem_early_valid), hold +0.139 ns (dem_data[45]); with the fill +0.998 and +0.149 ns | setup +1.276 ns (dem_data[44]), hold +0.107 ns (dem_data[41]); with the fill +1.135 and +0.158 ns |
| Register port inputs | input delay 8 ns on clk_cfg | setup +7.800 ns (cfg_req), hold +0.131 ns (cfg_wdata[23]); with the fill +7.589 and +0.146 ns | setup +8.939 ns (cfg_req), hold +0.131 ns (cfg_wdata[20]); with the fill +8.749 and +0.147 ns |
| Register port outputs | output delay 8 ns on clk_cfg | setup +10.047 ns (cfg_rdata[1]), hold +0.191 ns (cfg_ack); with the fill +9.780 and +0.216 ns | setup +9.748 ns (cfg_rdata[24]), hold +0.174 ns (cfg_rdata[15]); with the fill +9.534 and +0.193 ns |
| Port registers | within 500 ps of the mean clock arrival | 81 ps at the slow corner (clk_smp) | 68 ps at the slow corner (clk_smp) |
| Throughput | one output sample a cycle | 100% (`FIGURE throughput_pct`), 160 MS/s | 100%, 176 MS/s |
| LMS loop | at most 8 cycles | 7 (`FIGURE lms_loop_cycles`) | 7 |
| Outline | die area at most 3,900,000 um2 | 2117.28 x 1840.86 um with a 423.36 x 612.36 um notch, 3,897,616 um2 | the same outline |
| Starting utilization | 63% | 63.0% over the notched core at the floorplan, 67.8% on the final layout with the tree, repairs and spares (`make check-floorplan`) | 63.0% at the floorplan, 70.4% on the final layout |
| Static IR drop | 3% per rail | 0.16% on the worse rail, fed over the block's TopMetal1 pins | 0.30% on the worse rail |
| Cells | about 105,000 planned | 95,121 synthesized at ten channels, planned size corrected (run record "First synthesis and the channel count"); cell area without SRAMs 1.473 mm2 | 95,600 synthesized; cell area without SRAMs 1.565 mm2 |
| SRAMs | 256x64, one a channel | ten RM_IHPSG13_1P_256x64_c2_bm_bist | the same, in the same places |
| Slice placement | every channel and tree register in its slice after routing | 3,352 registers, all in their slices on the final layout | all in their slices |
| TopMetal2 | empty, TM2.bR spacing | no TopMetal2 shape | no TopMetal2 shape |
| DRC and LVS | clean, no waiver | LVS clean; DRC 0 markers of the main deck with its filler rules | the same |
| Antennas | the kit's deck | 0 markers of the kit's deck and of the layer-by-layer copy, on release 1.4's GDS, whose geometry release 1.5 keeps | 0 markers of both decks |
| Density | the kit's density deck, a record for the chip | every rule met but TM2.c, AFil.g2 and M2Fil.h, which the chip closes (Activ 36.0%, Metal1 to Metal5 36.8 to 46.5%, TopMetal1 31.3%, TopMetal2 0%) | the same three chip rules fail and every other passes (Activ 36.6%, Metal1 to Metal5 36.5 to 46.5%, TopMetal1 31.3%) |
| Power | at most 210 mW on the workload at the typical corner for the 160 MHz grade (goal of release 1.3) | 206.2 mW, of which the SRAM reads 79.4 mW; 233.9 mW with a pilot on every sample and 241.2 mW at the largest step (run record "Power range") | 234.4 mW at 176 MHz, of which the SRAM reads 87.4 mW; 213.1 mW at 160 MHz |

## What is closed and what is open

These weak points remain and are written down in the run records:

- The 176 MHz grade's functional setup margin with the fill is +0.019 ns by the flow's extraction, and its converter inputs keep +0.378 ns of setup with the fill, against +0.634 ns in the 160 MHz grade. The grade spends 6.2% more cell area than the 160 MHz grade (1.565 against 1.473 mm2 without the SRAMs), 2.6 more points of the core, so its floorplan check allows 8 points of growth over the starting 63% where the 160 MHz grade's allows 7 (run record "Release 1.5").
- The 176 MHz grade's power has no goal. Its layout would draw 213.1 mW at 160 MHz, so a chip that needs the 160 MHz grade's power must take that grade's views.
- The ECO stage's upsizing step, which closed the 176 MHz grade's test-mode reset path, weighs each cell by the slack of the 20 worst paths of each scene and the total negative slack, and takes back a cell that legalization moved more than 25 um. It has run on this one layout only.
- The power goal is met on the workload, with pilots on one sample in four and a fixed pointing index. With a pilot on every sample the error path's gates open every cycle and the block draws 233.9 to 241.2 mW (run record "Power range"). Freeze was measured only from reset, not on adapted coefficients, and the register port was idle in every power run.
- Survivor 107 of the mutation check (the weight memory's re-read flag) survives there, because the re-read hold saves power only; `make clock-gates` catches it and plants it as a fault (run record "Clock gate test").
- Mutant 13 (a weight clock gate's enable stuck at 1) still survives the sign-off mutation check. At the block's ports it changes nothing, because the kit's SRAM model keeps A_DOUT during a write and the weight register takes the word it already holds, and the sign-off bench may not reach inside the design. `make channel-hold` tests one channel at its own ports and catches the same change there, which the sign-off configuration plants as that test's fault (run record "Channel weight hold test").
- Sign-off's timing does not see the fill, because sign-off cannot extract it without failing its placement and GDS checks. `make fill-timing` times the filled block in every mode instead, with the fill as grounded metal only, and the views carry the fill (run record "Timing with the fill in every mode"). The ECO stage allows for the fill by taking the wires 15% heavier, above the fill's mean of 10.4%, and does not see the fill itself.
- The ECO stage times both corners in one session, where the port delays count from a register chosen at one corner for both, so its port figures can be up to 0.08 ns off. `make port-slack` and `make fill-timing` time a corner a session (run record "Timing with the fill in every mode").
- The block's release run leaves out the kit's extra rules, as a release of this size does, and its density deck. Both run in `make density-record` on the same GDS, and they found nothing but the three chip rules (run record "Release 1.2").
- The kit's antenna deck takes a driver that joins a gate only on a higher metal as a diode on the lower layers too. `make antenna-strict` runs a layer-by-layer copy of it that catches that case on a probe, and it found no marker on release 1.4's GDS or on the 176 MHz grade's, but like the kit's deck it stays out of `make signoff` for its run time of about an hour (run record "Antenna deck").
- The rtl check rests 1,344 of 23,750 compare points on random cycles (1,343 in the 176 MHz grade). The project's own equivalence proof covers the routed netlist.
- The register port supports `clk_cfg` up to the frequency of `clk_smp` (Interface and behaviour, section Clock ratios). The bench runs it at the specified 50 and 160 MHz (176 MHz for the faster grade) and with `clk_smp` slowed to 62.5 MHz.

## Building and checking

The project needs the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and whose verdict SIGNOFF PASS alone signs the block off, and the synthesis, layout, simulation and equivalence tools named in the Tools page of [tools/](tools/), with OpenROAD and KLayout for pictures and the GDS. The IHP SG13G2 kit is read from `$PDK_ROOT`.

Each grade has its own build folder, sign-off configuration and recorded figures. `GRADE=176` on any make target works on the 176 MHz grade: its functional constraints take a 5.68 ns sample period from `XPIC_SAMPLE_PERIOD`, it builds in `build/xpic_176`, and it is signed off by signoff/xpic_176.toml with the design description designs/xpic_176.json. Without `GRADE`, every target works on the 160 MHz grade, in `build/xpic` with signoff/xpic.toml. Both configurations include the same locked limits, whose periods are the longest allowed.

    make signoff                   # 160 MHz grade
    make signoff GRADE=176         # 176 MHz grade
    make views GRADE=176           # the 176 MHz grade's views, in build/xpic_176/views

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the tools are installed, runs the model's tests, regenerates the bench vectors and compares them, lints the RTL, runs the weight hold test of one channel and the clock gate test of the LMS error path and one weight memory, runs the kit's antenna deck on a probe layout of one inverter and the layer-by-layer copy on a probe driven through Metal2 alone, runs the sign-off command's function checks (lock, design, bench, mutants), synthesizes, proves the netlist equal to the RTL, takes the layout at full size through detailed routing and the ECO stage, fails on router markers, unrouted nets, antennas or negative slack that signoff/pending does not list, proves the ECO stage's netlist equal to the RTL, runs the four-state reset and scan shift simulations on it, holds it to the floorplan, slice and spare cell plans, and runs the early sign-off on the placed DEF, all for the 160 MHz grade. For the 176 MHz grade it then checks the design description against a fresh generation, runs the sign-off command's lock, design and bench checks at 5.68 ns, synthesizes and proves the netlist equal to the RTL, takes its layout through the ECO stage with the same route check, proves the ECO stage's netlist equal to the RTL and runs the early sign-off. The 176 MHz grade's mutants, four-state, scan and floorplan checks run in its `make signoff`. On fresh clones with an empty HOME it took 11 to 18 minutes for the 160 MHz grade alone, and 1,275 s for both grades on commit 32b2948, beside two sign-off runs on the same machine.

`make signoff` rebuilds from a clean checkout, runs the project's own checks on the final layout (routed figures, TopMetal2 spacing and emptiness, the density windows over the notch, port budget slack, timing with the fill in every mode, four-state reset simulation, the channel weight hold test, the clock gate test, routed-netlist equivalence, scan shift through every chain, floorplan, slice and spare cell checks) and then the whole sign-off. `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release` is passed to the sign-off command. A stage runs again only when the contents of its inputs change. The layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `finish`, and `make picture` draws the layout.

`make density-record` runs the drc check of the sign-off command with the kit's density deck and extra rules on the grade's filled GDS, from signoff/xpic_density.toml and into a folder of its own, so that it never decides the block's verdict. It tabulates every density and filler rule, and fails if any rule but TM2.c, AFil.g2 and M2Fil.h fails. It takes about an hour and is run for a release.

`make power-breakdown` splits sign-off's power figure of the final layout by clock network, unit, pipeline stage and kind of cell, from a finished sign-off power run (run record "Power breakdown of release 1.1").

`make antenna-deck` runs the kit's antenna deck on the merged GDS, and `make antenna-strict` a copy of it, written into the build folder at run time, that judges each layer by what joins the gates up to that layer. Each runs on one core for about an hour, so neither is among the own checks of `make signoff`, and both are run for a release (run record "Antenna deck").

The placement stage adds clusters of spare gates and flip-flops for metal-only fixes (Design plan, section "Spare cells"). `make spare-trial` wires three of them into nearby nets on a scratch copy of the final database and routes them incrementally, with every cell held, to show that they can be reached. The released layout keeps them unused.

`make power-range` runs the power trial on the final layout for the workload and for three cases of the same traffic with a pilot on every sample (adapting at the workload's step and at the largest, and frozen), and prints their power at the typical corner. `POWER_RANGE_SPEF` gives it other parasitics, such as sign-off's typical extraction (run record "Power range").

`make power-trial` reports the block's power at the typical corner on the workload before routing, so that a power measure can be judged at placement or clock tree. `POWER_TRIAL_STAGE` names the stage (`place`, `cts`, the default, or `finish`). The trial runs the workload on that stage's netlist, records the activity over the bench's workload window, and reads it into the stage's database with the flow's parasitics. On release 1.1 it gave 225.9 mW at the clock tree stage and 226.3 mW on the final layout, against 247.0 mW in sign-off, whose power report also counts the flip-flops' unconditioned clock pin tables (run record "Power trial").

## Hand-off views

    make views
    make abstract-trial

`make views` builds into `build/xpic/views/` (`build/xpic_176/views/` with `GRADE=176`) the GDS, the LEF abstract in the notched outline, Liberty at the slow and fast corners for the functional mode and for the scan test modes (one session a corner and mode), the netlist, SPEF at both corners, and resolved SDC for func, shift and capture. The SPEF and Liberty views carry the metal fill, extracted as grounded wires. `make abstract-trial` reads the abstract and the Liberty views as the chip would, in a die of its own: it places the block, probes the notch, routes to every pin, feeds the supply only where TopMetal2 straps would cross, and compares every port arc of the views with the layout's own timing in each mode. The register map is in the Interface and behaviour page and its model in model/xpic_model.py. The Integration notes tell the chip team how to place, feed, clock, reset and test the block.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model, with the register port, and its tests |
| tests/ | the vector generator, its cases, the four-state, scan and channel hold benches, and the planted faults |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | the layout stages, the ECO stage and the view writer |
| scripts/ | the project's own checks and the abstract trial |
| signoff/ | sign-off configuration of each grade, locked limits and open items |
| designs/ | the 176 MHz grade's design description, generated from design.json |
| doc/ | the specification, the plan, the review table and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool commands and notes |
