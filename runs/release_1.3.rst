Release 1.3
===========

Release 1.3 is the power recovery of the plan's section "Power": clock gates on the LMS error path and on the SRAM wrappers' write data, and a weight register hold through re-reads of one address (run record "Power recovery"). Its testbench, model, vectors, workload, corners, clock and port budgets are those of release 1.2, and sign-off's configuration gained the goal of at most 210 mW on the workload at the typical corner.

Release run
-----------

Two release runs were made. The first, of commit e749877, which holds the figures of the record run in runs/signoff.csv, gave SIGNOFF PASS, but its abstract trial failed on the clock-to-output arcs of ``cfg_rdata[0]``. The cause was in the trial's own reader of the Liberty model, not in the model (Abstract trial, below). Commit 2c3c11d mends the reader and changes nothing else that the layout or sign-off reads, and the second release run is of that commit. Its build gave a DEF, a routed netlist and a GDS with the same content as the first run's (the GDS files differ only in their time stamps), and the same figures.

A fresh clone of commit 2c3c11d ran beside the lock folder with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     4,135 s
   make views                               2 s (every view already built by make signoff)
   make abstract-trial                      35 s, PASS
   make density-record                      3,888 s, PASS
   kit's antenna deck on the merged GDS     3,212 s, PASS (31 antenna rules, 0 markers)
   layer-by-layer antenna deck, same GDS    2,971 s, PASS (31 antenna rules, 0 markers)

The density record ran on the same build beside the sign-off, once the finish stage had written the final GDS. The two antenna decks ran on this build's merged GDS from the main checkout at commit c9037e7, which adds the layer-by-layer deck (``make antenna-deck-run`` with ``ANTENNA_GDS`` set to this build's GDS, once with the kit's deck and once with the copy of ``make antenna-strict``; run record "Antenna deck"). For about half a minute during the own checks, the clone's checkout was moved to commit c9037e7 and set back to 2c3c11d; the make process then running had read its Makefile before, and the step it ran, the notch window check, had started before the move and was still running after it. The two commits differ only in the Makefile's antenna targets, the probe script and the new deck script. Of these, only the antenna fault of the faults group reads any, and it ran after the checkout was set back.

``make picture`` then drew runs/layout.png from this build's final layout.

Every own check passed, the clock gate test among them, and the sign-off command gave SIGNOFF PASS with nothing pending:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 416 s
   PASS  gatesim      24 of 24 items passed, 806 s
   PASS  slack        57 of 57 items passed, 419 s
   PASS  power        4 of 4 items passed, 1240 s
   PASS  rtl          7 of 7 items passed, 1325 s
   PASS  ir           2 of 2 items passed, 1511 s
   PASS  lvs          10 of 10 items passed, 1918 s
   PASS  drc          3 of 3 items passed, 2045 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 403 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=206.19 ... setup_slack_ns=0.12324 hold_slack_ns=0.090688 ... output_msps=160
   SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels

The first run, of e749877, gave the same verdict and figures in 3,931 s, and its density record (4,388 s) and the kit's antenna deck (4,244 s, 31 rules, no marker) passed on its build.

The other groups (lock, design, size, placement, structure, grid, antenna, bench, macros, coverage, crossings, equiv, parasitics, electrical, corners, exceptions, constrained, clocks, sdc, routing) passed as well. The goals group holds the new power goal.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (c211f16)
     - Release 1.3 (2c3c11d)
   * - Power on the workload, typical corner
     - 247.02 mW
     - 206.19 mW
   * - Setup slack, func, slow corner
     - +0.520 ns
     - +0.444 ns
   * - Setup slack, shift and capture, slow corner
     - +0.201 ns
     - +0.123 ns
   * - Hold slack, fast corner, worst mode
     - +0.116 ns
     - +0.091 ns
   * - Port-register spread of clk_smp, slow corner
     - 83 ps
     - 81 ps
   * - Static IR drop, worse rail
     - 0.19%
     - 0.16%
   * - Synthesized cells, placed cells
     - 94,820, 112,134
     - 95,121, 113,854
   * - Cell area without SRAMs
     - 1.469 mm2
     - 1.473 mm2
   * - Planted faults
     - 12 of 12
     - 14 of 14

The power by group, before and after, is in the run record "Power recovery": register clock pins fell from 39.1 to 24.1 mW, the clock tree from 19.1 to 13.2 mW, the LMS update's registers and logic from 21.0 to 5.3 mW, and the repair buffers from 14.5 to 11.1 mW. The SRAM reads stay at 79.4 mW.

Abstract trial
--------------

In the first release run the trial placed the abstract, routed to every pin and fed the supply as before, but its timing part failed in every mode and at both corners on one port:

.. code-block:: text

   abstract_timing: FAIL cfg_rdata[0] rising_edge late cell_rise to clk_cfg: model 2.2321 ns, layout 2.2823 ns
   abstract_timing: 1820 port arcs compared, worst difference 0.0502 ns (cfg_rdata[0] rising_edge late cell_rise to clk_cfg)
   ABSTRACT TIMING FAIL: func mode, slow corner, 4 disagreements between the model and the layout

The model was right. An output's delay table is indexed by the total net capacitance, and the trial looks it up at the 20 fF port load plus the pin's own capacitance in the model, which is the block's wire to the pin. The trial's reader kept the pin's name until the next pin, and the model's writer gives each bus a capacitance of its own, zero, after the last pin of the bus before it. ``cfg_rdata[0]``, the last pin of its bus, was therefore looked up at 20 fF instead of 37 fF. Its wire to the port is 17.0 fF in release 1.3, where it was 1.7 fF in release 1.2, so the error grew from a few picoseconds to 50 ps. Read by hand, the model's table at zero slew and 37 fF gives 2.1745 ns, 2.2832 ns with the 5% late derate, against the layout's 2.2823 ns.

Commit 2c3c11d resets the reader at each bus, bundle and cell line. On the first run's views it then passed every mode at both corners, and a copy of the slow model with ``cfg_rdata[0]``'s capacitance set to zero failed with the first run's figures (run record "Abstract trial", Bad inputs). In the second release run:

.. code-block:: text

   ABSTRACT TRIAL PASS: outline, placement and route
   ABSTRACT SUPPLY PASS: straps every 200 um keep the block's drop within 10% of a full feed
   abstract_timing: 1820 port arcs compared, worst difference -0.0048 ns (cfg_req setup_rising late rise_constraint to clk_cfg)
   ABSTRACT TIMING PASS: func mode, slow corner, 1820 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: shift mode, slow corner, 1932 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: capture mode, slow corner, 1932 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: func mode, fast corner, 1820 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: shift mode, fast corner, 1932 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: capture mode, fast corner, 1932 port arcs within 10 ps of the layout
   abstract-trial: PASS

The worst difference is 4.8 ps at the slow corner and 2.8 ps at the fast one, and the test modes' constraints read back at both corners. Release 1.2's trial had the same fault in its reader, with 1.7 fF left out on ``cfg_rdata[0]``, and passed within its bound.

Density record
--------------

``make density-record`` ran on the same build beside the sign-off. Its drc check ran 862 rules with the density deck, and only the three chip rules failed. Its two tables are the same, line for line, as those of the first release run:

.. code-block:: text

   density-record: PASS 37 density rules and 52 filler rules, 3 failed, all of them chip rules

The tables are generated by scripts/density_record.py from that run. The window over the notch holds 35.1% Activ and 36.6% Metal2 over its part inside the boundary, and TopMetal2 stays empty, so the three chip rules fail as in release 1.2 and only the chip's run of the deck can close them.

.. list-table::
   :header-rows: 1

   * - Rule
     - Kind
     - Layer
     - Figure
     - Result
   * - AFil.g
     - global
     - Activ
     - 36.01% (min 35.00%)
     - passes
   * - AFil.g1
     - global
     - Activ
     - 36.01% (max 55.00%)
     - passes
   * - AFil.g2
     - window
     - Activ
     - 35.143% in (0.000,0.000) - (800.000,800.000)
     - chip rule, fails
   * - AFil.g3
     - window
     - Activ
     - every 800 um window within its max limit
     - passes
   * - GFil.g
     - global
     - GatPoly
     - 22.04% (min 15.00%)
     - passes
   * - M1.j
     - global
     - Metal1
     - 45.86% (min 35.00%)
     - passes
   * - M1.k
     - global
     - Metal1
     - 45.86% (max 60.00%)
     - passes
   * - M2.j
     - global
     - Metal2
     - 36.77% (min 35.00%)
     - passes
   * - M2.k
     - global
     - Metal2
     - 36.77% (max 60.00%)
     - passes
   * - M3.j
     - global
     - Metal3
     - 41.88% (min 35.00%)
     - passes
   * - M3.k
     - global
     - Metal3
     - 41.88% (max 60.00%)
     - passes
   * - M4.j
     - global
     - Metal4
     - 44.60% (min 35.00%)
     - passes
   * - M4.k
     - global
     - Metal4
     - 44.60% (max 60.00%)
     - passes
   * - M5.j
     - global
     - Metal5
     - 46.48% (min 35.00%)
     - passes
   * - M5.k
     - global
     - Metal5
     - 46.48% (max 60.00%)
     - passes
   * - M1Fil.h
     - window
     - Metal1
     - every 800 um window within its min limit
     - passes
   * - M1Fil.k
     - window
     - Metal1
     - every 800 um window within its max limit
     - passes
   * - M2Fil.h
     - window
     - Metal2
     - 36.645% in (0.000,0.000) - (800.000,800.000)
     - chip rule, fails
   * - M2Fil.k
     - window
     - Metal2
     - every 800 um window within its max limit
     - passes
   * - M3Fil.h
     - window
     - Metal3
     - every 800 um window within its min limit
     - passes
   * - M3Fil.k
     - window
     - Metal3
     - every 800 um window within its max limit
     - passes
   * - M4Fil.h
     - window
     - Metal4
     - every 800 um window within its min limit
     - passes
   * - M4Fil.k
     - window
     - Metal4
     - every 800 um window within its max limit
     - passes
   * - M5Fil.h
     - window
     - Metal5
     - every 800 um window within its min limit
     - passes
   * - M5Fil.k
     - window
     - Metal5
     - every 800 um window within its max limit
     - passes
   * - TM1.c
     - global
     - TopMetal1
     - 31.27% (min 25.00%)
     - passes
   * - TM1.d
     - global
     - TopMetal1
     - 31.27% (max 70.00%)
     - passes
   * - TM2.c
     - global
     - TopMetal2
     - 0.000% in (0.000,0.000) - (2117.280,1840.860)
     - chip rule, fails
   * - TM2.d
     - global
     - TopMetal2
     - 0.00% (max 70.00%)
     - passes
   * - LBE.i
     - global
     - LBE
     - 0.00% (max 20.00%)
     - passes
   * - Slt.i_M1
     - slit
     - Metal1
     - no metal plate over 35 um with too few slits
     - passes
   * - Slt.i_M2
     - slit
     - Metal2
     - no metal plate over 35 um with too few slits
     - passes
   * - Slt.i_M3
     - slit
     - Metal3
     - no metal plate over 35 um with too few slits
     - passes
   * - Slt.i_M4
     - slit
     - Metal4
     - no metal plate over 35 um with too few slits
     - passes
   * - Slt.i_M5
     - slit
     - Metal5
     - no metal plate over 35 um with too few slits
     - passes
   * - Slt.i_TM1
     - slit
     - TopMetal1
     - no metal plate over 35 um with too few slits
     - passes
   * - Slt.i_TM2
     - slit
     - TopMetal2
     - no metal plate over 35 um with too few slits
     - passes

.. list-table::
   :header-rows: 1

   * - Rule
     - Deck
     - Markers
     - Result
   * - AFil.a
     - extra rules
     - 0
     - passes
   * - AFil.a1
     - extra rules
     - 0
     - passes
   * - AFil.b
     - extra rules
     - 0
     - passes
   * - AFil.c
     - main deck
     - 0
     - passes
   * - AFil.c1
     - main deck
     - 0
     - passes
   * - AFil.d
     - main deck
     - 0
     - passes
   * - AFil.e
     - main deck
     - 0
     - passes
   * - AFil.i
     - extra rules
     - 0
     - passes
   * - AFil.j
     - main deck
     - 0
     - passes
   * - GFil.a
     - extra rules
     - 0
     - passes
   * - GFil.b
     - extra rules
     - 0
     - passes
   * - GFil.c
     - extra rules
     - 0
     - passes
   * - GFil.d
     - main deck
     - 0
     - passes
   * - GFil.e
     - main deck
     - 0
     - passes
   * - GFil.f
     - extra rules
     - 0
     - passes
   * - GFil.i
     - main deck
     - 0
     - passes
   * - GFil.j
     - extra rules
     - 0
     - passes
   * - M1Fil.a1
     - extra rules
     - 0
     - passes
   * - M1Fil.a2
     - main deck
     - 0
     - passes
   * - M1Fil.b
     - extra rules
     - 0
     - passes
   * - M1Fil.c
     - main deck
     - 0
     - passes
   * - M1Fil.d
     - extra rules
     - 0
     - passes
   * - M2Fil.a1
     - extra rules
     - 0
     - passes
   * - M2Fil.a2
     - main deck
     - 0
     - passes
   * - M2Fil.b
     - extra rules
     - 0
     - passes
   * - M2Fil.c
     - main deck
     - 0
     - passes
   * - M2Fil.d
     - extra rules
     - 0
     - passes
   * - M3Fil.a1
     - extra rules
     - 0
     - passes
   * - M3Fil.a2
     - main deck
     - 0
     - passes
   * - M3Fil.b
     - extra rules
     - 0
     - passes
   * - M3Fil.c
     - main deck
     - 0
     - passes
   * - M3Fil.d
     - extra rules
     - 0
     - passes
   * - M4Fil.a1
     - extra rules
     - 0
     - passes
   * - M4Fil.a2
     - main deck
     - 0
     - passes
   * - M4Fil.b
     - extra rules
     - 0
     - passes
   * - M4Fil.c
     - main deck
     - 0
     - passes
   * - M4Fil.d
     - extra rules
     - 0
     - passes
   * - M5Fil.a1
     - extra rules
     - 0
     - passes
   * - M5Fil.a2
     - main deck
     - 0
     - passes
   * - M5Fil.b
     - extra rules
     - 0
     - passes
   * - M5Fil.c
     - main deck
     - 0
     - passes
   * - M5Fil.d
     - extra rules
     - 0
     - passes
   * - TM1Fil.a
     - extra rules
     - 0
     - passes
   * - TM1Fil.a1
     - main deck
     - 0
     - passes
   * - TM1Fil.b
     - extra rules
     - 0
     - passes
   * - TM1Fil.c
     - main deck
     - 0
     - passes
   * - TM1Fil.d
     - extra rules
     - 0
     - passes
   * - TM2Fil.a
     - extra rules
     - 0
     - passes
   * - TM2Fil.a1
     - main deck
     - 0
     - passes
   * - TM2Fil.b
     - extra rules
     - 0
     - passes
   * - TM2Fil.c
     - main deck
     - 0
     - passes
   * - TM2Fil.d
     - extra rules
     - 0
     - passes


Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Size (bytes)
   * - GDS, filled
     - xpic.gds
     - 173,344,108
   * - LEF abstract
     - xpic.lef
     - 267,505
   * - Netlist
     - xpic.v
     - 13,025,950
   * - Liberty, func, slow and fast
     - xpic_slow.lib, xpic_fast.lib
     - 1,655,859 and 1,664,579
   * - Liberty, shift and capture, slow and fast
     - xpic_shift_slow.lib, xpic_shift_fast.lib
     - 1,722,086 and 1,732,629
   * - SPEF, slow and fast, without fill
     - xpic_slow.spef, xpic_fast.spef
     - 157,812,356 each
   * - SDC, func, shift and capture
     - xpic_func.sdc, xpic_shift.sdc, xpic_capture.sdc
     - 217,636, 224,264 and 224,264

The pins and outline of the abstract and the pins of the Liberty views are those of release 1.2. The Metal1 obstructions, which follow the cells, the timing arcs and the SPEF changed with the layout.

What was not checked
--------------------

- Sign-off's timing and the SPEF views do not see the fill, and ``make fill-timing`` passed in the own checks without its figures being recorded here.
- Glitch power is not counted in the power figure.
- Survivor 107 of the mutation check and mutant 13 survive there; ``make clock-gates`` and ``make channel-hold`` catch them.
