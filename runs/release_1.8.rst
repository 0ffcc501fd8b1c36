Release 1.8: the register port in test mode, and the flow's extraction
=======================================================================

Release 1.8 repairs a fault of release 1.7 (commit e8f7aaf) in the register port. In test mode, after a ``rst_smp_n`` of the minimum length that no ``clk_cfg`` edge sampled, the port took no request again until a ``rst_cfg_n``. The release also finds the causes of the 176 MHz grade's slew miss and of the gap between the flow's timing and sign-off's, and lays both grades out anew. Both grades pass sign-off. The fill check, one of the project's own checks, misses by 0.013 and 0.014 ns and is listed.

What changed
------------

- Reset synchronizer: a parameter ``TEST_BYPASS`` leaves out the test-mode bypass. The register port's two ready-flag chains set it to 0. In test mode, as in the functional mode, a reset clears the chain at once, and the chain releases the flag two edges of the receiving clock after the reset ends. The other reset synchronizers keep their bypass.
- Testbench: a test-mode phase of the register port, selected by ``+port=test_mode`` in the reset_smp run of seed 4 (the bench already has the twelve runs that sign-off allows). It applies four-cycle ``rst_smp_n`` pulses that no ``clk_cfg`` edge samples, with ``clk_cfg`` stopped or at 25 and 12.5 MHz, with the port idle and cutting a restart write, at 82 points. On the RTL of release 1.7 it fails at every point, 164 of 109,447 checks, for example::

     ERROR [194972844] register port: no cfg_ack within 64 cycles for a write of 002
     ERROR [194972844] write of 00000007 to 002 did not complete

  A scan over seeds 1 to 60 of reset_smp, and 1 to 30 of reset_cfg and reset_both, found two faults of the bench itself, at seeds 21 and 26, on the old RTL and the new. In both, ``rst_smp_n`` fell in the time step in which a monitor sampled the outputs, and the monitor judged outputs from before the clear. The monitors now judge such a cycle as before the reset. Every listed run makes the same number of checks as before, and two planted RTL faults are still reported.
- Design review: a reader who had no part in the change swept the handshake in timing models of its own (Design review, section "Review of the test-mode ready flags").
- ECO stage: slew, capacitance and fanout are counted and repaired with the functional constraints' case analysis lifted. The setup repairs keep 30 ps in hand, and the nets that a repair changes are estimated with the technology's vias.
- Extraction: every extraction of the flow first gives the cut layers the technology LEF's resistance.
- Documents: the specification's sections Scan and test, Clock ratios and Resets (``dem_data`` under ``rst_smp_n``), its verification notes, the plan, the integration notes and the handshake's comment.

Runs that decided
-----------------

Each build below was made from a clean clone of the commit named, at four layout threads.

Slew on the scan enable (record build of cf4b88c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off failed the 176 MHz grade's slew at the slow corner in every mode on nine pins of one branch of ``scan_en``, 3.279 ns against 2.507 ns, where the ECO stage had counted no miss. The branch's driver, a ``sg13g2_buf_1``, stood 1 mm from the two flip-flops of ``u_sample_ready_chain`` and within 0.1 mm of its other loads. Every mode holds ``scan_en`` by case analysis, and the timer gives a net held so no transition, so the ECO stage never saw the slew. With the functional mode's case analysis lifted, its judge step on the same layout counted the nine slew misses and a capacitance miss on the driver (0.49 pF against 0.30 pF)::

   eco: 0 slew, capacitance and fanout misses at the slow corner      (before)
   eco: 10 slew, capacitance and fanout misses at the slow corner     (after)

No layout of this release has an electrical miss in sign-off.

The flow's extraction (build of ef3b0b1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first build with the repaired RTL timed the 160 MHz grade at -0.052 ns in the finish stage, and sign-off failed it at -0.117 ns on channel 4's products. On the worst path one weight bit runs about 800 um from its register at the SRAM's far end to the product logic, and the inverter stage behind it took 0.47 ns in the flow and 0.95 ns in sign-off. Loaded with sign-off's parasitics, the flow's timer gave 0.951 ns too, so the timers agree and the parasitics differ. The net had 796 Ohm in the flow's extraction and 3,397 Ohm in sign-off's. The platform's RC script, which the flow sources for its estimates, writes its via resistance for the estimates (2 Ohm) into the database's cut layers, and extraction reads it from there, as 2 mOhm. Sign-off gives the cut layers the technology LEF's values, 20 Ohm for Via1 to Via4. With those, the flow's extraction of the same layout gave the net 3,370 Ohm, and the sum of all resistances came within 0.5% of sign-off's.

.. list-table::
   :header-rows: 1

   * - 160 MHz build of ef3b0b1, worst setup path
     - Flow, platform vias
     - Flow, technology vias
     - Sign-off
   * - Resistance of the net into the inverter stage (Ohm)
     - 796
     - 3,370
     - 3,397
   * - Slack (ns)
     - +0.077
     - -0.171
     - -0.117

The flow's extraction now reads about 2% more capacitance than sign-off's in total. On the first build of b5666a2 with the technology's vias, the flow's timer read -0.015 ns on the 160 MHz layout with its own parasitics, +0.014 ns with them 2% lighter, and +0.062 ns with sign-off's, where sign-off gave +0.063 ns. The flow's slack on the worst paths therefore lies about 0.07 ns under sign-off's, where it had lain up to 0.1 ns over it on long nets. Release 1.7's route check, fill check and views were judged on the old extraction.

Closing on the new extraction (builds of b5666a2 to 8f36224)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the technology's vias, sign-off passed slack and electrical in both grades on the build of b5666a2, the 176 MHz grade for the first time since release 1.5. The route check failed the 160 MHz grade at -0.012 ns on the flow's figure, and the fill check failed both. Four trials followed, each judged at global route or at the ECO stage's judge step:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - 160 MHz, ECO stage
     - 160 MHz, sign-off
     - 176 MHz, ECO stage
     - 176 MHz, sign-off
   * - b5666a2
     - technology vias in extraction
     - -0.012
     - +0.063
     - +0.001
     - +0.072
   * - 5575a3a
     - technology vias in every estimate too, 30 ps of ECO margin
     - not routed: -0.084 at global route
     - not run
     - -0.345
     - not run
   * - baf7dc5
     - platform vias in the estimates again, 30 ps of ECO margin
     - -0.034
     - +0.035
     - +0.019
     - not run
   * - e9d2098
     - 0.1 ns in hand at global route, technology vias in the ECO stage's estimates
     - -0.076
     - not run
     - -0.154
     - not run
   * - 8f36224
     - technology vias in the ECO stage's estimates, no margin at global route
     - +0.003
     - +0.085
     - +0.022
     - +0.076

With the technology's vias in every estimate, placement and the clock tree drew differently, and the repair at global route took the 160 MHz grade from -0.064 to -0.084 ns, so the route stage did not start detailed routing. The ECO margin alone left the 160 MHz grade at -0.034 ns, because a repair that reached -0.001 ns in its session, on estimates with the platform's vias for the nets that it changed, timed at -0.034 ns once extracted. With 0.1 ns in hand at global route the 160 MHz grade routed at -0.037 ns instead of -0.197 ns, but the 176 MHz grade routed at -0.495 ns instead of -0.211 ns. The ECO stage's estimates with the technology's vias, run alone on the routed 160 MHz layout of baf7dc5, ended the stage at +0.003 ns. The release keeps that and the 30 ps of ECO margin, and drops the other two.

160 MHz grade
-------------

The record run cloned commit 8f36224 into an empty build folder and built it through the views, then ran each own check at commit ad67d73, which changes documents and signoff/pending only, and ``signoff run signoff/xpic.toml --record``. Every own check passed but the fill check. The sign-off gave SIGNOFF PASS:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 210 s
   PASS  electrical   28 of 28 items passed, 262 s
   PASS  slack        57 of 57 items passed, 271 s
   PASS  crossings    8 of 8 items passed, 314 s
   PASS  mutants      2 of 2 items passed, 764 s
   PASS  power        4 of 4 items passed, 812 s
   PASS  ir           2 of 2 items passed, 940 s
   PASS  lvs          10 of 10 items passed, 986 s
   PASS  drc          3 of 3 items passed, 1148 s
   PASS  faults       16 of 16 items passed, 217 s
   figures: synth_cells=1.0346e+05 cell_area_um2=1.6054e+06 wire_length_um=6.5374e+06 power_mw=207.88
            setup_slack_ns=0.08541 hold_slack_ns=0.057842
   SIGNOFF PASS xpic: 30 passed; not applicable: frozen, rebuilt, levels, record

Sign-off's setup figures take the worst of setup, recovery and output setup; the shift and capture figure is the recovery of the reset tree from ``rst_smp_n`` under the 6.25 ns bound. Every other group passed as well. The run took 23 minutes beside CI. The record's rows for the 160 MHz grade in runs/signoff.csv come from this run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Sign-off setup
     - Sign-off hold
     - Flow setup, drawn
     - Flow setup, filled
     - Flow hold, drawn
     - Flow hold, filled
   * - func, slow
     - +0.085
     - +0.341
     - +0.007
     - -0.013
     - +0.348
     - +0.362
   * - func, fast
     - +2.449
     - +0.122
     - +2.396
     - +2.371
     - +0.115
     - +0.120
   * - shift and capture, slow
     - +0.216
     - +0.341
     - +0.187
     - +0.015
     - +0.348
     - +0.362
   * - shift and capture, fast
     - +3.739
     - +0.058
     - +3.733
     - +3.679
     - +0.057
     - +0.120

The finish stage's repair against the fill took functional setup with the fill from -0.117 to -0.033 ns in its session, and the layout filled again read -0.013 ns, on channel 2's products. Sign-off's power check gives 207.88 mW on the workload against the goal of 210 mW, IR drop 0.29% on the worse rail, port skew 107 ps and clock slew 61 ps. The floorplan check reads 71.5% utilization on the final layout against a start of 66.7% with this netlist, and the slice and spare checks pass. ``make abstract-trial`` on the views of the same build passed every check, with each port arc within 2.7 ps of the layout at the slow corner and 1.6 ps at the fast one. The merged GDS passed the kit's antenna deck and its layer-by-layer copy with 0 markers of 31 rules each.

176 MHz grade
-------------

The record run of the 176 MHz grade was made the same way, from a clean clone of 8f36224 built with ``GRADE=176``, then each own check and ``signoff run signoff/xpic_176.toml --record`` at ad67d73. Every own check passed but the fill check. The sign-off gave SIGNOFF PASS, the first for this grade since release 1.5, which had no memory test:

.. code-block:: text

   PASS  crossings    8 of 8 items passed, 205 s
   PASS  electrical   28 of 28 items passed, 220 s
   PASS  bench        16 of 16 items passed, 222 s
   PASS  slack        57 of 57 items passed, 226 s
   PASS  mutants      2 of 2 items passed, 728 s
   PASS  power        4 of 4 items passed, 792 s
   PASS  ir           2 of 2 items passed, 922 s
   PASS  lvs          10 of 10 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1063 s
   PASS  faults       16 of 16 items passed, 202 s
   figures: synth_cells=1.047e+05 cell_area_um2=1.6372e+06 wire_length_um=6.5918e+06 power_mw=229.4
            setup_slack_ns=0.081082 hold_slack_ns=0.119217
   SIGNOFF PASS xpic_176: 30 passed; not applicable: frozen, rebuilt, levels, record

The record's rows for the 176 MHz grade in runs/signoff.csv come from this run.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Sign-off setup
     - Sign-off hold
     - Flow setup, drawn
     - Flow setup, filled
     - Flow hold, drawn
     - Flow hold, filled
   * - func, slow
     - +0.081
     - +0.329
     - +0.014
     - -0.014
     - +0.336
     - +0.387
   * - func, fast
     - +1.691
     - +0.119
     - +1.697
     - +1.580
     - +0.117
     - +0.116
   * - shift and capture, slow
     - +0.129
     - +0.329
     - +0.126
     - +0.010
     - +0.336
     - +0.387
   * - shift and capture, fast
     - +3.607
     - +0.119
     - +3.609
     - +3.570
     - +0.117
     - +0.116

The worst functional path is channel 0's sample register to its ``co_h_q`` product, and in shift and capture ``rst_smp_n`` to a memory test result register under the 6.25 ns bound. The repair against the fill took functional setup with the fill from -0.115 to -0.004 ns in its session, and the layout filled again read -0.014 ns. Sign-off's power check gives 229.40 mW at 176 MHz, with no goal, IR drop 0.22%, port skew 94 ps and clock slew 60 ps. The floorplan check reads 72.4% utilization against a start of 67.0%. ``make abstract-trial`` passed, within 3.6 ps at the slow corner and 2.2 ps at the fast one. The merged GDS passed the kit's antenna deck and its layer-by-layer copy with 0 markers of 31 rules each.

Density record
--------------

``make density-record`` ran on both grades' filled GDS of the record builds, in about 31 minutes each. Besides the three chip rules (TM2.c, AFil.g2 and M2Fil.h), both grades fail Metal2's global density, and the 176 MHz grade also fails the window over the notch on Metal3 to Metal5::

   density-record: M2.j       global  Metal2     34.691% in (0.000,0.000) - (2117.280,1840.860) FAILS        (160 MHz)
   density-record: FAIL rules other than the chip's failed: M2.j                                              (160 MHz)
   density-record: M2.j       global  Metal2     34.079% in (0.000,0.000) - (2117.280,1840.860) FAILS        (176 MHz)
   density-record: FAIL rules other than the chip's failed: M2.j, M3Fil.h, M4Fil.h, M5Fil.h                  (176 MHz)

Release 1.6's layouts failed M2.j as well, with the notch window on Metal3 and Metal4 (160 MHz) and on Metal5 (176 MHz). The record stays listed as ``density-record``.

What was not checked
--------------------

- The release runs (``SIGNOFF_FLAGS=--release``) of release 1.8 were not made. The record runs are whole sign-offs of builds from clean checkouts, with every own check run one by one before them.
- ``make power-range`` was not run on the layouts of releases 1.7 and 1.8.
- The bench's scan of seeds ran the reset runs only, at the stated clocks.
- The remaining 0.07 ns between the flow's extraction and sign-off's was not traced further than the 2% of capacitance.
- The trials above were judged on one build each.
