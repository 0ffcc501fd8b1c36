Speed grade: the layout of release 1.4 at 5.68 ns
=================================================

A faster grade of the block would run the sample clock at 176 MHz, a period of 5.68 ns, with the same function, latency, outline and port budgets. This record times release 1.4's final layout at that period as it stands, with the fill counted as release 1.4 counts it, and classes the endpoints that fail.

Method
------

``make grade-paths`` reads the functional constraints with the sample period set to ``GRADE_PERIOD`` (5.68 ns) in its five places: the clock and the crossing bounds of the clocks, the reset pins and the scan inputs. (At the time of this run it copied them with the period edited. The period now comes from ``XPIC_SAMPLE_PERIOD``, and the same run on release 1.5's build of the 160 MHz grade, commit 8a70129, gave the same 826 failing endpoints and -0.393 ns. The script stops unless ``clk_smp`` takes the period, and with the variable forced to 6.25 ns it stopped with ``clk_smp has a period of 6.250000 ns, not 5.68 ns``.) The port budgets stay in absolute time. A layout session times the final layout at the slow corner on the parasitics with the fill and lists the worst path to every failing endpoint, and ``scripts/grade_classes.py`` classes each path by its endpoint's unit and its start point. The run was made on the build of release 1.4's record run, whose final DEF the release run rebuilt byte for byte. ``make fill-timing`` with ``FILL_SDC`` set to the same copy, on a scratch build of the same layout (the same final DEF), gave the port budgets at 5.68 ns, and ``scripts/grade_paths.tcl`` on the parasitics without the fill gave the figures without it.

Result
------

.. code-block:: text

   grade_paths: setup WNS -0.393 ns with final_filled_slow.spef
   grade_paths: 826 failing endpoints
   class                                endpoints  worst ns   TNS ns   cells  main start points
   channel product                            468    -0.394   -69.90  16-35   gen_channel[*].u_channel.sample_q[*] (395), gen_channel[*].u_channel.weight_q[*] (73)
   beam-sum tree                               49    -0.372    -7.88  23-37   gen_channel[*].u_channel.cross_i[*] (12), gen_channel[*].u_channel.cross_q[*] (11)
   canceller                                  105    -0.282    -9.22  14-27   u_lms.coefficient[*][*] (62), u_tree.s[*] (39)
   LMS loop                                   199    -0.260   -25.44  16-34   u_regs.step[*] (173), u_lms.g_product[*].u_partial.rows_out[*] (10)
   crossings                                    5    -0.129    -0.42  11-15   u_regs.u_handshake.held_addr[*] (3), u_regs.u_handshake.u_request_sync.second (2)
   grade_classes: 826 failing endpoints, worst -0.394 ns at 5.68 ns, so the layout reaches 6.074 ns (164.6 MHz)

The cells column is the number of cells on the paths, from the shortest to the longest. Without the fill, 548 endpoints fail, the worst by 0.309 ns (a channel product), so the layout without fill reaches 5.989 ns (167.0 MHz). The fill adds 278 failing endpoints, 166 of them in the canceller and the LMS loop.

.. list-table:: By class, slow corner, 5.68 ns
   :header-rows: 1

   * - Class
     - Failing endpoints, without the fill
     - Worst, without the fill (ns)
     - Failing endpoints, with the fill
     - Worst, with the fill (ns)
   * - Channel product
     - 372
     - -0.309
     - 468
     - -0.394
   * - Beam-sum tree
     - 38
     - -0.288
     - 49
     - -0.372
   * - Canceller
     - 23
     - -0.160
     - 105
     - -0.282
   * - LMS loop
     - 115
     - -0.147
     - 199
     - -0.260
   * - Crossings (register port read-back)
     - 0
     - 
     - 5
     - -0.129
   * - SRAM read into the weight register
     - 0
     - 
     - 0
     - 
   * - Converter inputs, pilot, demodulator outputs
     - 0
     - 
     - 0
     - 

The port budgets keep positive slack at 5.68 ns with the fill: the converter inputs +0.068 ns (+0.182 ns without the fill), the demodulator outputs +0.407 ns and the pilot +1.424 ns, at the slow corner. Hold does not depend on the period and keeps its +0.110 ns. Most failing channel products start at the sample registers and end at the product registers, and most failing LMS loop paths start at the step register, whose value sets the shift of the update. The beam-sum tree's failing paths start at the channels' product registers.

First trial: the flow at 5.68 ns
--------------------------------

The plan's first measure was tried in a scratch build: a worktree of commit 4f716e5 whose functional constraints had the sample period set to 5.68 ns in their five places, built from synthesis to the finish stage at four threads, then ``make fill-timing`` and ``make power-trial`` on the final layout. Synthesis to the ECO stage took 290 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4, 6.25 ns
     - Trial, 5.68 ns
   * - Synthesized cells
     - 95,121
     - 95,610
   * - Cell area with the SRAMs, utilization after the ECO stage
     - 2,405,263 um2, 63%
     - 2,497,092 um2, 66%
   * - Setup at the slow corner after the clock tree, func
     - +0.457 ns
     - +0.318 ns
   * - ECO stage, setup with the fill allowance before repair: func, shift and capture
     - -0.078, -0.363 ns, and five cells upsized
     - -0.125, -0.168 ns, and no repair kept
   * - Setup at the slow corner, func, without and with the fill
     - +0.261, +0.176 ns
     - +0.075, +0.020 ns
   * - Setup at the slow corner, shift and capture, without and with the fill
     - +0.508, +0.192 ns
     - +0.230, -0.092 ns
   * - Hold at the fast corner with the fill
     - +0.109 ns
     - +0.103 ns
   * - Worst port budget with the fill
     - +0.109 ns
     - +0.103 ns (converter input hold); converter input setup +0.378 ns
   * - Workload power at 6.25 ns, flow's extraction
     - 206.85 mW
     - 213.80 mW
   * - Workload power at 5.68 ns, flow's extraction
     - not run
     - 235.19 mW

At 5.68 ns the flow's own repair closed the functional mode with the fill (+0.020 ns), so the channel products, the tree, the canceller and the LMS loop need no change of RTL for it. The fill check still failed, on the test-mode reset path into channel 2's re-read flag (-0.092 ns with the fill), the path that release 1.4 repaired. In this build the ECO stage's repair tried and took back every step (``Unable to repair all setup violations``), so the reset path needs a measure of its own, such as a buffer tree for the bypassed reset. The port budgets kept their slack.

The cost is power. On the workload at 160 MHz the trial's layout drew 213.80 mW by the flow's extraction, against 206.85 mW for release 1.4 by the same method, and all of the 7.0 mW is in combinational cells (70.67 against 63.57 mW). Sign-off's extraction reads about 0.7 mW lower (run record "Power range"), so the layout would miss the 160 MHz grade's goal of 210 mW by about 3 mW. One layout for both grades therefore needs that power back, or the grades take two builds. The power at 5.68 ns was measured with the bench's clock at 5.68 ns (``+period_ns=5.68``), 235.19 mW over its window of 22,913 ns.

Second trial: synthesis at 6.25 ns, layout at 5.68 ns
-----------------------------------------------------

The second attempt at one layout for both grades kept release 1.4's synthesized netlist, which the period variable leaves byte for byte as it was, and laid it out with ``XPIC_SAMPLE_PERIOD`` at 5.68 ns, in a scratch build of commit 4b8d251 with the constraints' period variable. The power trial at the clock tree stage measured release 1.4's own build the same way for comparison.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Default repair
     - Repair at 4% of area for 1% of period
   * - Setup at the slow corner after the clock tree, func
     - +0.457 ns at 6.25 ns
     - -0.072 ns
     - -0.059 ns
   * - Cells resized by setup repair at the clock tree
     - 
     - 20,372 (10,627 up)
     - 18,050 (10,008 up)
   * - Global route, before repair: overflow, setup
     - 0, met
     - 0, -0.183 ns
     - 3, -0.185 ns
   * - Global route, after repair: overflow, setup
     - 
     - 2, -0.099 ns
     - 6, -0.020 ns
   * - Workload power at the clock tree stage, 6.25 ns
     - 205.85 mW
     - 207.39 mW
     - not run

The route stage starts detailed routing only with no overflow and setup within 0.05 ns, so neither build was routed. The layout's repair stopped on the channel products of channel 9 (``sample_q`` to ``cross_h_i`` and ``co_h_q``) where each further step cost more area than its price allowed. With a higher price it came within 0.020 ns, but the cells it added overflowed Metal2 by one or two tracks at six scattered gcells. The power trial shows the cost of closing in the layout is smaller than in synthesis (1.5 mW at the clock tree), but no layout of this kind routed.

Two builds
----------

The only layout that closes 5.68 ns, the first trial's, costs the 160 MHz grade its power goal, so the grades take two builds (Design plan, section "Speed grade"). The 160 MHz grade keeps release 1.4's layout, and ``GRADE=176`` synthesizes and lays out the 176 MHz grade at 5.68 ns in ``build/xpic_176``. The first trial's test-mode reset path is mended by the ECO stage's upsizing step. The figures of the grade's build and its sign-off are in the run record "Release 1.5".

What was not checked
--------------------

- Only the functional mode at the slow corner was timed. The test modes keep the 160 MHz grade's constraints and were not timed here.
- The trial's layout was not signed off, and its figures are the flow's own. Its constraints were edited in the scratch worktree and are not committed.
- Sign-off did not time the layout at 5.68 ns. Its own figure at 6.25 ns, +0.469 ns without the fill, would put the layout near 5.78 ns by its extraction.
