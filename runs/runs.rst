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
   * - Loop trial (runs/loop_trial.rst)
     - placement of the loop alone
     - 0.007
     - 0
     - not run
     - not run
     - not run
     - 0.467
   * - First synthesis, CHANNELS 10 (runs/first_synthesis.rst)
     - synthesis
     - -1.169 (ideal clock, no repair)
     - -446.7
     - not run
     - not run
     - not run
     - 1.192
   * - First placement, field share 0.85 (runs/first_placement.rst)
     - trial global route
     - -0.03 (ideal clocks)
     - -0.04
     - not run
     - 55 tracks
     - not run
     - 1.361
   * - First full sign-off (runs/signoff_1.rst)
     - sign-off, SIGNOFF FAIL
     - +0.456
     - 0
     - -0.008 (shift, fast)
     - 0
     - 0
     - 1.436
   * - Port buffers, routed (runs/first_route.rst, runs/signoff_2.rst)
     - sign-off, SIGNOFF PASS
     - +0.511
     - 0
     - +0.0045 (shift, fast)
     - 0
     - 0
     - 1.447
   * - Abstract trial on the signed-off layout (runs/abstract_trial.rst)
     - hand-off views and chip-level trial, FAIL on the two notch-face pins
     - +0.381 (views, flow parasitics)
     - 0
     - -0.015 (shift, fast, flow parasitics)
     - 0 (trial global route)
     - 0 (trial detailed route)
     - 1.447
   * - Planted faults (runs/faults.rst)
     - sign-off faults check, 7 of 7 caught
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Hold in every mode, ECO stage (runs/hold_all_modes.rst)
     - timing, placement, routing and antenna checks passed
     - +0.629
     - 0
     - +0.106 (shift, fast)
     - 0
     - 0 router markers, deck not run
     - 1.447
   * - Notch pins on the face, 35% of Metal2 held back (runs/notch_pins.rst)
     - views, abstract trial, DRC and LVS
     - +0.168 (shift, flow parasitics)
     - 0
     - +0.085 (flow parasitics)
     - 0
     - 0 router markers, DRC and LVS pass
     - 1.440
   * - Extra DRC rules on the layout of 7f4ef10 (runs/drc_extra_rules.rst)
     - DRC alone, 862 rules
     - not run
     - not run
     - not run
     - not run
     - 0
     - 1.447
   * - Clean-build sign-off, db0c6e6 (runs/signoff_3.rst)
     - SIGNOFF PASS, recorded
     - +0.199 (shift and capture), +0.472 (func)
     - 0
     - +0.123
     - 0
     - 0
     - 1.440
   * - Extra DRC rules on the layout of db0c6e6 (runs/drc_extra_rules.rst)
     - DRC alone, 862 rules
     - not run
     - not run
     - not run
     - not run
     - 0
     - 1.440
   * - Release 1.0, ff4061a (runs/release_1.0.rst)
     - SIGNOFF PASS with the release bars, views, abstract trial PASS
     - +0.199 (shift and capture), +0.472 (func)
     - 0
     - +0.123
     - 0
     - 0
     - 1.440
