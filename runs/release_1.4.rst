Release 1.4
===========

Release 1.4 times the block as it is delivered, with its metal fill. The fill check now covers every mode at both corners and the port budgets, the ECO stage leaves the fill its setup margin, and the views are written from the extraction with the fill (run record "Timing with the fill in every mode"). The testbench, the model, the vectors, the workload, the clock, the corners, the port budgets, the targets and the power goal are those of release 1.3.

Release run
-----------

A fresh clone of commit b932ea4 ran beside the lock folder with an empty build folder:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release     3,539 s
   make views                               2 s (every view already built by make signoff)
   make abstract-trial                      30 s, PASS
   make density-record                      3,433 s, PASS

The density record ran on the same build beside the sign-off, once the finish stage had written the final GDS. The build's final DEF and routed netlist are byte-identical to those of the record run (the main checkout's build of the same flow), and its merged GDS before fill differs from the record run's only in 211 time stamp records (BGNLIB and BGNSTR). The two antenna decks ran on the record run's merged GDS:

.. code-block:: text

   kit's antenna deck (make antenna-deck)             3,807 s, PASS (31 antenna rules, 0 markers)
   layer-by-layer antenna deck (make antenna-strict)  3,522 s, PASS (31 antenna rules, 0 markers)

``make picture`` then drew runs/layout.png from the release build's final layout.

Every own check passed, the fill check in every mode among them, and the sign-off command gave SIGNOFF PASS with nothing pending:

.. code-block:: text

   fill_parasitics: wire capacitance of all nets 888.8 pF drawn, 981.0 pF with the fill (+10.37%)
   fill_timing: PASS
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  size         2 of 2 items passed, 76 s
   PASS  structure    6 of 6 items passed, 95 s
   PASS  antenna      1 of 1 items passed, 147 s
   PASS  bench        16 of 16 items passed, 187 s
   PASS  grid         7 of 7 items passed, 202 s
   PASS  crossings    8 of 8 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 299 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  macros       7 of 7 items passed, 344 s
   PASS  parasitics   3 of 3 items passed, 376 s
   PASS  electrical   28 of 28 items passed, 379 s
   PASS  slack        57 of 57 items passed, 394 s
   PASS  corners      15 of 15 items passed, 407 s
   PASS  mutants      2 of 2 items passed, 456 s
   PASS  gatesim      24 of 24 items passed, 708 s
   PASS  exceptions   3 of 3 items passed, 718 s
   PASS  constrained  26 of 26 items passed, 719 s
   PASS  clocks       24 of 24 items passed, 719 s
   PASS  sdc          33 of 33 items passed, 776 s
   PASS  power        4 of 4 items passed, 1117 s
   PASS  rtl          7 of 7 items passed, 1201 s
   PASS  routing      6 of 6 items passed, 1230 s
   PASS  ir           2 of 2 items passed, 1344 s
   PASS  lvs          10 of 10 items passed, 1688 s
   PASS  drc          3 of 3 items passed, 1780 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       14 of 14 items passed, 351 s
   PASS  record       20 of 20 items passed, 0 s
   figures: ... power_mw=206.19 ... setup_slack_ns=0.46898 hold_slack_ns=0.090701 ... output_msps=160
   SIGNOFF PASS xpic: 31 passed; not applicable: frozen, rebuilt, levels

.. list-table:: Sign-off's figures, without the fill
   :header-rows: 1

   * - Figure
     - Release 1.3 (2c3c11d)
     - Release 1.4 (b932ea4)
   * - Power on the workload, typical corner
     - 206.19 mW
     - 206.19 mW
   * - Setup slack, func, slow corner
     - +0.444 ns
     - +0.469 ns
   * - Setup slack, shift and capture, slow corner
     - +0.123 ns
     - +0.596 ns
   * - Hold slack, fast corner, worst mode
     - +0.091 ns
     - +0.091 ns
   * - Port-register spread of clk_smp, slow corner
     - 81 ps
     - 81 ps
   * - Static IR drop, worse rail
     - 0.16%
     - 0.16%
   * - Synthesized cells, placed cells
     - 95,121, 113,854
     - 95,121, 113,854
   * - Cell area without SRAMs
     - 1.473 mm2
     - 1.473 mm2

The five upsized cells on the reset path moved sign-off's test-mode setup slack from +0.123 to +0.596 ns. The worst test-mode path is still the reset path, now into channel 1's re-read flag.

Timing with the fill
--------------------

``make fill-timing``, among the own checks of the release run, passed in every mode:

.. code-block:: text

   fill_parasitics: wire capacitance of all nets 888.8 pF drawn, 981.0 pF with the fill (+10.37%)

Worst slack by mode and corner, on the flow's extraction (ns):

=========  ======  =====  ======  ======  ======
Mode       Corner  Check  Drawn   Filled  Change
=========  ======  =====  ======  ======  ======
func       slow    setup   0.261   0.176  -0.085
func       slow    hold    0.380   0.391  +0.011
func       fast    setup   2.308   2.267  -0.041
func       fast    hold    0.093   0.110  +0.016
shift      slow    setup   0.508   0.192  -0.315
shift      slow    hold    0.380   0.391  +0.011
shift      fast    setup   3.982   3.881  -0.101
shift      fast    hold    0.093   0.110  +0.017
capture    slow    setup   0.508   0.192  -0.315
capture    slow    hold    0.380   0.391  +0.011
capture    fast    setup   3.982   3.881  -0.101
capture    fast    hold    0.093   0.110  +0.017
=========  ======  =====  ======  ======  ======

Port budgets in the functional mode, on the flow's extraction (ns):

===================  ======  =====  ======  ======  ======
Budget               Corner  Check  Drawn   Filled  Change
===================  ======  =====  ======  ======  ======
converter_inputs     slow    setup   0.752   0.638  -0.114
converter_inputs     slow    hold    0.403   0.461  +0.058
pilot_inputs         slow    setup   2.018   1.994  -0.024
pilot_inputs         slow    hold    0.447   0.536  +0.089
demodulator_outputs  slow    setup   1.117   0.977  -0.140
demodulator_outputs  slow    hold    0.450   0.480  +0.030
register_inputs      slow    setup   7.800   7.588  -0.212
register_inputs      slow    hold    0.417   0.466  +0.049
register_outputs     slow    setup  10.048   9.781  -0.266
register_outputs     slow    hold    0.575   0.643  +0.069
converter_inputs     fast    setup   2.784   2.746  -0.038
converter_inputs     fast    hold    0.093   0.110  +0.016
pilot_inputs         fast    setup   2.743   2.737  -0.006
pilot_inputs         fast    hold    0.106   0.131  +0.025
demodulator_outputs  fast    setup   2.308   2.267  -0.041
demodulator_outputs  fast    hold    0.140   0.148  +0.008
register_inputs      fast    setup  10.218  10.152  -0.066
register_inputs      fast    hold    0.131   0.146  +0.015
register_outputs     fast    setup  11.181  11.093  -0.088
register_outputs     fast    hold    0.191   0.216  +0.024
===================  ======  =====  ======  ======  ======

The test modes' worst path with the fill is the reset path into channel 1's re-read flag (+0.508 ns drawn, +0.192 ns filled), and the functional mode's is a channel 1 product register (``cross_v_i[13]``). The drawn port figures of this run differ from those of ``make port-slack`` by up to 0.08 ns (demodulator output setup at the slow corner, +1.117 against +1.197 ns), because the check then timed both corners in one session and the port delays counted from a register chosen at one corner for both. After the release run the check was changed to a session a corner (commit b36ec09, run record "Timing with the fill in every mode"). On the same layout it passed again, its drawn port figures equal those of ``make port-slack``, and the README quotes its figures:

===================  ======  =====  ======  ======  ======
Budget               Corner  Check  Drawn   Filled  Change
===================  ======  =====  ======  ======  ======
converter_inputs     slow    setup   0.752   0.634  -0.118
converter_inputs     slow    hold    0.402   0.456  +0.054
pilot_inputs         slow    setup   2.018   1.990  -0.028
pilot_inputs         slow    hold    0.446   0.531  +0.084
demodulator_outputs  slow    setup   1.197   0.998  -0.199
demodulator_outputs  slow    hold    0.450   0.475  +0.025
register_inputs      slow    setup   7.800   7.589  -0.211
register_inputs      slow    hold    0.417   0.465  +0.048
register_outputs     slow    setup  10.047   9.780  -0.267
register_outputs     slow    hold    0.592   0.644  +0.052
converter_inputs     fast    setup   2.783   2.746  -0.036
converter_inputs     fast    hold    0.093   0.109  +0.016
pilot_inputs         fast    setup   2.741   2.737  -0.004
pilot_inputs         fast    hold    0.105   0.131  +0.025
demodulator_outputs  fast    setup   2.308   2.267  -0.041
demodulator_outputs  fast    hold    0.139   0.149  +0.010
register_inputs      fast    setup  10.217  10.152  -0.066
register_inputs      fast    hold    0.131   0.146  +0.015
register_outputs     fast    setup  11.181  11.093  -0.088
register_outputs     fast    hold    0.191   0.216  +0.025
===================  ======  =====  ======  ======  ======

With the fill the worst hold slack at the fast corner is +0.109 ns in every mode in this form, and every other worst slack is as above.

The endpoints that lose the most to the fill, among each scene's worst 2,000 with the fill (``build/xpic/fill_timing/table.rst``):

.. list-table::
   :header-rows: 1

   * - Mode and check
     - Endpoint
     - Without and with the fill (ns)
   * - func, setup, slow
     - ``u_regs.u_handshake.readback[7]``, the register port's read-back under the crossing bound
     - +0.966 to +0.504
   * - shift and capture, setup, slow
     - ``u_regs.u_handshake.readback[7]``, then ``gen_channel[6].u_weight_ram.reread_q`` (reset path)
     - +0.965 to +0.504, +0.814 to +0.391
   * - every mode, setup, fast
     - ``u_regs.u_handshake.readback[7]``
     - +4.280 to +4.130
   * - every mode, hold, slow
     - ``gen_channel[4].u_weight_ram.data_q[4]`` (scan input)
     - +0.485 to +0.454
   * - every mode, hold, fast
     - ``gen_channel[4].u_channel.sample_q[3]``
     - +0.140 to +0.118

Sign-off's own timing is of the layout without fill, as the run record "Timing with the fill in every mode" explains.

Views
-----

``make views`` wrote, from the release build:

.. list-table::
   :header-rows: 1

   * - File
     - Size (bytes)
   * - xpic.gds
     - 173,348,520
   * - xpic.lef
     - 267,505
   * - xpic.v
     - 13,025,950
   * - xpic_slow.lib, xpic_fast.lib
     - 1,656,320 and 1,668,666
   * - xpic_shift_slow.lib, xpic_shift_fast.lib
     - 1,721,191 and 1,734,983
   * - xpic_slow.spef, xpic_fast.spef
     - 152,727,845 each
   * - xpic_func.sdc, xpic_shift.sdc, xpic_capture.sdc
     - 220,246, 226,994 and 226,994

The SPEF and the Liberty views come from the extraction with the fill. ``make abstract-trial`` passed every mode at both corners against the filled layout's own timing:

.. code-block:: text

   ABSTRACT TRIAL PASS: outline, placement and route
   ABSTRACT SUPPLY PASS: straps every 200 um keep the block's drop within 10% of a full feed
   abstract_timing: 1820 port arcs compared, worst difference -0.0034 ns (cfg_req setup_rising late rise_constraint to clk_cfg)
   ABSTRACT TIMING PASS: func mode, slow corner, 1820 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: shift mode, slow corner, 1932 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: capture mode, slow corner, 1932 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: func mode, fast corner, 1820 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: shift mode, fast corner, 1932 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: capture mode, fast corner, 1932 port arcs within 10 ps of the layout
   abstract-trial: PASS

The worst difference is 3.4 ps at the slow corner and 2.9 ps at the fast one, and the test modes' constraints read back at both corners.

Density record
--------------

``make density-record`` ran on the same build beside the sign-off:

.. code-block:: text

   density-record: PASS 37 density rules and 52 filler rules, 3 failed, all of them chip rules

Its two tables, generated by scripts/density_record.py, are the same line for line as those of release 1.3 (run record "Release 1.3"), so the five upsized cells moved no density figure in the precision of the tables. The window over the notch holds 35.143% Activ over its part inside the boundary, and TM2.c, AFil.g2 and M2Fil.h fail as before, for the chip's run of the deck to close.

Power
-----

Sign-off measured 206.19 mW on the workload at the typical corner, against the goal of at most 210 mW. On the same layout ``make power-range`` measured, with sign-off's typical extraction, 233.86 mW with a pilot on every sample, 241.23 mW at the largest step and 227.25 mW with freeze set from reset (run record "Power range").

What was not checked
--------------------

- Sign-off's timing does not see the fill, and ``make fill-timing`` models the fill as grounded metal only.
- The antenna decks ran on the record run's merged GDS, which holds the same layout as the release build's.
- The kit's extra rules and density deck ran only in ``make density-record``, not in the block's verdict.
- The ECO stage times both corners in one session, so its port figures at one corner can be up to 0.08 ns off, as the fill check's were.
