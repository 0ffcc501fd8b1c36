Power breakdown of release 1.1
==============================

Release 1.1 draws 247.0 mW on the workload at the typical corner (1.20 V, 25 C), the sign-off's ``power_mw``. This record splits that figure by clock network, unit, pipeline stage and kind of cell, so that you can plan power measures from it. It measures and plans nothing.

The figures come from the final layout of release 1.1 in the build folder and from a sign-off power run on it, ``signoff run signoff/xpic.toml --only power --out build/so_power`` (sign-off 1.6d). That run simulated the workload test on the final netlist without cell delays and counted each pin's toggles and duty from 33,309 to 58,522 ns, about 4,030 sample periods. In that window the pilot arrives on one sample in four (``pilot_valid`` duty 0.248, and so ``update``), freeze is clear, the pointing index is fixed, the register port is idle, and the converter samples change every cycle (0.50 toggles per cycle on ``sample_q``). The sign-off's figure counts no glitches, since the activity comes from a zero-delay simulation, and neither does this breakdown.

How the figures were made
-------------------------

``make power-breakdown POWER_SIGNOFF_DIR=build/so_power`` runs two layout tool sessions at 4 threads and then the grouping script. Each session reads the final database, the typical SPEF, ``ports.sdc`` (port loads and drivers) and the per-pin activity of the sign-off folder, with no clock constraints, as the sign-off's power run does. It writes every instance's internal, switching and leakage power, every net with its driver, fanout, capacitance, toggle rate and duty, and the clock network traced from ``clk_smp`` and ``clk_cfg`` through buffers and clock gates. It then sets the activity of every pin and input port off the clock network to zero, keeps every duty, and writes every instance's power again. That clock-only pass gives the clock-pin power of each register and SRAM, and the rest of a register's internal power is its data-driven part.

``scripts/power_groups.py`` reads those tables, the final netlist and the sign-off's report. It puts every instance in exactly one group and fails when the groups do not add up to the table's total, when a table is missing, or when the total is more than 0.1% from ``power_mw``. Registers, SRAMs and clock gates belong to the unit that their name gives. Every other cell (``_012345_``, ``remap*``, ``rebuffer*``, ``fanout*``, ``port_buffer*``, ``hold*``) is followed forward through the logic to the registers, SRAMs, clock gates and output ports that its cone reaches, and goes to the unit of most of them, and within that unit to the register group of most of them. Of 100,176 such cells, 1,649 reach more than one unit.

Reconciliation
--------------

The first session read the kit's Liberty files as they are and came 8.8% short of the sign-off:

.. code-block:: text

   power_breakdown: kit pass, internal 155.684 mW, switching 69.667 mW, leakage 0.0214 mW, total 225.372 mW
   power_breakdown: sign-off power_mw 247.016 mW, this pass -21.644 mW (-8.762%)

Switching and leakage matched to the microwatt, and the internal power of each combinational cell type by at most 0.32 mW, but the flip-flops were 20.9 mW short. A register that holds its value, ``gen_channel[0].u_channel.weight_q[3]``, shows the cause: the sign-off gives it 6.91 uW of internal power and the layout tool 3.43 uW. The clock pin of ``sg13g2_sdfrbpq_1`` has seven internal power groups with a ``when`` condition and one without, whose tables repeat those of the conditional groups. The sign-off's power engine adds the group without a condition on top of the conditional ones with a weight of one on an input pin, and on a register's output pin, whose function does not name the clock, with a weight of one half. The layout tool does not add it on top. The same rule moves the combinational cells by a few tenths of a milliwatt each way.

``scripts/power_defaults.py`` therefore writes copies of the two Liberty files into the build folder in which each such group gets a condition that gives the sign-off's weight (``when : "1"``, or the clock pin with its duty of one half on the eight register output groups). No table changes. The session on these copies reproduces the sign-off, and the second session keeps the kit's files as they are for comparison:

.. code-block:: text

   power_breakdown: signoff pass, internal 177.330 mW, switching 69.667 mW, leakage 0.0214 mW, total 247.019 mW
   power_breakdown: sign-off power_mw 247.016 mW, this pass +0.003 mW (+0.001%)

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off report
     - This breakdown
   * - ``power_mw``
     - 247.016
     - 247.019 (groups summed: 247.019)
   * - ``internal_power_mw``, ``switching_power_mw``, ``leakage_power_mw``
     - 177.328, 69.667, 0.0214
     - 177.330, 69.667, 0.0214
   * - ``clock_power_mw`` (clock buffers, gates and their nets)
     - 19.060
     - 19.060
   * - ``sequential_power_mw`` (registers and spare flip-flops)
     - 72.553
     - 72.556
   * - ``combinational_power_mw`` (logic and buffers)
     - 75.979
     - 75.977
   * - ``macro_power_mw``
     - 79.425
     - 79.425

The switching power of the nets, 0.5·C·V²·toggle rate from each net's capacitance, adds up to 69.667 mW on the nets that cells drive, the instance table's figure. The nets that input ports drive carry another 0.189 mW, which no figure counts.

All figures below are in the sign-off's accounting. With the kit's Liberty as the layout tool reads it, the same layout draws 225.4 mW:

.. list-table::
   :header-rows: 1

   * - Kind of cell
     - Sign-off (mW)
     - Kit's files read as they are (mW)
     - Difference (mW)
   * - Registers
     - 71.865
     - 51.376
     - 20.489
   * - Combinational logic
     - 58.004
     - 57.253
     - 0.752
   * - Spare cells
     - 0.691
     - 0.285
     - 0.406
   * - Clock buffers and gates, SRAMs, port, repair and hold buffers
     - 116.458
     - 116.458
     - 0

Groups
------

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Internal
     - Switching
     - Leakage
     - Total
   * - clk_smp clock buffers
     - 8.280
     - 0
     - 0.0005
     - 8.281
   * - clk_smp clock gates
     - 0.047
     - 0
     - 0.0000
     - 0.047
   * - clk_smp clock nets
     - 0
     - 10.521
     - 0
     - 10.521
   * - clk_cfg clock buffers
     - 0.127
     - 0
     - 0.0000
     - 0.127
   * - clk_cfg clock nets
     - 0
     - 0.084
     - 0
     - 0.084
   * - Register clock pins, clk_smp
     - 38.923
     - 0
     - 0
     - 38.923
   * - Register clock pins, clk_cfg
     - 0.190
     - 0
     - 0
     - 0.190
   * - SRAM clock pins
     - 79.423
     - 0
     - 0
     - 79.423
   * - **Clock network**
     - 126.989
     - 10.605
     - 0.0005
     - **137.595**
   * - Registers, channels 0 to 9 (data-driven part)
     - 12.355
     - 4.335
     - 0.0022
     - 16.692
   * - Registers, beam-sum tree
     - 1.619
     - 0.355
     - 0.0002
     - 1.975
   * - Registers, canceller
     - 3.810
     - 1.497
     - 0.0007
     - 5.307
   * - Registers, error and LMS update
     - 6.099
     - 2.232
     - 0.0012
     - 8.332
   * - Registers, register block and weight RAM wrappers
     - 0.060
     - 0.000
     - 0.0007
     - 0.061
   * - Registers, output
     - 0.248
     - 0.136
     - 0.0000
     - 0.384
   * - Registers, reset synchronizers
     - 0.002
     - 0
     - 0.0000
     - 0.002
   * - **Registers, data-driven part**
     - 24.193
     - 8.555
     - 0.0049
     - **32.752**
   * - Logic, channels 0 to 9 (gen_channel[c].u_channel)
     - 12.757
     - 21.723
     - 0.0062
     - 34.486
   * - Logic, beam-sum tree (u_tree)
     - 1.050
     - 1.789
     - 0.0005
     - 2.840
   * - Logic, canceller (u_canceller)
     - 3.188
     - 4.747
     - 0.0019
     - 7.937
   * - Logic, error and LMS update (u_lms)
     - 5.245
     - 7.429
     - 0.0026
     - 12.676
   * - Logic, register block (u_regs and the weight RAM wrappers)
     - 0.001
     - 0.002
     - 0.0001
     - 0.003
   * - Logic, output (u_output)
     - 0.024
     - 0.023
     - 0.0000
     - 0.047
   * - Logic, scan outputs
     - 0.003
     - 0.013
     - 0.0000
     - 0.016
   * - **Combinational logic**
     - 22.267
     - 35.726
     - 0.0112
     - **58.004**
   * - SRAMs, less their clock pins
     - 0.000
     - 0.000
     - 0.0020
     - 0.002
   * - Port buffers (475)
     - 0.326
     - 2.972
     - 0.0001
     - 3.297
   * - Repair buffers (13,265)
     - 2.754
     - 11.756
     - 0.0020
     - 14.512
   * - Hold buffers (1,525)
     - 0.111
     - 0.053
     - 0.0004
     - 0.164
   * - Spare cells
     - 0.691
     - 0
     - 0.0002
     - 0.691
   * - Tie, antenna and fill cells
     - 0.000
     - 0
     - 0.0001
     - 0.000
   * - **Total**
     - 177.330
     - 69.667
     - 0.0214
     - **247.019**

Leakage is 0.021 mW in all and plays no part at this corner. The clock nets' switching includes the pin load of every sink, and a clock buffer's internal power excludes it.

.. list-table:: Channels (mW)
   :header-rows: 1

   * - Channel
     - Register clock pins
     - Registers, data
     - Logic
     - Port, repair and hold buffers
     - Whole
   * - 0
     - 1.688
     - 1.796
     - 3.561
     - 0.638
     - 7.683
   * - 1
     - 1.687
     - 1.687
     - 3.519
     - 0.749
     - 7.642
   * - 2
     - 1.690
     - 1.691
     - 3.536
     - 0.982
     - 7.899
   * - 3
     - 1.687
     - 1.661
     - 3.475
     - 1.014
     - 7.837
   * - 4
     - 1.697
     - 1.560
     - 3.464
     - 0.893
     - 7.614
   * - 5
     - 1.700
     - 1.790
     - 3.345
     - 1.029
     - 7.864
   * - 6
     - 1.694
     - 1.727
     - 3.385
     - 0.892
     - 7.698
   * - 7
     - 1.688
     - 1.662
     - 3.382
     - 0.936
     - 7.668
   * - 8
     - 1.687
     - 1.547
     - 3.421
     - 0.968
     - 7.623
   * - 9
     - 1.693
     - 1.570
     - 3.398
     - 1.321
     - 7.982
   * - 0 to 9
     - 16.911
     - 16.692
     - 34.486
     - 9.422
     - 77.510

A channel's SRAM (7.942 mW), weight RAM wrapper registers and weight gate are not in these rows.

Registers
---------

The clock-pin column is the register's internal power in the clock-only pass. A register holds its value when its output never toggled in the window.

.. list-table:: Registers by unit (mW)
   :header-rows: 1

   * - Unit
     - Count
     - Clock pins
     - Data, internal
     - Data, output switching
     - Total
     - Clock pins, share
     - Holding
     - Clock pins of those holding
     - Clock pins, kit's files as they are
   * - Each channel (range)
     - 304
     - 1.687 to 1.700
     - 1.214 to 1.254
     - 0.322 to 0.576
     - 3.234 to 3.490
     - 48.5 to 52.2%
     - 64 to 72
     - 0.445 to 0.499
     - 1.049 to 1.052
   * - Beam-sum tree
     - 318
     - 1.657
     - 1.619
     - 0.355
     - 3.631
     - 45.6%
     - 0
     - 0
     - 1.097
   * - Canceller
     - 918
     - 4.996
     - 3.810
     - 1.497
     - 10.303
     - 48.5%
     - 61
     - 0.421
     - 3.167
   * - Error and LMS update
     - 1,610
     - 8.796
     - 6.099
     - 2.232
     - 17.129
     - 51.4%
     - 66
     - 0.454
     - 5.549
   * - Register block and weight RAM wrappers
     - 994
     - 6.457
     - 0.060
     - 0.000
     - 6.517
     - 99.1%
     - 994
     - 6.457
     - 3.222
   * - Output
     - 50
     - 0.263
     - 0.248
     - 0.136
     - 0.647
     - 40.6%
     - 0
     - 0
     - 0.173
   * - Reset synchronizers
     - 6
     - 0.032
     - 0.002
     - 0.000
     - 0.034
     - 95.3%
     - 6
     - 0.032
     - 0.016
   * - All registers
     - 6,936
     - 39.113
     - 24.193
     - 8.555
     - 71.865
     - 54.4%
     - 1,789
     - 11.968
     - 23.723

The 82 spare flip-flops are clocked too and draw 0.69 mW, in the spare cells' row.

.. list-table:: Register groups and pipeline stages (mW). The logic and buffers are those whose cones end mostly at the group.
   :header-rows: 1

   * - Register group
     - Registers
     - Clock pins (kit's files)
     - Registers, whole
     - Logic cells
     - Logic
     - Buffers
     - Stage, whole
   * - ``gen_channel[*].u_channel.weight_q``, holding
     - 640
     - 4.454 (2.225)
     - 4.455
     - 0
     - 0
     - 0.000
     - 4.455
   * - ``gen_channel[*].u_weight_ram.data_q``, holding
     - 640
     - 4.423 (2.209)
     - 4.438
     - 0
     - 0
     - 0.002
     - 4.439
   * - ``gen_channel[*].u_weight_ram.address_q``, holding
     - 80
     - 0.551
     - 0.555
     - 212
     - 0.000
     - 0.000
     - 0.555
   * - ``u_regs.load_data``, holding
     - 64
     - 0.442
     - 0.445
     - 159
     - 0.000
     - 0.000
     - 0.445
   * - L1 ``u_canceller.g_product[*].u_partial.rows_out``
     - 432
     - 2.371 (1.488)
     - 4.337
     - 11,548
     - 6.442
     - 2.021
     - 12.800
   * - L2 ``u_canceller.high_sum``, ``high_carry``, ``low_carry``, ``pilot_term``
     - 184
     - 1.052
     - 2.188
     - 1,549
     - 0.878
     - 0.034
     - 3.100
   * - L3 ``u_canceller.y``, ``e``
     - 100
     - 0.519
     - 1.443
     - 1,008
     - 0.617
     - 0.053
     - 2.112
   * - Delayed beam sums ``u_canceller.sample_l1``, ``sample_l2``, ``s_error``
     - 192
     - 0.996
     - 2.228
     - 0
     - 0
     - 0.007
     - 2.235
   * - L4 ``u_lms.g_product[*].u_partial.rows_out``
     - 1,080
     - 5.863 (3.720)
     - 11.615
     - 10,379
     - 7.562
     - 4.230
     - 23.408
   * - L5 ``u_lms.gradient``
     - 240
     - 1.264 (0.828)
     - 3.618
     - 4,798
     - 2.940
     - 0.018
     - 6.576
   * - L6 ``u_lms.accumulator``
     - 192
     - 1.078
     - 1.269
     - 4,174
     - 2.170
     - 0.386
     - 3.824
   * - L7 ``u_lms.coefficient``
     - 96
     - 0.581
     - 0.600
     - 303
     - 0.004
     - 0.005
     - 0.609
   * - Tree T1 ``u_tree.g_part[*].low_q``, ``high_q``
     - 168
     - 0.869
     - 1.913
     - 3,125
     - 2.464
     - 1.679
     - 6.057
   * - Tree T2 ``u_tree.g_part[*].sum_q``
     - 80
     - 0.414
     - 0.904
     - 393
     - 0.260
     - 0.004
     - 1.167
   * - Tree T3 ``u_tree.s``
     - 64
     - 0.332
     - 0.767
     - 231
     - 0.116
     - 0.007
     - 0.890

The gradient registers toggle 0.47 times a cycle on average and the L4 rows 0.43, while ``update_l5`` and so the accumulators' load are asserted on one sample in four. The accumulators toggle 0.06 times a cycle and the coefficients 0.01.

Clock tree
----------

``clk_smp`` has 1,103 buffers and the ten weight clock gates. Most registers sit at the ninth buffer level (6,240 clock pins), 48 at the eighth, and the 640 weight registers at the tenth, behind six buffers, their gate and three more buffers. The SRAM clocks leave the tree after four buffers, early for the read path. ``clk_cfg`` has 19 buffers in four levels to its 90 registers.

.. list-table:: Clock tree (mW)
   :header-rows: 1

   * - Part
     - clk_smp
     - clk_cfg
   * - Buffers, internal
     - 8.280
     - 0.127
   * - Clock gates, internal
     - 0.047
     - none
   * - Nets, switching of the wire
     - 4.427
     - 0.044
   * - Nets, switching of the pin load (buffer inputs and leaf pins)
     - 6.094
     - 0.040
   * - Register clock pins, internal
     - 38.923
     - 0.190
   * - SRAM clock pins, internal
     - 79.423
     - none

The last two buffer levels of ``clk_smp`` carry most of its distribution power: 152 buffers at the eighth level draw 0.954 mW internal and drive 1.873 mW of switching, and 800 at the ninth draw 5.100 mW and drive 6.747 mW.

Nets and cells
--------------

The twenty nets of the largest switching power are all nets of the ``clk_smp`` tree, each driven by a ``sg13g2_buf_16`` at two toggles a cycle:

.. code-block:: text

   net                          driver cell   fanout   cap pF  toggles/cycle      mW
   clknet_5_4_0_clk_smp         sg13g2_buf_16      4   0.2270          2.000  0.0523
   clknet_2_0_0_clk_smp         sg13g2_buf_16      3   0.2109          2.000  0.0486
   clknet_leaf_9_clk_smp        sg13g2_buf_16      7   0.1760          2.000  0.0405
   clknet_2_1__f_clk_smp        sg13g2_buf_16      4   0.1737          2.000  0.0400
   clknet_2_2__f_clk_smp        sg13g2_buf_16      4   0.1682          2.000  0.0388
   clknet_5_1_0_clk_smp         sg13g2_buf_16      4   0.1652          2.000  0.0381
   clknet_5_6_0_clk_smp         sg13g2_buf_16      3   0.1612          2.000  0.0372
   clknet_5_3_0_clk_smp         sg13g2_buf_16      4   0.1518          2.000  0.0350
   clknet_1_1_0_clk_smp         sg13g2_buf_16      3   0.1469          2.000  0.0339
   clknet_6_25_0_clk_smp        sg13g2_buf_16      7   0.1465          2.000  0.0338
   clknet_6_26_0_clk_smp        sg13g2_buf_16      7   0.1414          2.000  0.0326
   clknet_6_24_0_clk_smp        sg13g2_buf_16      7   0.1377          2.000  0.0317
   clknet_5_0_0_clk_smp         sg13g2_buf_16      3   0.1365          2.000  0.0315
   clknet_6_1_0_clk_smp         sg13g2_buf_16      7   0.1346          2.000  0.0310
   clknet_0_clk_smp             sg13g2_buf_16      2   0.1290          2.000  0.0297
   clknet_6_27_0_clk_smp        sg13g2_buf_16      6   0.1283          2.000  0.0296
   clknet_5_2_0_clk_smp         sg13g2_buf_16      3   0.1255          2.000  0.0289
   clknet_leaf_8_clk_smp        sg13g2_buf_16      6   0.1243          2.000  0.0286
   clknet_1_0_0_clk_smp         sg13g2_buf_16      2   0.1223          2.000  0.0282
   clknet_6_0_0_clk_smp         sg13g2_buf_16      7   0.1180          2.000  0.0272

Among the data nets, the largest are the converter inputs of the far channels, each driven by a ``sg13g2_buf_2`` port buffer over about 0.3 pF at 0.5 toggles a cycle (``port_net_192`` to channel 8, 0.3356 pF, 0.0190 mW, down to ``port_net_140`` to channel 7, 0.2810 pF, 0.0165 mW). The whole list is in ``summary.txt`` of the output folder.

.. list-table:: Cell kinds of the largest internal power
   :header-rows: 1

   * - Cell
     - Count
     - Internal (mW)
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 10
     - 79.423
   * - sg13g2_sdfrbpq_1
     - 6,642
     - 60.440
   * - sg13g2_buf_4
     - 1,440
     - 4.971
   * - sg13g2_xnor2_1
     - 9,408
     - 4.278
   * - sg13g2_sdfrbpq_2
     - 294
     - 2.865
   * - sg13g2_xor2_1
     - 6,097
     - 2.710
   * - sg13g2_a22oi_1
     - 9,609
     - 2.391
   * - sg13g2_nand2b_1
     - 5,698
     - 2.320
   * - sg13g2_buf_8
     - 333
     - 2.290
   * - sg13g2_nor2b_1
     - 4,197
     - 1.830

Of the 1,525 hold buffers, the 743 delay cells on the SRAM inputs (``sram_hold*``, sg13g2_dlygate4sd3_1) draw nothing measurable, because their inputs never toggle in the window, and the 782 cells of hold repair (``hold*``, 486 of them sg13g2_buf_1) draw 0.164 mW.

What stands out
---------------

The ten SRAMs draw 79.4 mW, a third of the block. Each is read on every cycle, and the kit's Liberty charges 49.634 pJ for a read at the typical corner, which is 7.94 mW a memory at 160 MHz. During the workload the pointing index is fixed, so every read returns the word that the weight register already holds: the 640 weight registers never toggle.

Register clock pins draw 39.1 mW, 54% of the registers' power. The 1,789 registers that hold their value throughout the window draw 12.0 mW of it: the weight registers 4.45 mW, the SRAM wrappers' data registers (``u_weight_ram.data_q``) 4.42 mW, the SRAM address registers 0.55 mW, ``u_regs.load_data`` 0.44 mW, and the other register block bits and constant bits of the canceller and the update the rest. In this figure the sign-off counts the kit's default clock-pin table on top of the conditional ones. With the kit's files as they are, the register clock pins draw 23.7 mW, so a change to register clocking moves the sign-off's figure by about 1.65 times what the kit's conditional tables alone would give.

The gradient path of the update computes on every sample while the accumulators take its result on one sample in four. L4 (1,080 row registers, 10,379 logic cells and 2,147 buffers) draws 23.4 mW and L5 6.6 mW, 30.0 mW or 12% of the block. The accumulate stage L6 adds 3.8 mW. The canceller's first stage L1 draws 12.8 mW, and the three registers that delay the beam sums for the gradient (192 flip-flops at 0.50 toggles a cycle) draw 2.2 mW.

Repair buffering accounts for 14.5 mW in 13,265 cells, mostly as the switching of the wires they drive: 4.6 mW in the update, 2.1 mW in the canceller, 1.7 mW in the tree and 6.1 mW over the ten channels. The port buffers draw 3.3 mW, nearly all of it on the converter inputs: 0.14 mW for channel 0, whose pins sit beside its column, and 0.44 to 0.51 mW for each of channels 6 to 8. The clock tree of ``clk_smp`` draws 18.8 mW before its leaf pins, 8.3 mW in buffers and 10.5 mW on its nets, and the ninth level alone 11.8 mW.

Weak points of the method
-------------------------

- The figures are the sign-off's accounting, which counts the kit's default internal power tables on top of the conditional ones. The kit's flip-flop tables suggest that the default was meant for the states that no condition covers, and read that way the block draws 225.4 mW. Which reading is right was not settled here. The Liberty copies reproduce the sign-off's weights on this layout, and a later sign-off version that changed its rule would break the match, which the 0.1% check would then show.
- Glitches are not counted, by the sign-off or here. The multiplier and compressor trees (channel products, canceller L1, update L4 and L5) are the logic most likely to glitch, so their real share is larger than these figures.
- The clock-only pass keeps every duty, so a register's clock-pin figure is the energy of a clock edge in the states that the workload leaves it in. Energy that a clock edge spends only when D differs from Q stays in the data part.
- A repair buffer's switching is the load it drives, which its driver would carry without it, so the repair buffers' row is not what removing them would save.
- A cell whose cone reaches several units goes wholly to the unit of most endpoints (1,649 cells). Spare cells and the scan outputs are kept apart from the units.
- The SRAM figures are the kit's Liberty energies at the typical corner times the read rate. No SRAM was simulated at the transistor level.
- The activity is that of one window of one test. A pointing change, a register port transfer or a different pilot rate changes it.

Not measured
------------

Power at the slow and fast corners, power in the scan test modes, power with glitches, and power during a pointing change or a register port transfer were not measured. The port-driven nets' 0.189 mW, which no figure counts, is listed but not put in a group.

How to run it again
-------------------

Run the sign-off's power check on the final layout first, with its own output folder, and wait for its SIGNOFF line. Then run ``make power-breakdown``. It takes about 45 s and writes into ``build/xpic/power_breakdown``: the Liberty copies, the instance tables of both sessions and their clock-only passes, the net and clock tables, the two session logs and ``summary.txt``. ``POWER_SIGNOFF_DIR`` names another sign-off folder, and ``POWER_DB`` and ``POWER_NETLIST`` another database and netlist.

The grouping script was seen to fail on three bad inputs: a tables folder without ``instances_kit_clock.tsv`` (``FAIL table ... is missing``), an instance table with one line repeated (``FAIL the groups' internal power 177.330087 mW is not the table's 177.330465 mW``), and the kit session's tables given as the sign-off session's (``FAIL the breakdown's total is -21.644 mW from the sign-off's power_mw, over 0.1%``). The layout session failed on a sign-off folder whose report holds no ``power_mw``, and on the placed database given in place of the final one (``FAIL 5388 pins have no activity, so the layout is not the one that the sign-off run annotated``).
