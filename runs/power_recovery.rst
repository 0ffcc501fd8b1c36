Power recovery
==============

Release 1.1 drew 247.0 mW on the workload at the typical corner, and the plan's section "Power" set out to bring it to at most 210 mW at the same function, clock and targets. Two measures landed, each judged at the clock tree stage with ``make power-trial`` before its layout was routed, and then confirmed by sign-off's power check on the routed and filled layout.

Measures at the clock tree stage
--------------------------------

Each row is a fresh build through the clock tree stage at 4 layout threads, with the trial reading the workload's activity from a simulation of that stage's netlist and the Liberty weighted as sign-off weighs it (run record "Power trial").

.. list-table::
   :header-rows: 1

   * - Build
     - Trial at the clock tree stage (mW)
     - Saving (mW)
     - Plan's estimate (mW)
   * - Release 1.1 (commit 353a198's layout)
     - 247.52
     -
     -
   * - Measure 1, error path clocks (commit 5ef06ae)
     - 218.87
     - 28.65
     - 28.6
   * - Measures 1 and 2, with the weight and write data registers (commit 64d9efa)
     - 205.93
     - 12.94
     - 11.1

The second measure saved more than planned, because the gates of the write data registers also quiet the three tree levels behind them, which the estimate counted only at the last level.

A trial of measure 3, which gated the accumulators and coefficients, failed the testbench at every output before any layout was built. The accumulators' asynchronous reset never ran in the bench's two-state simulation with their clock held, as the plan's section "Power" describes, and the measure was dropped.

Routed trial layout
-------------------

The build of commit 64d9efa was routed, filled and put through sign-off's power check alone (``signoff run signoff/xpic.toml --only power --out build/so_power``):

.. code-block:: text

   PASS  power        4 of 4 items passed
   figures: power_mw=205.97

The trial on the same final layout gave 206.59 mW. Its flow stages met timing (setup +0.193 ns at the slow corner in func, hold +0.107 ns at the fast corner).

A first clean-build record run then stopped in sign-off's rtl check. Each gradient register was written by its own process as one element of an array, and the RTL reader of that check took the array for a memory written from eight clocks, which it cannot compare. Commit 7d9ffb8 keeps each gradient register in a variable of its own. The synthesized netlist did not change in function, and the bench passed in every run.

Clean-build record run
----------------------

A fresh clone of commit 7d9ffb8 with an empty build folder built synthesis (95,121 cells, 38 clock gates), every layout stage and the views, passed every own check, and then ran ``make signoff SIGNOFF_FLAGS=--record``. Its first sign-off attempt stopped when the machine's disk filled, so its sign-off folder was emptied and ``make signoff SIGNOFF_FLAGS=--record`` ran again on the same build, whose stages were all up to date. Every group passed but faults:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1237 s
   PASS  slack        57 of 57 items passed, 471 s
   PASS  mutants      2 of 2 items passed, 486 s
           note: survivor 107 (control): rtl/xpic_weight_ram.sv:45: u_regs.load_strobe[9] stuck at 1 in '~load_strobe', in the logic of gen_channel[9].u_weight_ram.reread_q
   PASS  drc          3 of 3 items passed, 1991 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR faults       11 of 12 items passed, 408 s
           error gate_changed: the fault's build failed, which is no catch ...
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xpic (not signed off): 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record

The gate_changed fault looked for an sg13g2_nand2_1 on the held register address, and the new synthesis had built that decode from nor2b, nor3 and nor4 cells. The check was not at fault, its fault's build was. Commit f0ff10e lets the fault swap any gate of a small table of cells with the same pins. On the record build it turned a nor3 into a nand3, and the routed-netlist equivalence failed on ``cfg_rdata[0]``, so the fault's message now names ``cfg_rdata`` alone. The recorded figures do not depend on the faults, and runs/signoff.csv holds them (commit e749877). Survivor 107 is caught by ``make clock-gates`` (run record "Clock gate test").

Breakdown before and after
--------------------------

``make power-breakdown`` ran on the record build and its sign-off power run. It reconciled to 206.132 mW against sign-off's 206.193 mW (-0.029%).

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Release 1.1
     - Recovery, 7d9ffb8
     - Change
   * - SRAM clock pins (reads)
     - 79.42
     - 79.42
     - 0
   * - Register clock pins
     - 39.11
     - 24.05
     - -15.06
   * - Clock tree buffers, gates and wires
     - 19.06
     - 13.18
     - -5.88
   * - Registers, data part: LMS update
     - 8.33
     - 2.21
     - -6.12
   * - Registers, data part: canceller
     - 5.31
     - 4.08
     - -1.23
   * - Registers, data part: channels, tree, output, others
     - 19.11
     - 19.42
     - +0.31
   * - Logic: LMS update
     - 12.68
     - 3.11
     - -9.56
   * - Logic: canceller
     - 7.94
     - 7.59
     - -0.34
   * - Logic: channels, tree, others
     - 37.39
     - 37.61
     - +0.22
   * - Repair buffers
     - 14.51
     - 11.12
     - -3.39
   * - Port and hold buffers, spares, SRAM leakage
     - 4.15
     - 4.33
     - +0.18
   * - Total
     - 247.02
     - 206.13
     - -40.89

The registers whose value never changes in the window now draw 2.93 mW at their clock pins, against 11.97 mW before. The largest of them left are those of the register block, 2.1 mW. The repair buffers fell with the logic that they drive. The channels, the tree and the output changed by a few tenths of a milliwatt with the new placement.

Against the plan's estimates, measure 1 saved 28.65 mW at the clock tree stage (28.6 planned) and measure 2 12.94 mW (11.1 planned). The routed figure of the record run is 206.19 mW, 3.8 mW under the goal of 210 mW, so measure 4 was not needed.

What was not checked
--------------------

- Glitch power is not counted, in sign-off's figure or here. The gated registers of the error path hold their inputs steady on three cycles in four, so the glitching of the LMS update's logic falls with its switching, but the channels' products and the adder trees glitch as before.
- The saving rests on the workload, with pilots on one sample in four and a fixed pointing index. With a pilot on every sample the error path switches every cycle and measure 1 saves only the clock gates' overhead, about nothing.
- The release run of commit e749877 judges the whole block (run record "Release 1.3").
