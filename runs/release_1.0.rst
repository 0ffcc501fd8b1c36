Release 1.0
===========

Release 1.0 is commit ff4061a. A fresh clone of it, with an empty build folder, ran in order:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     2,591 s
   make views                               2 s (every view already built by make signoff)
   make abstract-trial                      22 s

``make signoff`` built the block from synthesis through the ECO stage and fill, wrote the views, ran the project's own checks on the final layout and then ``signoff run signoff/xpic.toml --release``, which applies the release bars and allows nothing open. signoff/pending and tb/pending do not exist. The verdict was SIGNOFF PASS:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  placement    3 of 3 items passed, 76 s
   PASS  structure    6 of 6 items passed, 143 s
   PASS  grid         7 of 7 items passed, 194 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  bench        16 of 16 items passed, 244 s
   PASS  macros       7 of 7 items passed, 253 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  crossings    8 of 8 items passed, 398 s
   PASS  equiv        6 of 6 items passed, 483 s
   PASS  parasitics   3 of 3 items passed, 534 s
   PASS  electrical   28 of 28 items passed, 539 s
   PASS  slack        57 of 57 items passed, 553 s
   PASS  mutants      2 of 2 items passed, 564 s
           note: survivor 13 (all): rtl/xpic_clock_gate.sv:10: gen_channel[6].u_channel.u_weight_gate.enable stuck at 1 at pin GATE of gen_channel[6].u_channel.u_weight_gate.u_gate
   PASS  corners      15 of 15 items passed, 577 s
   PASS  gatesim      24 of 24 items passed, 918 s
   PASS  exceptions   3 of 3 items passed, 1020 s
   PASS  clocks       24 of 24 items passed, 1020 s
   PASS  constrained  26 of 26 items passed, 1020 s
   PASS  sdc          33 of 33 items passed, 1096 s
   PASS  power        4 of 4 items passed, 1105 s
   PASS  routing      6 of 6 items passed, 1285 s
   PASS  rtl          7 of 7 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1398 s
   PASS  lvs          10 of 10 items passed, 1845 s
   PASS  drc          3 of 3 items passed, 1941 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       7 of 7 items passed, 203 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels

The ``record`` check compared the run's figures with runs/signoff.csv, written by the clean-build sign-off of the same layout (run record "Clean-build sign-off"), and all 20 lay within 2%. The main figures equal that run's: setup slack +0.472 ns in func and +0.199 ns in shift and capture at the slow corner, hold slack +0.123 ns at the fast corner in every mode, 0.13% and 0.21% static IR drop, 244.0 mW on the workload.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - GDS
     - ``xpic.gds``
     - 121,396,104
   * - LEF abstract
     - ``xpic.lef``
     - 263,952
   * - Netlist
     - ``xpic.v``
     - 12,752,420
   * - Liberty, slow and fast
     - ``xpic_slow.lib``, ``xpic_fast.lib``
     - 1,659,551 and 1,665,334
   * - SPEF, slow and fast
     - ``xpic_slow.spef``, ``xpic_fast.spef``
     - 156,033,730 each
   * - SDC, func, shift and capture
     - ``xpic_func.sdc``, ``xpic_shift.sdc``, ``xpic_capture.sdc``
     - 220,998, 227,778 and 227,778

The views are built in ``build/xpic/views/`` and are not committed.

Abstract trial
--------------

The trial passed every part on the released views:

.. code-block:: text

   abstract_trial: pass 477 signal pins lie on the outline
   abstract_trial: pass every obstruction lies inside the outline
   abstract_trial: pass a cell at (291.84, 385.56) in the notch is legal
   abstract_trial: pass a cell at (1668.0, 1459.08) inside the outline is refused: DPL-0033
   abstract_trial: pass the global route reaches all 477 pins from outside, 2 of them from inside the notch
   abstract_trial: pass the detailed route enters every pin with no violation
   ABSTRACT TRIAL PASS: outline, placement and route
   ABSTRACT SUPPLY PASS: straps every 200 um keep the block's drop within 10% of a full feed
   ABSTRACT TIMING PASS: slow corner, 1820 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: fast corner, 1820 port arcs within 10 ps of the layout

The worst difference between a Liberty arc and the layout's own timing was 4.1 ps at the slow corner and 1.3 ps at the fast corner. The shift and capture constraints read back at both corners. The run record "Abstract trial" has the trial's figures.

Not checked
-----------

- The kit's extra DRC rules are left out of the release run. They ran separately on the same layout with 0 markers (run record "DRC with the kit's extra rules"). The density rules were not run.
- The SRAMs are black boxes to DRC and LVS, and their timing comes from the kit's Liberty.
- The ``rtl`` check rests 1,345 of 23,720 compare points on random simulation. The project's own equivalence proof of the routed netlist covers them.
- Survivor 13 of the mutants stands, with the reason in the run record "Clean-build sign-off".
- The Liberty views do not time ``rst_smp_n``, ``rst_cfg_n`` and ``scan_in`` against a clock budget, because the block's constraints bound them by a maximum delay. The integration notes ask the chip to time them as asynchronous.
- No chip-level timing or IR analysis with the chip's own grid was made. The abstract trial stands in for it with a die of its own.
