Release 1.1
===========

Release 1.1 adds spare cells, metal fill with the kit's density rules, and Liberty views of the scan test modes to the layout of release 1.0. The RTL did not change. Two clean-build runs made it: a run that recorded the figures, and the release run of the commit that holds them.

Clean-build run with the record
-------------------------------

A fresh clone of commit be29de3, with an empty build folder outside the workspace, ran ``make signoff SIGNOFF_FLAGS=--record`` at 4 layout threads in 4,975 s of wall time. It built synthesis, every layout stage with the spares and the fill, the views and the project's own checks, all of which passed, and then ran the sign-off command, which wrote 18 figures to runs/signoff.csv. The clone had no lock folder beside it, so the ``lock`` check printed N/A.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 404 s
   PASS  lvs          10 of 10 items passed, 2004 s
   FAIL  drc          3 of 6 items passed, 2970 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 400.00) in xpic
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in xpic
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1058.64, 920.43) in xpic [open: tool: ...]
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       9 of 9 items passed, 505 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL xpic (not signed off): 28 passed; failed: drc; not applicable: lock, frozen, rebuilt, levels, record

Every other group passed. Commit be29de3 listed only TM2.c in signoff/pending. The two window rules failed on the window over the notch, where the deck counts the area outside the block's boundary as empty (run record "Metal fill and density"). They were then listed as open for the tool, with ``make notch-windows`` standing in, in commit c2d7be4, and runs/signoff.csv was committed as 353a198.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (ff4061a)
     - Release 1.1 record run (be29de3)
   * - Setup slack, func, slow corner
     - +0.472 ns
     - +0.520 ns (gen_channel[9] cross_h_q[15])
   * - Setup slack, shift and capture, slow corner
     - +0.199 ns
     - +0.201 ns (rst_smp_n through the test-mode reset bypass)
   * - Hold slack, fast corner, every mode
     - +0.123 ns
     - +0.116 ns (a weight register's scan input)
   * - Hold slack, slow corner
     - +0.348 ns
     - +0.353 ns
   * - Port-register spread of clk_smp, slow and fast
     - 0.102 and 0.032 ns
     - 0.083 and 0.035 ns
   * - Clock-pin slew, typical corner
     - 73.1 ps
     - 72.4 ps
   * - Static IR drop, VDD and VSS
     - 0.13% and 0.21%
     - 0.12% and 0.19%
   * - Power on the workload, typical corner
     - 244.0 mW
     - 247.0 mW
   * - Placed cells, cell area without SRAMs
     - 111,279, 1.440 mm2
     - 112,134, 1.469 mm2 (1,442 spares of 0.016 mm2)
   * - Density rules
     - not run
     - 3 rules open, every other density rule met
   * - Planted faults
     - 7 of 7
     - 9 of 9

Release run
-----------

A fresh clone of commit 353a198, beside the lock folder and with an empty build folder, ran in order:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     4,951 s
   make views                               2 s (every view already built by make signoff)
   make abstract-trial                      39 s, PASS

The project's own checks passed, notch-windows among them. The release bars let no item stay open, so the three density rules listed for the tool fail the run:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        57 of 57 items passed, 484 s
   PASS  lvs          10 of 10 items passed, 2109 s
   FAIL  drc          3 of 6 items passed, 2854 s
           fail rule/AFil.g2: ... at (400.00, 400.00) in xpic [open: tool: ...]
           fail rule/M2Fil.h: ... at (400.00, 400.00) in xpic [open: tool: ...]
           fail rule/TM2.c: ... at (1058.64, 920.43) in xpic [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 391 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL xpic (not signed off): 30 passed; failed: drc; not applicable: frozen, rebuilt, levels

Every other group passed, and the 20 recorded figures lay within 2% of the record run's. Release 1.1 is therefore not signed off under the release bars. What stands between it and SIGNOFF PASS is the three density rules that the block alone cannot meet, and which the chip team must accept as settled at the chip (run record "Metal fill and density").

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - GDS, filled
     - xpic.gds
     - 171,731,260
   * - LEF abstract
     - xpic.lef
     - 263,880
   * - Netlist
     - xpic.v
     - 12,841,539
   * - Liberty, func, slow and fast
     - xpic_slow.lib, xpic_fast.lib
     - 1,654,054 and 1,664,039
   * - Liberty, shift and capture, slow and fast
     - xpic_shift_slow.lib, xpic_shift_fast.lib
     - 1,719,691 and 1,732,377
   * - SPEF, slow and fast, without fill
     - xpic_slow.spef, xpic_fast.spef
     - 155,865,836 each
   * - SDC, func, shift and capture
     - xpic_func.sdc, xpic_shift.sdc, xpic_capture.sdc
     - 209,718, 216,018 and 216,018

What was not checked
--------------------

- The kit's extra DRC rules did not run in the release run. A separate run on the same layout, after the release run, passed them (run record "DRC with the kit's extra rules").
- Sign-off's timing and the SPEF views do not see the fill. Its effect was measured by ``make fill-timing`` only (run record "Metal fill and density").
- Mutant 13 survives, as in release 1.0.
