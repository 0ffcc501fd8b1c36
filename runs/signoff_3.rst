Clean-build sign-off
====================

A fresh clone of commit db0c6e6 (hold repaired in every mode, the ECO stage, the notch pins on the face) was built from an empty build folder with one command, ``make signoff SIGNOFF_FLAGS=--record``, at 4 layout threads. The command ran synthesis, every layout stage through the ECO stage and fill, the views, the project's own checks and then the whole sign-off command. It took 2,616 s of wall time (about 456 s for the build and the own checks, the rest in the sign-off command) and gave SIGNOFF PASS. Its figures were written to runs/signoff.csv.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  placement    3 of 3 items passed, 73 s
   PASS  structure    6 of 6 items passed, 137 s
   PASS  bench        16 of 16 items passed, 251 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  antenna      1 of 1 items passed, 257 s
   PASS  macros       7 of 7 items passed, 319 s
   PASS  crossings    8 of 8 items passed, 411 s
   PASS  coverage     3 of 3 items passed, 416 s
   PASS  equiv        6 of 6 items passed, 445 s
   PASS  parasitics   3 of 3 items passed, 560 s
   PASS  electrical   28 of 28 items passed, 562 s
   PASS  slack        57 of 57 items passed, 610 s
   PASS  mutants      2 of 2 items passed, 614 s
           note: survivor 13 (all): rtl/xpic_clock_gate.sv:10: gen_channel[6].u_channel.u_weight_gate.enable stuck at 1 at pin GATE of gen_channel[6].u_channel.u_weight_gate.u_gate
   PASS  corners      15 of 15 items passed, 617 s
   PASS  gatesim      24 of 24 items passed, 1010 s
   PASS  clocks       24 of 24 items passed, 1080 s
   PASS  exceptions   3 of 3 items passed, 1080 s
   PASS  constrained  26 of 26 items passed, 1092 s
   PASS  sdc          33 of 33 items passed, 1160 s
   PASS  power        4 of 4 items passed, 1321 s
   PASS  routing      6 of 6 items passed, 1471 s
   PASS  rtl          7 of 7 items passed, 1538 s
   PASS  ir           2 of 2 items passed, 1554 s
   PASS  lvs          10 of 10 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 1998 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 180 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, record

The ``goals`` check held the die area to the outline (3,897,616 um2, at most 3,900,000), the throughput to 100%, the output rate to 160 MS/s and the LMS loop to 7 cycles. The ``faults`` check planted the project's seven faults (run record "Planted faults") and saw each own check fail on its own. The ``record`` check only writes with ``--record``, so the comparison with runs/signoff.csv is made by the release run (run record "Release 1.0").

Against the signed-off layout of commit 7f4ef10
-----------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 7f4ef10 (run record "Second full sign-off, and the RTL freeze")
     - db0c6e6 (this run)
   * - Setup slack, func, slow corner
     - +0.511 ns
     - +0.472 ns (a channel 0 product register)
   * - Setup slack, shift and capture, slow corner
     - +0.731 ns
     - +0.199 ns (rst_smp_n through the test-mode reset bypass, under the 6.25 ns crossing bound)
   * - Hold slack, func, fast corner
     - +0.122 ns
     - +0.123 ns (adc_data[90] into its input register)
   * - Hold slack, shift and capture, fast corner
     - +0.0045 ns (scan_in[2])
     - +0.123 ns (adc_data[90]); the scan inputs are repaired
   * - Port-register spread of clk_smp, slow and fast
     - 0.081 and 0.024 ns
     - 0.102 and 0.032 ns, against 0.5 ns
   * - Clock-pin slew, typical corner
     - 72.8 ps
     - 73.1 ps, against 150 ps
   * - Static IR drop, VDD and VSS
     - 0.13% and 0.24%
     - 0.13% and 0.21%
   * - Power on the workload, typical corner
     - 245.5 mW
     - 244.0 mW
   * - Cell area without SRAMs
     - 1.447 mm2
     - 1.440 mm2
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20

The functional setup slack fell by 39 ps. The notch pins moved by 0.22 um, and the placement that followed is a new one (run record "Notch pins on the face"); the clock tree stage's setup repair is unchanged by the hold repair of the test modes (run record "Hold in every mode, and the ECO stage").

Continuous integration
----------------------

``bash .ci/run`` with ``CI=true``, a cleared environment and the empty home folder that the script makes, in fresh clones with empty build folders:

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Wall time
     - Note
   * - 85126f2
     - pass
     - 17 min 10 s
     - through detailed routing, before the ECO stage, beside five other layout and sign-off jobs
   * - a7ce166
     - pass
     - 13 min 3 s
     - through the ECO stage
   * - d3c276f
     - pass
     - 18 min 24 s
     - through the ECO stage, beside this sign-off run and a DRC run
   * - c27ad48
     - pass
     - 12 min 49 s
     - through the ECO stage, after release 1.0 with the refreshed integration notes

Not checked
-----------

- The DRC of this run left out the kit's extra rules and the density rules. The extra rules ran separately on the same GDS (run record "DRC with the kit's extra rules").
- The ``rtl`` check rests 1,345 of its 23,720 compare points on 20,000 random cycles rather than a proof. The routed netlist is proven equal to the RTL by the project's own equivalence check.
- The crossings check lists ``rst_smp_n`` in test mode with its reason and does not verify it.
- Survivor 13 stands. A bench check of the weight clock gate would have to reach inside the design, which the sign-off bench rules forbid, and at the ports the mutant changes nothing, because the kit's SRAM model keeps A_DOUT during the write and the weight register takes the word it already holds.
