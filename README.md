# belitung-xpic

The XPIC block of a Ka-band user-terminal baseband ASIC in IHP SG13G2. It weights ten dual-polarized subarray channels with 2x2 complex weights read every cycle from one 256x64 SRAM per channel, sums them into a co-polar and a cross-polar beam, and removes rain depolarization with a 2x2 complex canceller whose coefficients adapt by LMS against the demodulator's QPSK pilot. It runs at 160 MHz on the converters' clock, takes one sample in every cycle, and is configured through a request/acknowledge register port on a 50 MHz clock. It is one flat level, `xpic`, of about 95,000 cells with ten SRAMs, placed by a scripted bit-slice stage in a notched outline. The channel count is the parameter `CHANNELS`, set to 10 by the first synthesis.

![Routed layout](runs/layout.png)

This is release 1.0 of the block, on commit ff4061a. The release run, `signoff run signoff/xpic.toml --release` from a clean checkout with an empty build folder, gave **SIGNOFF PASS** with nothing open, in the func, shift and capture modes at the slow, typical and fast corners (run record "Release 1.0"). The same layout had passed `make signoff` from a clean checkout on commit db0c6e6 (run record "Clean-build sign-off"). The block is one level, so the sign-off command's timing is its flat timing.

## Targets

Figures are from the release run (run record "Release 1.0") unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Sample clock | 160 MHz (6.25 ns) at 1.08 V, 125 C | setup slack +0.472 ns in func; +0.199 ns in shift and capture |
| Hold | slow and fast corners, every mode | +0.123 ns at the fast corner, +0.348 ns at the slow, in every mode |
| Setup and hold uncertainty | 190 ps and 50 ps | in the constraints of every mode, checked by sign-off |
| Converter inputs | input delay 2.2 ns | met |
| Pilot input | input delay 2.8 ns | met |
| Demodulator outputs | output delay 3.1 ns | met, +1.833 ns |
| Register port | 8 ns each way on clk_cfg | met |
| Port registers | within 500 ps of the mean clock arrival | 102 ps slow, 32 ps fast |
| Throughput | one output sample a cycle | 100% (`FIGURE throughput_pct`), 160 MS/s |
| LMS loop | at most 8 cycles | 7 (`FIGURE lms_loop_cycles`) |
| Outline | die area at most 3,900,000 um2 | 2117.28 x 1840.86 um with a 423.36 x 612.36 um notch, 3,897,616 um2 |
| Starting utilization | 63% | 62.8% over the notched core at the floorplan |
| Static IR drop | 3% per rail | 0.13% VDD, 0.21% VSS, fed over the block's TopMetal1 pins |
| Cells | about 105,000 planned | 94,820 at ten channels, planned size corrected (run record "First synthesis and the channel count") |
| SRAMs | 256x64, one a channel | ten RM_IHPSG13_1P_256x64_c2_bm_bist |
| Slice placement | every channel and tree register in its slice after routing | 3,352 registers, all in their slices on the final layout |
| TopMetal2 | empty, TM2.bR spacing | no TopMetal2 shape |
| DRC and LVS | clean, no waiver | 0 markers and 0 faults; the kit's extra rules ran separately with 0 markers (run record "DRC with the kit's extra rules") |
| Power | | 244.0 mW on the workload at the typical corner |

## What is closed and what is open

Closed in this release: hold repaired by the flow in every mode at both corners (run record "Hold in every mode, and the ECO stage"), a scripted ECO stage on the routed database that runs in CI and in `make signoff`, the sample clock and reset pins on the notch's north face in the layout and the abstract (run record "Notch pins on the face"), a planted fault for each of the project's own checks (run record "Planted faults"), the register map with its model, and the hand-off views with their abstract trial (run record "Abstract trial").

Nothing is listed as open in signoff/pending or tb/pending. These weak points remain and are written down in the run records:

- Mutant 13 survives (a weight clock gate's enable stuck at 1). At the ports it changes nothing, because the kit's SRAM model keeps A_DOUT during a write and the weight register takes the word it already holds, and a bench check of the gated clock would have to reach inside the design, which the sign-off bench may not.
- The DRC of a whole run leaves out the kit's extra rules and the density rules, as a release of this size does. The extra rules ran once on the released GDS. The density rules were not run.
- The setup slack in func fell from +0.511 ns to +0.472 ns when the notch pins moved, because the placement that followed is a new one.
- The register port supports `clk_cfg` up to the frequency of `clk_smp` (Interface and behaviour, section Clock ratios). The bench runs it at the specified 50 and 160 MHz and with `clk_smp` slowed to 62.5 MHz.

## Building and checking

The project needs the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and whose verdict SIGNOFF PASS alone signs the block off, and the synthesis, layout, simulation and equivalence tools named in the Tools page of [tools/](tools/), with OpenROAD and KLayout for pictures and the GDS. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It checks that the tools are installed, runs the model's tests, regenerates the bench vectors and compares them, lints the RTL, runs the sign-off command's function checks (lock, design, bench, mutants), synthesizes, proves the netlist equal to the RTL, takes the layout at full size through detailed routing and the ECO stage, fails on router markers, unrouted nets, antennas or negative slack that signoff/pending does not list, proves the ECO stage's netlist equal to the RTL, runs the four-state reset and scan shift simulations on it, holds it to the floorplan, slice and spare cell plans, and runs the early sign-off on the placed DEF. On a fresh clone it took 13 to 18 minutes (run record "Clean-build sign-off").

`make signoff` rebuilds from a clean checkout, runs the project's own checks on the final layout (routed figures, TopMetal2 spacing, four-state reset simulation, routed-netlist equivalence, scan shift through every chain, floorplan, slice and spare cell checks) and then the whole sign-off. `SIGNOFF_FLAGS=--record` or `SIGNOFF_FLAGS=--release` is passed to the sign-off command. A stage runs again only when the contents of its inputs change. The layout stages are `make synth`, `floorplan`, `place`, `cts`, `route`, `eco` and `finish`, and `make picture` draws the layout.

The placement stage adds clusters of spare gates and flip-flops for metal-only fixes (Design plan, section "Spare cells"). `make spare-trial` wires three of them into nearby nets on a scratch copy of the final database and routes them incrementally, with every cell held, to show that they can be reached. The released layout keeps them unused.

## Hand-off views

    make views
    make abstract-trial

`make views` builds into `build/xpic/views/` the GDS, the LEF abstract in the notched outline, Liberty at the slow and fast corners for the functional mode and for the scan test modes (one session a corner and mode), the netlist, SPEF at both corners, and resolved SDC for func, shift and capture. `make abstract-trial` reads the abstract and the Liberty views as the chip would, in a die of its own: it places the block, probes the notch, routes to every pin, feeds the supply only where TopMetal2 straps would cross, and compares every port arc of the views with the layout's own timing in each mode. The register map is in the Interface and behaviour page and its model in model/xpic_model.py. The Integration notes tell the chip team how to place, feed, clock, reset and test the block.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model, with the register port, and its tests |
| tests/ | the vector generator, its cases, the four-state and scan benches, and the planted faults |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | the layout stages, the ECO stage and the view writer |
| scripts/ | the project's own checks and the abstract trial |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | the specification, the plan, the review table and the integration notes |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool commands and notes |
