# belitung-xpic

The XPIC block of a Ka-band user-terminal baseband ASIC in IHP SG13G2. It weights ten dual-polarized subarray channels with 2x2 complex weights read every cycle from one 256x64 SRAM per channel, sums them into a co-polar and a cross-polar beam, and removes rain depolarization with a 2x2 complex canceller whose coefficients adapt by LMS against the demodulator's QPSK pilot. It runs at 160 MHz on the converters' clock, takes one sample in every cycle, and is configured through a request/acknowledge register port on a 50 MHz clock. It is one flat level, `xpic`, of about 95,000 cells with ten SRAMs, placed by a scripted bit-slice stage in a notched outline. The channel count is the parameter `CHANNELS`, set to 10 by the first synthesis.

![Routed layout](runs/layout.png)

The block signs off at 160 MHz: the sign-off command gave **SIGNOFF PASS** on the routed layout of commit 7f4ef10, in the func, shift and capture modes at the slow, typical and fast corners (runs/signoff_2.rst). The RTL is frozen at that commit, with a die of 2117.28 x 1840.86 um and a notch of 423.36 x 612.36 um. The layout was built by `make views` from the committed files, stage by stage in one build folder; `make signoff` from a clean checkout in a single run has not been made yet, so the sign-off is pending that run. The block is one level, so the sign-off command's timing is its flat timing.

## Targets

Figures are from runs/signoff_2.rst (commit 7f4ef10) unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Sample clock | 160 MHz (6.25 ns) at 1.08 V, 125 C | setup slack +0.511 ns |
| Hold | fast corner, every mode | +0.122 ns in func, +0.0045 ns in shift and capture |
| Setup and hold uncertainty | 190 ps and 50 ps | in the constraints of every mode, checked by sign-off |
| Converter inputs | input delay 2.2 ns | met, worst setup path is a converter input |
| Pilot input | input delay 2.8 ns | met |
| Demodulator outputs | output delay 3.1 ns | met, +1.813 ns |
| Register port | 8 ns each way on clk_cfg | met |
| Port registers | within 500 ps of the mean clock arrival | 81 ps slow, 24 ps fast |
| Throughput | one output sample a cycle | 100% (`FIGURE throughput_pct`), 160 MS/s |
| LMS loop | at most 8 cycles | 7 (`FIGURE lms_loop_cycles`) |
| Starting utilization | 63% | 62.8% over the notched core, 67.1% at the end (runs/first_route.rst) |
| Static IR drop | 3% per rail | 0.13% VDD, 0.24% VSS, fed over the block's TopMetal1 pins |
| Cells | about 105,000 planned | 94,820 at ten channels, planned size corrected (runs/first_synthesis.rst) |
| SRAMs | 256x64, one a channel | ten RM_IHPSG13_1P_256x64_c2_bm_bist |
| Slice placement | every channel and tree register in its slice after routing | 3,352 registers, all in their slices on the final layout |
| TopMetal2 | empty, TM2.bR spacing | no TopMetal2 shape |
| Power | | 245.5 mW on the workload at the typical corner |

Open points and weak spots are listed in the run records. The main ones: hold on the scan inputs in shift and capture passes by 4.5 ps without a repair aimed at it, the DRC ran without the kit's extra and density rules, and two mutants survive that change nothing at the ports.

## Building and testing

The project needs the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and whose verdict SIGNOFF PASS alone signs the block off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD and KLayout for pictures and the GDS. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, regenerates the bench vectors and compares them, lints the RTL, runs the sign-off command's function checks (lock, design, bench, mutants), synthesizes, proves the netlist equal to the RTL, takes the layout at full size through detailed routing, fails on router markers, unrouted nets, antennas or negative slack that signoff/pending does not list, proves the routed netlist equal to the RTL, runs the four-state reset and scan shift simulations on it, holds it to the floorplan and slice targets, and runs the early sign-off on the placed DEF.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make views` (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC, see doc/integration.rst), `make picture` and `make signoff`, which rebuilds from a clean checkout, runs the project's own checks on the final layout (routed figures, TopMetal2 spacing, four-state reset simulation, routed-netlist equivalence, scan shift through every chain, floorplan and slice checks) and then the whole sign-off. A stage runs again only when the contents of its inputs change.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file |
| tb/ | the self-checking testbench |
| model/ | the bit-exact reference model and its tests |
| tests/ | the vector generator, its cases, and the four-state and scan benches |
| constraints/ | SDC for the func, shift and capture modes |
| flow/ | the layout stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and open items |
| doc/ | the specification, the plan and the review table |
| runs/ | the table of runs and a record of each run that decided something |
| tools/ | the tool commands and notes |
