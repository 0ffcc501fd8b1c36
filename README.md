# belitung-xpic

The XPIC block of a Ka-band user-terminal baseband ASIC in IHP SG13G2. It weights ten dual-polarized subarray channels with 2x2 complex weights read every cycle from one 256x64 SRAM per channel, sums them into a co-polar and a cross-polar beam, and removes rain depolarization with a 2x2 complex canceller whose coefficients adapt by LMS against the demodulator's QPSK pilot. It runs on the converters' clock at 160 MHz, or at 176 MHz in the faster speed grade, takes one sample in every cycle, and is configured through a request/acknowledge register port on a 50 MHz clock. A built-in memory test runs March C- over seven data backgrounds through the SRAMs' BIST ports at the sample clock's rate, started and read through the register port. It is one flat level, `xpic`, of about 100,000 cells with ten SRAMs, placed by a scripted bit-slice stage in a notched outline. The channel count is the parameter `CHANNELS`, set to 10 by the first synthesis.

![Routed layout, 160 MHz grade, record build of release 1.8](runs/layout.png)

Release 1.8 repairs a fault of release 1.7 in the register port: in test mode, after a `rst_smp_n` of the minimum length that no `clk_cfg` edge sampled, the port took no request again until a `rst_cfg_n`. The flow's extraction now reads the technology's via resistance, which brought its timing within about 0.07 ns of sign-off's, on the pessimistic side, and the ECO stage now sees slew on nets held by case analysis. Both grades were laid out anew, and both are signed off: SIGNOFF PASS in the record runs of commit ad67d73, built from clean checkouts of commit 8f36224, which differs from it only in documents and signoff/pending. The 160 MHz grade draws 207.88 mW on the workload against the goal of 210 mW. The project's own fill check misses by 0.013 ns (160 MHz) and 0.014 ns (176 MHz) with the fill on the flow's extraction, and that miss is listed (run record "Release 1.8").

| Grade | Sample clock | Build | State of release 1.8 |
|---|---|---|---|
| 160 MHz | 6.25 ns | `make signoff` | signed off: SIGNOFF PASS in the record run of commit ad67d73; every own check passes but the fill check (-0.013 ns with the fill, listed in signoff/pending) |
| 176 MHz | 5.68 ns | `make signoff GRADE=176` | signed off: SIGNOFF PASS in the record run of commit ad67d73; every own check passes but the fill check (-0.014 ns with the fill, listed) |

![Routed layout, 176 MHz grade, record build of release 1.8](runs/layout_176.png)

Integrate release 1.8. Take the 160 MHz grade unless the chip needs 176 MHz. Release 1.7 (commit e8f7aaf) has the test-mode fault of the register port, and a chip that keeps `clk_cfg` faster than `rst_smp_n` in test mode does not meet it. Both grades keep the outline, pins, SRAMs, floorplan, supply grid, spares, fill and slice placement, the port budgets in absolute time, the uncertainties and the corners. The 176 MHz grade is synthesized for 5.45 ns and laid out at 5.68 ns in a build of its own (`build/xpic_176`), because the one layout that closes 5.68 ns draws more than the 160 MHz grade's power goal at 160 MHz (Design plan, section "Speed grade"). Its functional constraints bound the clock crossings by its own period, and its test modes keep the 160 MHz grade's constraints. Integrate the views of one grade (Integration notes, section Views).

Each grade's timing is also checked with its metal fill by `make fill-timing`, one of the own checks of `make signoff`, in func, shift and capture at both corners and on every port budget. Sign-off's own timing is of the layout without fill, because its extractor skips a DEF's fill section, and fill drawn as a special net fails its placement and GDS checks (run record "Timing with the fill in every mode"). The finish stage repairs setup against the extraction with the fill before the layout is final, and the views carry the fill. The flow and the own checks time the cells with the platform's copy of their Liberty, which sign-off reads, and the SRAM with the kit's (run record "Release 1.7"). Every extraction of the flow gives the cut layers the technology LEF's resistance, and the flow's timing then lies about 0.07 ns under sign-off's on the worst paths (run record "Release 1.8").

Release 1.8 (record runs of commit ad67d73 for both grades) repaired the register port after a test-mode `rst_smp_n` that `clk_cfg` did not see, and signed off the 176 MHz grade with the memory test for the first time. Release 1.7 (record run of commit cf4b88c for both grades) repaired the reset faults, held each slack figure of the route check to its own open item and planned the specification's 105,000 cells in the limits. Release 1.6 (commit 73de19e for the 160 MHz grade) added the memory test and a placement that brought the 160 MHz grade back under its power goal (run record "Power closure of release 1.6"). Release 1.5 (commits 6e29eae and 32b2948) added the 176 MHz grade. Release 1.4 (commit b932ea4) timed the block with its fill in every mode and wrote the views from the extraction with the fill. Release 1.3 (commit 2c3c11d) recovered power with clock gates on the LMS error path and the SRAM wrappers, from 247.0 to 206.2 mW on the workload (run record "Power recovery"). Release 1.2 (commit c211f16) is the layout of release 1.1 with the kit's density deck taken out of the block's verdict and run apart in `make density-record`, because three of its rules can only be met by the chip: TM2.c asks for 25% TopMetal2, which belongs to the chip, and AFil.g2 and M2Fil.h fail on the 800 um window that holds the notch, where the chip's clock synthesizer stands.

To rebuild a release, check out its commit, run `make signoff SIGNOFF_FLAGS=--release` from an empty build folder (with `GRADE=176` for that grade of releases 1.5 and 1.8), then `make views` and `make abstract-trial`, and from release 1.2 on `make density-record`: release 1.8 is commit ad67d73 for both grades (run `SIGNOFF_FLAGS=--record`, since its record rows came later, and run the own checks and the sign-off one by one, since `make signoff` stops at the listed fill check), release 1.7 is commit cf4b88c (run `SIGNOFF_FLAGS=--record`), release 1.6 is commit 73de19e (160 MHz), release 1.5 is commit 6e29eae (160 MHz) and 32b2948 (176 MHz), release 1.4 commit b932ea4, release 1.3 commit 2c3c11d, release 1.2 commit c211f16, release 1.1 commit 353a198 (its run fails on the three density rules, which its configuration still ran) and release 1.0 commit ff4061a (run records "Release 1.0" to "Release 1.8"). The views of releases 1.0 to 1.3 were written from the extraction without fill, and those of releases 1.0 to 1.7 from an extraction that took the vias at 2 mOhm. Release 1.8 carries no ECO scripts or patches, and every stage of its layout runs in `make`.

## Targets

Figures are from the record runs of commit ad67d73, each on a build of a clean checkout: sign-off figures from the whole sign-off of each grade, and the flow's figures from the own checks of the same builds, on the flow's own extraction, setup at the slow corner and hold at the fast one: the route check's figures of the ECO stage, slack with the fill from `make fill-timing` and port slacks from `make port-slack` (run record "Release 1.8"). Sign-off's setup figures take the worst of setup, recovery and output setup. Release 1.7's figures are in run record "Release 1.7".

| Target | Specification | 160 MHz grade | 176 MHz grade |
|---|---|---|---|
| Sample clock | 160 MHz (6.25 ns), or 176 MHz (5.68 ns) in the faster grade, at 1.08 V, 125 C | setup slack in sign-off +0.085 ns in func, +0.216 ns in shift and capture; by the flow's extraction +0.003 ns in func, +0.168 ns in shift and capture; with the fill -0.013 ns in func (listed) and +0.015 ns in shift and capture | setup slack in sign-off +0.081 ns in func, +0.129 ns in shift and capture; by the flow's extraction +0.022 ns and +0.111 ns; with the fill -0.014 ns in func (listed) and +0.010 ns |
| Hold | slow and fast corners, every mode | in sign-off +0.058 ns; by the flow's extraction +0.057 ns at the fast corner, +0.349 ns at the slow; with the fill +0.120 and +0.362 ns | in sign-off +0.119 ns; by the flow's extraction +0.117 ns at the fast corner, +0.337 ns at the slow; with the fill +0.116 and +0.387 ns |
| Setup and hold uncertainty | 190 ps and 50 ps | in the constraints of every mode, checked by sign-off | the same |
| Converter inputs | input delay 2.2 ns | setup +0.689 ns (adc_data[257]), hold +0.120 ns (adc_data[151]) | setup +0.146 ns (adc_data[300]), hold +0.117 ns (adc_data[119]) |
| Pilot input | input delay 2.8 ns | setup +1.940 ns (pilot_data[2]), hold +0.163 ns (pilot_data[3]) | setup +1.389 ns (pilot_data[2]), hold +0.132 ns (pilot_data[1]) |
| Demodulator outputs | output delay 3.1 ns | setup +1.502 ns (dem_data[42]), hold +0.115 ns (dem_early_valid) | setup +0.440 ns (dem_data[16]), hold +0.163 ns (dem_data[28]) |
| Register port inputs | input delay 8 ns on clk_cfg | setup +7.755 ns (cfg_req), hold +0.144 ns (cfg_wdata[16]) | setup +8.243 ns (cfg_req), hold +0.138 ns (cfg_wdata[8]) |
| Register port outputs | output delay 8 ns on clk_cfg | setup +10.576 ns (cfg_rdata[5]), hold +0.207 ns (cfg_rdata[23]) | setup +10.814 ns (cfg_rdata[4]), hold +0.185 ns (cfg_rdata[14]) |
| Port registers | within 500 ps of the mean clock arrival | 107 ps (sign-off's port skew) | 94 ps |
| Throughput | one output sample a cycle | 100% (`FIGURE throughput_pct`), 160 MS/s | 100%, 176 MS/s |
| LMS loop | at most 8 cycles | 7 (`FIGURE lms_loop_cycles`) | 7 |
| Memory test | run through the register port, every SRAM | 17,937 cycles (`FIGURE mbist_cycles`), 112.1 us at 160 MHz; ten planted faults of six kinds found (`make mbist-faults`) | 17,937 cycles, 101.9 us at 176 MHz; the same ten faults found |
| Outline | die area at most 3,900,000 um2 | 2117.28 x 1840.86 um with a 423.36 x 612.36 um notch, 3,897,616 um2, as in release 1.5 | the same outline |
| Starting utilization | 63% | 63.0% at the outline's sizing for release 1.5's cells; 66.7% with this netlist in the same outline; 71.5% on the final layout (`make check-floorplan`) | 67.0% with this netlist, synthesized for 5.45 ns; 72.4% on the final layout |
| Static IR drop | 3% per rail | 0.29% on the worse rail, fed over the block's TopMetal1 pins | 0.22% |
| Cells | about 105,000 planned | 103,463 synthesized at ten channels; cell area without SRAMs 1.605 mm2 | 104,702 synthesized at 5.45 ns; cell area without SRAMs 1.637 mm2 |
| SRAMs | 256x64, one a channel | ten RM_IHPSG13_1P_256x64_c2_bm_bist | the same, in the same places |
| Slice placement | every channel and tree register in its slice after routing | 3,352 registers, all in their slices on the final layout | all in their slices |
| TopMetal2 | empty, TM2.bR spacing | no TopMetal2 shape | no TopMetal2 shape |
| DRC and LVS | clean, no waiver | sign-off drc (main deck) and lvs PASS | sign-off drc and lvs PASS |
| Antennas | the kit's deck | sign-off's antenna check PASS; the kit's deck and the layer-by-layer copy 0 markers | sign-off's antenna check PASS; the kit's deck and the layer-by-layer copy 0 markers |
| Density | the kit's density deck, a record for the chip | `make density-record`: M2.j fails (Metal2 34.69% against 35%), besides the three chip rules (listed in signoff/pending) | M2.j (34.08%) and M3Fil.h, M4Fil.h and M5Fil.h on the notch window fail, besides the three chip rules |
| Power | at most 210 mW on the workload at the typical corner for the 160 MHz grade | 207.88 mW by sign-off | 229.40 mW at 176 MHz by sign-off, recorded without a goal |

## What is closed and what is open

Open, and listed in signoff/pending (run record "Release 1.8"):

- The fill check misses functional setup at the slow corner with the fill by 0.013 ns (160 MHz) and 0.014 ns (176 MHz), on the flow's extraction, which takes the fill as grounded metal and reads about 2% more capacitance than sign-off's. Shift and capture keep +0.015 and +0.010 ns with the fill. `make signoff` stops at this own check, so the record runs ran each own check and then the sign-off by itself.
- The density record fails in both grades on Metal2's global density (M2.j: 34.69% and 34.08% against 35%), and in the 176 MHz grade on the window over the notch (M3Fil.h, M4Fil.h, M5Fil.h), besides the three chip rules.

These weak points remain and are written down in the run records:

- The 160 MHz grade's power keeps 2.1 mW of margin under its goal, from a placement at a target density of 0.78 and the layout tool's pricing of power, whose power test drives the inputs at random instead of the workload (run record "Power closure of release 1.6").
- The memory test's power during a run, 222.4 mW, was measured by `make power-range` on the flow's extraction of release 1.6's 160 MHz grade only, not by sign-off, and not on the layouts of releases 1.7 and 1.8.
- The starting utilization is 66.7% (67.0% in the 176 MHz grade) in the outline that was sized for 63.0% with release 1.5's cells, because the outline stays fixed. The floorplan check bounds the growth from that start.
- The memory test's fault detection is shown with an SRAM model of the project's own (`make mbist-faults`); the bench's SRAMs are the kit's model, which has no defect. Retention faults, linked faults and faults of the functional port's own input stage are not detected by the algorithm (Design plan, section "Memory test").
- The route stage starts detailed routing when global route's overflow stays within the tracks that exist, taking each edge's capacity back by the largest layer adjustment; the edges that the global router reports are aggregated over layers, so this bound is the optimistic one, and the detailed router's own count of violations decides (run record "Memory test layout").
- The 176 MHz grade's power has no goal. Release 1.5's layout of it drew 213.1 mW at 160 MHz, and the layouts of releases 1.6 to 1.8 were not measured at 160 MHz, so a chip that needs the 160 MHz grade's power must take that grade's views.
- The power goal is met on the workload only. With a pilot on every sample the error path's gates open every cycle, and release 1.6's 160 MHz grade drew 228.6 to 243.7 mW by the flow's extraction (run record "Release 1.6"); those of releases 1.7 and 1.8 were not measured so. Freeze was measured only from reset, not on adapted coefficients, and the register port was idle in every power run.
- Survivor 107 of the mutation check (the weight memory's re-read flag) survives there, because the re-read hold saves power only; `make clock-gates` catches it and plants it as a fault (run record "Clock gate test").
- Mutant 13 (a weight clock gate's enable stuck at 1) still survives the sign-off mutation check. At the block's ports it changes nothing, because the kit's SRAM model keeps A_DOUT during a write and the weight register takes the word it already holds, and the sign-off bench may not reach inside the design. `make channel-hold` tests one channel at its own ports and catches the same change there, which the sign-off configuration plants as that test's fault (run record "Channel weight hold test").
- Sign-off's timing does not see the fill, because sign-off cannot extract it without failing its placement and GDS checks. `make fill-timing` times the filled block in every mode instead, with the fill as grounded metal only, and the views carry the fill (run record "Timing with the fill in every mode"). The ECO stage allows for the fill by taking the wires 15% heavier, above the fill's mean of 10.4%, and does not see the fill itself.
- The ECO stage repairs and judges one corner a session, so its port figures count from that corner's own mean clock arrival. Its hold repair at the fast corner does not see setup at the slow corner, which the following step repairs, and the last step repairs hold again.
- The block's release run leaves out the kit's extra rules, as a release of this size does, and its density deck. Both run in `make density-record` on the same GDS. They found nothing but the three chip rules on release 1.5 (run record "Release 1.2"), and on releases 1.6 and 1.8 they found the fill short of the density rules above. They were not run on release 1.7.
- The kit's antenna deck takes a driver that joins a gate only on a higher metal as a diode on the lower layers too. `make antenna-strict` runs a layer-by-layer copy of it that catches that case on a probe, and it found no marker on the GDS of release 1.4, of release 1.5's 176 MHz grade or of either grade of releases 1.6 to 1.8, but like the kit's deck it stays out of `make signoff` for its run time of about an hour (run record "Antenna deck").
- The register port supports `clk_cfg` up to the frequency of `clk_smp` (Interface and behaviour, section Clock ratios). The bench runs it at the specified 50 and 160 MHz (176 MHz for the faster grade), with `clk_smp` slowed to 62.5 MHz, and in test mode with `clk_cfg` at 25 and 12.5 MHz and stopped during a `rst_smp_n`. No run stops `clk_cfg` in the functional mode.
- The flow's extraction reads about 2% more capacitance than sign-off's, so the route check, the fill check and the ECO stage judge the worst paths about 0.07 ns under sign-off's timing. Only the capacitance was traced as a cause of that gap (run record "Release 1.8").
- A scan of seeds 1 to 60 of the reset_smp run and 1 to 30 of reset_cfg and reset_both found two faults of the bench's monitors, now mended. The other runs were not scanned over seeds.

## Building and checking

The project needs the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and whose verdict SIGNOFF PASS alone signs the block off, and the synthesis, layout, simulation and equivalence tools named in the Tools page of [tools/](tools/), with OpenROAD and KLayout for pictures and the GDS. The IHP SG13G2 kit is read from `$PDK_ROOT`.

Each grade has its own build folder, sign-off configuration and recorded figures. `GRADE=176` on any make target works on the 176 MHz grade: its functional constraints take a 5.68 ns sample period from `XPIC_SAMPLE_PERIOD`, it builds in `build/xpic_176`, and it is signed off by signoff/xpic_176.toml with the design description designs/xpic_176.json. Without `GRADE`, every target works on the 160 MHz grade, in `build/xpic` with signoff/xpic.toml. Both configurations include the same locked limits, whose periods are the longest allowed.

    make signoff                   # 160 MHz grade
    make signoff GRADE=176         # 176 MHz grade
    make views GRADE=176           # the 176 MHz grade's views, in build/xpic_176/views

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the tools are installed, runs the model's tests, regenerates the bench vectors and compares them, lints the RTL, runs the weight hold test of one channel and the clock gate test of the LMS error path and one weight memory, runs the kit's antenna deck on a probe layout of one inverter and the layer-by-layer copy on a probe driven through Metal2 alone, runs the sign-off command's function checks (lock, design, bench, mutants), synthesizes, proves the netlist equal to the RTL, takes the layout at full size through detailed routing and the ECO stage, fails on router markers, unrouted nets, antennas or negative slack that signoff/pending does not list, proves the ECO stage's netlist equal to the RTL, runs the four-state reset and scan shift simulations on it, holds it to the floorplan, slice and spare cell plans, and runs the early sign-off on the placed DEF, all for the 160 MHz grade. For the 176 MHz grade it then checks the design description against a fresh generation, runs the sign-off command's lock, design and bench checks at 5.68 ns, synthesizes and proves the netlist equal to the RTL, takes its layout through the ECO stage with the same route check, proves the ECO stage's netlist equal to the RTL and runs the early sign-off. The 176 MHz grade's mutants, four-state, scan and floorplan checks run in its `make signoff`. On fresh clones with an empty HOME it passed in 2,172 s for both grades on commit 68f94e1, beside two sign-off runs on the same machine, in 1,842 s on commit 1c0c122, and in 2,149 s on commit dd62e02, each over the half hour that CI aims at, the memory test having doubled the cycles that the bench simulates. On commit cf4b88c it passed in 1,180 s, and on commit e8dcad8, which adds release 1.7's records, in 940 s. On commit ad67d73 it passed in 1,493 s, beside the 160 MHz grade's record sign-off, and on commit ad6d6a5, which adds release 1.8's records, in 1,128 s.

`make signoff` rebuilds from a clean checkout, runs the project's own checks on the final layout (routed figures, TopMetal2 spacing and emptiness, the density windows over the notch, port budget slack, timing with the fill in every mode, four-state reset simulation, the channel weight hold test, the clock gate test, the memory test against planted SRAM faults, routed-netlist equivalence, scan shift through every chain, floorplan, slice and spare cell checks) and then the whole sign-off. `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release` is passed to the sign-off command. A stage runs again only when the contents of its inputs change. The layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `finish`, and `make picture` draws the layout.

`make density-record` runs the drc check of the sign-off command with the kit's density deck and extra rules on the grade's filled GDS, from signoff/xpic_density.toml and into a folder of its own, so that it never decides the block's verdict. It tabulates every density and filler rule, and fails if any rule but TM2.c, AFil.g2 and M2Fil.h fails. It takes about an hour and is run for a release.

`make power-breakdown` splits sign-off's power figure of the final layout by clock network, unit, pipeline stage and kind of cell, from a finished sign-off power run (run record "Power breakdown of release 1.1").

`make mbist-faults` runs the whole block with an SRAM model of the project's own, plants stuck-at, transition, address and coupling faults one at a time in different channels, and checks that the memory test reports each at its channel, entry and bit while the good model passes. It is one of the own checks of `make signoff`.

`make antenna-deck` runs the kit's antenna deck on the merged GDS, and `make antenna-strict` a copy of it, written into the build folder at run time, that judges each layer by what joins the gates up to that layer. Each runs on one core for about an hour, so neither is among the own checks of `make signoff`, and both are run for a release (run record "Antenna deck").

The placement stage adds clusters of spare gates and flip-flops for metal-only fixes (Design plan, section "Spare cells"). `make spare-trial` wires three of them into nearby nets on a scratch copy of the final database and routes them incrementally, with every cell held, to show that they can be reached. The released layout keeps them unused.

`make power-range` runs the power trial on the final layout for the workload, for three cases of the same traffic with a pilot on every sample (adapting at the workload's step and at the largest, and frozen), and for a memory test run with the workload's samples arriving, and prints their power at the typical corner. `POWER_RANGE_SPEF` gives it other parasitics, such as sign-off's typical extraction (run record "Power range").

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
