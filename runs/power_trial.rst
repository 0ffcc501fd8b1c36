Power trial
===========

Release 1.1 burns 247.0 mW on the workload at the typical corner in sign-off. A power measure (a clock gate in the RTL, a repair setting, a clock tree setting) has to be judged before the layout is routed, so ``make power-trial`` reports power on the database of the placement, clock tree or final stage with the activity of the workload itself. It ran on commit e01b625 against a copy of the release 1.1 build, whose stage digests were all up to date, so no stage was rebuilt.

Method
------

``POWER_TRIAL_STAGE`` names the stage (``place``, ``cts`` or ``finish``, default ``cts``). The placement and final stages keep their netlists (``5_place.v``, ``final.v``). The clock tree stage keeps none, so the trial writes one from ``6_cts.odb`` with ``write_verilog``.

1. The testbench runs ``+test=workload`` with ``+period_ns`` of the design description on that netlist, in four states with the kit's cell and SRAM models and no timing, under a small top (``tests/power_trial_top.sv``) that instantiates the bench unchanged. This run must print BENCH PASS and the figures ``workload_start_ns`` and ``workload_end_ns``. The bench prints them only after the window has passed.
2. The same run is repeated with the simulator recording the activity of every net of ``dut`` as SAIF from the window's start, and the top stops it at the window's end.
3. ``scripts/power_trial.tcl`` reads the stage's database, the typical Liberty of the cells (the platform's ``sg13g2_stdcell_typ_1p20V_25C.lib``) and of the SRAM (the kit's, as the flow takes its other corners), the functional constraints of the flow with propagated clocks from the clock tree stage on, and the parasitics. Placement and clock tree are estimated from the placement. The final stage reads the flow's nominal extraction (``final.spef`` if the flow writes one, otherwise ``8_eco.spef``, whose wires fill does not change). ``POWER_TRIAL_SPEF`` replaces that file.
4. The script checks that the SAIF covers exactly the window, gives each net's activity to every pin on the net in a SAIF of instance pins, reads that with ``read_saif``, and counts the annotated pins with ``report_activity_annotation``. It fails under 95%. It then prints ``report_power`` by group and writes ``figures.txt``, ``power.json`` and ``instances.tsv`` (each instance, highest power first) into ``build/xpic/power_trial/STAGE``.

The second step is needed because ``read_saif`` matches entries to instance pins, and the simulator writes one entry per net of the flat netlist, which alone annotates only the 477 ports.

Calibration on the final layout
-------------------------------

.. code-block:: text

   power_trial: window 33309 to 58522 ns, 25213.000 ns of activity recorded for 111652 nets
   power_trial: 0 nets of the activity file are not in the database
   power_trial: 374319 of 374319 pins annotated (100.00%), 0 without activity
   power_trial: finish stage, 226.30 mW at the typical corner over 25213.0 ns of the workload

No net had unknown time (TX) inside the window. Sign-off's figures are from its report of release 1.1 (power check, 100% of 373,842 pins annotated). The trial's pin count also holds the 477 ports.

.. list-table:: Final layout, mW
   :header-rows: 1

   * - Group
     - Sign-off
     - Trial, finish
     - Difference
     - Trial, finish, sign-off's parasitics
   * - Sequential
     - 72.553
     - 51.679
     - -20.874 (-28.8%)
     - 51.659
   * - Combinational
     - 75.979
     - 75.830
     - -0.149 (-0.2%)
     - 75.227
   * - Clock
     - 19.060
     - 19.378
     - +0.318 (+1.7%)
     - 19.059
   * - Macro
     - 79.425
     - 79.416
     - -0.009
     - 79.416
   * - Internal
     - 177.328
     - 155.682
     - -21.646 (-12.2%)
     - 155.673
   * - Switching
     - 69.667
     - 70.601
     - +0.934 (+1.3%)
     - 69.667
   * - Leakage
     - 0.0214
     - 0.0214
     - 0
     - 0.0214
   * - Total
     - 247.016
     - 226.304
     - -20.712 (-8.4%)
     - 225.361

Read with sign-off's own extraction of the typical corner, the trial's switching power equals sign-off's to the last digit shown, and so does its clock group. The activity is therefore the same as sign-off's, and the parasitics account for only +0.94 mW.

The rest, -21.65 mW, is internal power, 20.87 mW of it in flip-flops. Each flip-flop used here (sg13g2_dfrbpq_1 and _2, sg13g2_sdfrbpq_1 and _2) has, on its CLK pin in the typical Liberty, six or seven internal power tables under ``when`` conditions on its inputs and Q, and one more table without a condition. The trial's figure matches the conditioned tables alone, and sign-off's adds the unconditioned table on top. A spare flip-flop held in reset shows the step: 3.530 uW in the trial and 8.565 uW in sign-off, where the CLK table under ``(!D * !RESET_B * !Q)`` gives about 3.5 uW at 160 MHz and the unconditioned table about 5.0 uW. Read into the stock OpenSTA (``sta``), the same database netlist, parasitics and pin activity gave 72.531 mW for the sequential group and 8.563 uW for that spare flip-flop. That run annotated only 87% of the pins, so its other groups are not compared. The remaining 0.75 mW, in the internal power of gates, is spread over cells with state-dependent tables. With sign-off's parasitics it is higher in sign-off for sg13g2_nand2b_1, sg13g2_nor2b_1, sg13g2_xnor2_1 and sg13g2_xor2_1 (0.24 to 0.32 mW each) and lower for sg13g2_a21oi_1 and sg13g2_o21ai_1 (0.24 and 0.12 mW), so the two reports also weight the conditioned tables of gates differently. That part was not traced further.

By flip-flop, the gap is about 3.0 uW for each sg13g2_sdfrbpq_1 clocked every cycle (6,555 of them, 19.58 mW), 2.8 uW for each sg13g2_sdfrbpq_2 (293), 5.0 uW for each spare sg13g2_dfrbpq_1 (80) and 1.1 uW for each flip-flop on ``clk_cfg`` (90). That is about 9.3 fJ for each clock edge at a flip-flop, so the gap follows the clock activity at the flip-flops. The trial's mean internal power of a flip-flop is about 6.1 uW, so sign-off sees roughly one and a half times the trial's saving when a flip-flop's clock is gated off.

Sign-off's weighting in the trial
---------------------------------

The power breakdown (run record "Power breakdown of release 1.1") writes copies of the typical Liberty files in which each table without a condition gets the weight that sign-off gives it, with no table value changed. The trial now reads those copies too, so that a measure is judged in sign-off's accounting. On the same final layout it then gave:

.. code-block:: text

   power_trial: Sequential         63.980      8.582     0.0050     72.567
   power_trial: Combinational      25.459     51.109     0.0139     76.582
   power_trial: Clock               8.468     10.909     0.0005     19.378
   power_trial: Macro              79.414      0.000     0.0020     79.416
   power_trial: Total             177.322     70.601     0.0214    247.944

That is 0.93 mW (0.4%) over sign-off's 247.02 mW, the difference of the flow's extraction found above. The figures of the sections below were taken before this change and read the kit's files as they are.

Clock tree stage
----------------

.. code-block:: text

   power_trial: 373933 of 373933 pins annotated (100.00%), 0 without activity
   power_trial: cts stage, 225.89 mW at the typical corner over 25213.0 ns of the workload

.. list-table:: Clock tree stage against the final layout, mW
   :header-rows: 1

   * - Group
     - Trial, cts
     - Trial, finish
     - Sign-off
   * - Sequential
     - 51.672
     - 51.679
     - 72.553
   * - Combinational
     - 74.847
     - 75.830
     - 75.979
   * - Clock
     - 19.953
     - 19.378
     - 19.060
   * - Macro
     - 79.416
     - 79.416
     - 79.425
   * - Total
     - 225.888
     - 226.304
     - 247.016

The clock tree stage reads 0.42 mW under the final trial (placement-estimated wires give 0.98 mW less switching in logic and 0.58 mW more in the tree), and 21.13 mW under sign-off, so sign-off is about 1.094 times the clock tree trial on this layout. A sign-off limit of 210 mW corresponds to about 189 mW in the clock tree trial while the flip-flops' clock activity stays as it is. The figure is conservative for clock gating, because gating also shrinks the part of the gap that follows the clock edges at flip-flops.

The placement stage gave 203.66 mW. It has no clock tree (clock group 0.49 mW), no SRAM input delay cells and no hold repair, so it serves only to compare changes of the logic.

Run times
---------

On 4 threads, with other jobs on the machine:

.. list-table::
   :header-rows: 1

   * - Step
     - place
     - cts
     - finish
   * - Netlist written from the database
     - none
     - about 1 s
     - none
   * - Whole run of the workload
     - 2 s
     - 3 s
     - 3 s
   * - Window run with activity
     - 65 s
     - 73 s
     - 66 s
   * - Power report and instance table
     - 7 s
     - 8 s
     - 11 s
   * - ``make power-trial`` in all
     - 76 s
     - 86 s
     - 82 s

Failure on a bad input
----------------------

``make power-trial POWER_TRIAL_STAGE=place POWER_TRIAL_RUN=+test=tie`` ran a bench case that prints no workload window and failed:

.. code-block:: text

   BENCH PASS
   power-trial: FAIL, the run printed no workload window

The power step given the placement's activity on the clock tree database, whose tree nets that activity lacks, failed on the annotation:

.. code-block:: text

   power_trial: 581 nets of the activity file are not in the database
   power_trial: 351133 of 373933 pins annotated (93.90%), 22800 without activity
   Error: power_trial.tcl, 182 power_trial: FAIL, under 95% of the pins are annotated

Given a window end of 66085 ns for a file recorded to 58522 ns, it failed with ``the activity covers 25213.0 ns, not the window's 32776.0 ns``. Given another scope, it failed with ``activity of power_trial_top.bench.dut lies outside the scope xpic_tb.dut``.

What the trial cannot see
-------------------------

- The unconditioned internal power tables that sign-off adds, about 21.6 mW on release 1.1 and mostly in flip-flops, as above. The trial is for differences between measures. Its absolute figure must be read with that offset.
- Glitches. The simulation has no delays, and a net that returns to its value within one time step is not counted (seen on a three-gate probe). Sign-off does not count glitches either, but the multiplier and carry-save trees of the block will glitch in silicon.
- Routed wires before routing. At the clock tree stage the wires are estimated from the placement, which on this layout put 0.98 mW less in logic switching and 0.58 mW more in the tree than the extraction did. Coupling capacitance is not counted in either.
- The clock tree, SRAM input delay cells and hold repair at the placement stage.
- A change of the RTL until the flow has been run again through the stage. The activity comes from the stage's own netlist, so the trial costs the layout stages up to that one plus about a minute and a half.
- The 95% bar alone. Activity from a netlist that differs in a few nets can still pass it, so the trial prints the count of nets of the activity file that are missing from the database, which must be 0.
- The window figures are whole nanoseconds, as the bench prints them and as sign-off reads them.
- Sign-off simulates with cell models made from Liberty, and the trial with the kit's Verilog models. On release 1.1 the two gave the same switching power, which shows only that they agreed on this netlist.
