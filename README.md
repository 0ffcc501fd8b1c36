# belitung-xpic

The XPIC block of a Ka-band user-terminal baseband ASIC in IHP SG13G2. It weights ten dual-polarized subarray channels with 2x2 complex weights read every cycle from one 256x64 SRAM per channel, sums them into a co-polar and a cross-polar beam, and removes rain depolarization with a 2x2 complex canceller whose coefficients adapt by LMS against the demodulator's QPSK pilot. It runs at 160 MHz on the converters' clock, takes one sample in every cycle, and is configured through a request/acknowledge register port on a 50 MHz clock. It is one flat level, `xpic`, of about 95,000 cells with ten SRAMs, placed by a scripted bit-slice stage in a notched outline.

![Placed layout](runs/first_placement.png)

The block is **not signed off yet**. The design places at full size; clock tree, routing and the whole sign-off run are the next steps, and signoff/pending lists what is open.

## Targets

Figures are from the runs named, on commit 852a6f4 unless a run names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sample clock | 160 MHz (6.25 ns) at 1.08 V, 125 C | WNS -0.04 ns placed, ideal clocks | runs/first_placement.rst |
| Setup and hold uncertainty | 190 ps and 50 ps | in the constraints of every mode | constraints/ |
| Converter inputs | input delay 2.2 ns | in the constraints, met at placement | runs/first_placement.rst |
| Pilot input | input delay 2.8 ns | in the constraints, met at placement | runs/first_placement.rst |
| Demodulator outputs | output delay 3.1 ns | in the constraints, met at placement | runs/first_placement.rst |
| Register port | 8 ns each way on clk_cfg | in the constraints, met at placement | runs/first_placement.rst |
| Throughput | one output sample a cycle | 100% (`FIGURE throughput_pct`) | testbench run `+test=workload` |
| LMS loop | at most 8 cycles | 7 (`FIGURE lms_loop_cycles`) | testbench run `+test=workload` |
| Starting utilization | 63% | 62.8% over the notched core | runs/first_placement.rst |
| Static IR drop | 3% per rail | not run yet | |
| Cells | about 105,000 planned | 94,830 at ten channels, planned size corrected | runs/first_synthesis.rst |
| SRAMs | 256x64, one a channel | ten RM_IHPSG13_1P_256x64_c2_bm_bist | |
| Slice placement | every channel and tree register in its slice after routing | 3,352 registers in their slices after placement | runs/first_placement.rst |

## Building and testing

The project needs the machine's installed tools: the sign-off command `signoff`, which is the project's sign-off and whose verdict SIGNOFF PASS alone signs the block off, and the synthesis, layout, simulation and equivalence tools named in [tools/README.rst](tools/README.rst), with OpenROAD and KLayout for pictures and the GDS. The IHP SG13G2 kit is read from `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, regenerates the bench vectors and compares them, lints the RTL, runs the sign-off command's function checks (lock, design, bench, mutants), synthesizes, proves the netlist equal to the RTL, places the design at full size, runs the four-state reset and scan shift simulations, holds the placed design to the floorplan and slice targets, and runs the early sign-off on the placed DEF.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make finish`, `make views` (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) and `make signoff`, which rebuilds from a clean checkout and runs the whole sign-off and the project's own checks. A stage runs again only when the contents of its inputs change.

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
