Test-mode views
===============

Release 1.0 handed over Liberty for the functional mode only. In those views ``scan_en`` and ``test_mode`` are held low, so they have no arcs, ``scan_out`` is a constant, and the ``scan_in`` arcs stand for a crossing bound. The chip could not time its scan path through the block at 25 MHz. ``make views`` now also writes ``xpic_shift_slow.lib`` and ``xpic_shift_fast.lib``, each in a session with only its corner loaded, and ``make abstract-trial`` compares every arc of them with the layout's own timing in shift and in capture.

The views were written from the layout of Release 1.0 (commit ff4061a), which the build folder held, by ``make views``, ``make abstract-trial`` and ``make views-compare`` in turn, at four layout threads, with the scripts of commit 30f0206.

.. code-block:: text

   make views            65 s (every view stage ran again, because its script changed)
   make abstract-trial   41 s
   make views-compare    51 s

The functional views, the abstract, the netlist and the resolved constraints came out byte for byte as in the released build (the same SHA-256 for ``xpic.lef``, ``xpic.v``, the three SDC files and both functional Liberty files), so Release 1.0's figures for them stand.

Constraints of the views
------------------------

The test-mode views are written from the handed-over shift constraints with three changes. The input drivers are left out, as for the functional views. The case analysis on ``scan_en`` and ``test_mode`` is dropped, because a pin held constant gets no arc in the model, and the chip must time both pins, ``scan_en`` above all, which changes between shift and capture. They keep the input delays that the test constraints already give them against both clocks. Last, the copy of each control's paths that starts at the other clock's input delay is cut by a false path. Without it, the crossing bound of 6.25 ns between the clocks applied to that copy, and the shift view's session read a setup WNS of -16.977 ns on ``test_mode`` into ``scan_out[7]``:

.. code-block:: text

   Startpoint: test_mode (input port clocked by clk_smp)
   Endpoint: scan_out[7] (output port clocked by clk_cfg)
   ...
             6.250    6.250   max_delay
           -10.000   -3.750   output external delay
   -----------------------------------------------------------------
                    -16.977   slack (VIOLATED)

With the false paths the session reads +0.175 ns at the slow corner. The model was the same text either way, because the model writer launches each input from a clock of its own and passes over exceptions with ``-through`` or ``-to``. A shift model written once by hand with the drivers kept was also byte for byte the same as the one without them at both corners, so with these constraints the drivers do not distort the arcs. They are left out so that the views and the trial read the same constraints.

.. list-table::
   :header-rows: 1

   * - View
     - Size (bytes)
     - Pins with timing
     - Timing tables
   * - ``xpic_slow.lib`` (functional, as released)
     - 1,659,551
     - 467
     - 1,857
   * - ``xpic_shift_slow.lib``
     - 1,725,267
     - 477
     - 1,955
   * - ``xpic_shift_fast.lib``
     - 1,733,044
     - 477
     - 1,955

The ten pins more are ``scan_en``, ``test_mode`` and the eight ``scan_out``.

Shift against capture
---------------------

``make views-compare`` writes the model of each test mode with its own case analysis, both controls held, and compares the models table by table with ``scripts/compare_liberty.py`` at a tolerance of 10 ps. Capture's port arcs are those of shift. The largest difference is in the scan flip-flops' clock-to-output, whose Liberty arcs depend on the scan enable:

.. code-block:: text

   compare_liberty: 1907 and 1907 tables
   compare_liberty:   dem_data               +0.17  clk_smp rising_edge early cell_fall
   compare_liberty:   scan_out               -0.12  clk_smp rising_edge early cell_rise
   COMPARE PASS: 1907 common tables within 10.0 ps

The fast corner gave 0.06 ps at most. With both controls timed, the view constraints of the two modes are the same text. Capture therefore gets no view of its own, and ``xpic_shift_*.lib`` serve both modes.

The same target holds each shift view against the shift mode's own model (``--bound``). The view must have every table of that model, and it may be more pessimistic but not more optimistic beyond the tolerance. It passed at both corners, with 48 tables more on ten pins. Timing ``test_mode`` changes two groups. Where ``test_mode`` meets ``scan_out`` at its gate, the timer merges the two inputs' slews, and the reset bypasses open the synchronizers' paths to the clear pins:

.. list-table::
   :header-rows: 1

   * - Tables, view against the shift mode's own model
     - Slow
     - Fast
   * - ``scan_out`` early clock-to-output
     - up to 14.9 ps shorter
     - up to 3.4 ps shorter
   * - ``scan_out`` late clock-to-output
     - up to 6.2 ps longer
     - up to 1.9 ps longer
   * - ``rst_smp_n``, ``rst_cfg_n`` setup (a crossing bound, not compared in the trial)
     - up to 63.7 ps larger
     - up to 19.5 ps larger
   * - Every other common table
     - within 0.17 ps
     - within 0.06 ps

Abstract trial
--------------

For a test mode the trial now reads the shift view and the mode's constraints changed as the view's were, and compares every arc as it does for func. It also fails on any port that the layout times and the model leaves without an arc. The handed-over test constraints are still read back alone, in sessions of their own. The verdict is PASS in every part:

.. code-block:: text

   ABSTRACT TIMING PASS: func mode, slow corner, 1820 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: shift mode, slow corner, 1932 port arcs within 10 ps of the layout
   abstract_timing: shift mode, slow corner, setup WNS 0.168 ns, hold WNS 0.274 ns, 2 clocks
   ABSTRACT TIMING PASS: shift constraints read back at the slow corner
   ABSTRACT TIMING PASS: capture mode, slow corner, 1932 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: func mode, fast corner, 1820 port arcs within 10 ps of the layout
   ABSTRACT TIMING PASS: shift mode, fast corner, 1932 port arcs within 10 ps of the layout
   abstract_timing: shift mode, fast corner, setup WNS 3.932 ns, hold WNS 0.085 ns, 2 clocks
   ABSTRACT TIMING PASS: capture mode, fast corner, 1932 port arcs within 10 ps of the layout
   abstract-trial: PASS

The worst difference over all arcs is that of the functional views, 4.1 ps slow and 1.3 ps fast on ``cfg_rdata[0]``. On the scan ports and the controls it is 1.2 ps slow and 1.0 ps fast, both on the late clock-to-output of ``scan_out`` from ``clk_smp``. The worst model figure of each new group, as the trial lists it (ns):

.. list-table::
   :header-rows: 1

   * - Group
     - Slow
     - Fast
   * - ``scan_in`` setup, hold to ``clk_smp``
     - -0.434, 1.190
     - -0.202, 0.514
   * - ``scan_in`` setup, hold to ``clk_cfg``
     - 0.356, -0.079
     - 0.083, 0.022
   * - ``scan_out`` clock-to-output from ``clk_smp``
     - 2.360 to 3.599
     - 0.958 to 1.376
   * - ``scan_out`` clock-to-output from ``clk_cfg``
     - 2.349 to 2.830
     - 0.877 to 1.061
   * - ``scan_out`` delay from ``test_mode``
     - 0.684 to 1.444
     - 0.253 to 0.527
   * - ``scan_en`` setup, hold to ``clk_smp``
     - 7.858, 0.888
     - 2.850, 0.367
   * - ``scan_en`` setup, hold to ``clk_cfg``
     - 8.476, -2.865
     - 3.100, -1.030
   * - ``test_mode`` setup, hold to ``clk_smp``
     - 5.952, -1.312
     - 2.045, -0.371
   * - ``test_mode`` setup, hold to ``clk_cfg``
     - 3.313, -1.763
     - 1.131, -0.597

The first run of the extended trial gave 33 disagreements at the slow corner and 35 at the fast one in each test mode, on ``scan_out`` and ``test_mode`` and on two reset arcs, because the trial measured the arcs in ways that the functional mode had never exercised. With ``test_mode`` timed, an input reaches outputs. The trial took ``test_mode``'s path through the ``scan_out`` gate as the clock-to-output of ``scan_out``, and ``test_mode``'s paths to the scan outputs' delay checks as its setup and hold. It now takes clock-to-output only from paths that start at a register, keeps eight paths an endpoint so that the register's path is among them, and passes over an input's paths to output delay checks, which the model gives as port-to-port delays. The setup arcs of ``rst_smp_n`` against ``clk_cfg`` had no path among those kept, because the trial filtered the paths by capture clock only after the search; it now searches to the arc's clock. The next run failed on ``test_mode`` against ``clk_smp`` alone. The 4 paths a group that the trial kept were all into the scan outputs and hid the register paths, so it now keeps 16.

.. list-table::
   :header-rows: 1

   * - Arc, slow corner (ns)
     - Model
     - First run
     - Second run
     - Final
   * - ``scan_out[0]`` late clock-to-output, rise
     - 3.5987
     - 12.6442
     - 3.5987
     - 3.5987
   * - ``test_mode`` setup to ``clk_smp``, rise
     - 5.9520
     - 9.8258
     - 5.7570
     - 5.9520
   * - ``test_mode`` hold to ``clk_smp``, rise
     - -1.5020
     - 1.0356
     - -2.1189
     - -1.5020

The port-to-port delay arcs of ``test_mode`` are new to the trial, which measures them from ``test_mode`` to each ``scan_out`` and derates them as the clock-to-output arcs.

Bad inputs
----------

Each bad input was given to ``make abstract-trial`` through ``TRIAL_LIB``, ``TRIAL_CORNERS`` and ``TRIAL_MODES``, or to ``scripts/compare_liberty.py`` directly, and each failed.

.. list-table::
   :header-rows: 1

   * - Input
     - What was reported
   * - Functional slow view given for shift (``TRIAL_LIB=build/xpic/views/xpic_slow.lib TRIAL_CORNERS=slow TRIAL_MODES=shift``)
     - ``FAIL 10 ports have timed paths in the layout and no arc in the model: scan_en test_mode {scan_out[0]} ...``. Its 1,836 arcs, the ``scan_in`` setup arcs among them, all lay within 4.1 ps of the shift timing, so only the new check of ports without an arc caught it.
   * - Shift slow view with the ``scan_en`` setup to ``clk_smp`` (rise) 20 ps larger, by hand
     - ``FAIL scan_en setup_rising late rise_constraint to clk_smp: model 7.8779 ns, layout 7.8579 ns``
   * - Shift slow view given for the fast corner (``TRIAL_CORNERS=fast``)
     - ``ABSTRACT TIMING FAIL: shift mode, fast corner, 1906 disagreements``, the first ``adc_valid hold_rising ... model -0.3093 ns, layout 0.0151 ns``
   * - ``compare_liberty.py --bound`` against a shift view with the late ``scan_out[0]`` clock-to-output (rise) 20 ps smaller, by hand
     - ``FAIL scan_out[0] clk_smp rising_edge late cell_rise: second minus first -20.00 ps``
   * - ``compare_liberty.py`` of the shift mode's own model against the functional view
     - ``FAIL 50 tables only in the first``, and the reset setups up to 3,963 ps apart

Not checked
-----------

- The views carry the flow's own parasitics, as the functional views do. Sign-off times shift and capture on the block itself and does not read these views.
- The trial compares each view with the layout timed under the same constraints that the view was written from, with both controls timed. Against the modes with their controls held, only the models are compared (``make views-compare``), not the timed paths.
- The reset inputs stay bounded by a maximum delay and are not compared.
- ``scripts/compare_liberty.py`` compares delay and constraint tables, not the output transition tables, pin capacitances or limits.
- The chip's own scan path was not timed with these views, and no chip netlist or tester timing was at hand.
- ``make views`` did not run from an empty build folder or a fresh clone. It ran on the released build, where only the view stages ran again.
