Spare reach trial
=================

The trial shows that a spare of release 1.1 can be wired into the logic around it by a change of metal and vias alone. It ran as ``make spare-trial`` on commit 4641bf6, on the final database of the layout of e05fab5 (run record "Spare cells"). The script copies nothing over the build's own files. It reads build/xpic/layout/final.odb, locks every placed cell, and writes its result to build/xpic/spare_trial/trial.odb, which nothing else reads. The released layout keeps every spare unused.

Each of three spares is put between a register and the load of that register nearest to the spare, one spare at a time. The script clears the spare's dont_touch, moves its data input from the tie net onto the register's output, gives the spare's output a new net and moves the load onto it. It then removes the wires of every net it touched and routes them again with ``global_route -start_incremental`` and ``-end_incremental`` and ``detailed_route``. A spare counts as reached when every touched net with two or more pins has wires and the router reports no marker. After the last spare, the master, location, orientation, placement status and pin connections of every cell are compared with their state before the trial.

.. list-table::
   :header-rows: 1
   :widths: 14 22 34 30

   * - Region
     - Spare
     - Change
     - Nets
   * - Channel column 3, band
     - ``spare_column3_band_inv_1``
     - Inverts product bit ``cross_h_i[0]`` of channel 3 at one load (``_097804_/A``, 48 um from the spare)
     - Register output, tie net, new output net
   * - Beam-sum tree
     - ``spare_tree_nand2_1``
     - Gates ``g_part[1].sum_q[21]`` with ``valid_q[0]`` at one load (``_100249_/A``, 101 um away)
     - Register output, valid net, tie net, new output net
   * - Register block
     - ``spare_regs_flop_cfg_1``
     - Delays read-back bit ``cfg_rdata[8]`` by one ``clk_cfg`` cycle at one load (``_089327_/A2``, 32 um away), reset with the register it follows
     - Register output, reset net, tie net, new output net

Results
-------

.. code-block:: text

   spare_trial: 220844 placed cells locked, the rest already fixed
   spare_trial: column reached, 3 nets routed again, 0 unrouted, 0 router markers, 6.2 s
   spare_trial: tree reached, 4 nets routed again, 0 unrouted, 0 router markers, 1.5 s
   spare_trial: regs reached, 4 nets routed again, 0 unrouted, 0 router markers, 1.6 s
   spare_trial: 224206 cells compared, 6 with pins reconnected, 0 other changes
   spare_trial: 0 antenna violations
   SPARE TRIAL PASS

.. list-table::
   :header-rows: 1

   * - Spare
     - Reached
     - Router markers
     - Wire added (um)
     - Time (s)
   * - ``spare_column3_band_inv_1``
     - yes
     - 0
     - not measured (first route of the session)
     - 6.2
   * - ``spare_tree_nand2_1``
     - yes
     - 0
     - 206
     - 1.5
   * - ``spare_regs_flop_cfg_1``
     - yes
     - 0
     - 94
     - 1.6

The first spare's time includes the router's start on the whole database (5.0 s of its detailed route). The wire added is the router's total wire length after each spare less that after the one before it. The six cells whose pins changed are the three spares and their three loads. No cell was added, removed, resized, moved, turned or freed.

Failure on a bad input
----------------------

The same target, given a spare name that the plan does not make (``make spare-trial SPARE_TRIAL_SPARES="spare_column3_band_inv_9 spare_tree_nand2_1 spare_regs_flop_cfg_1"``), failed and exited non-zero:

.. code-block:: text

   spare_trial: FAIL column: no spare named spare_column3_band_inv_9
   SPARE column  spare_column3_band_inv_9 no such spare nets - markers - seconds -
   SPARE tree    spare_tree_nand2_1       reached      nets 4 markers 0 seconds 6.163
   SPARE regs    spare_regs_flop_cfg_1    reached      nets 4 markers 0 seconds 1.646
   SPARE TRIAL FAIL
   spare-trial: FAIL (log in build/xpic/spare_trial)

The comparison after the trial was then given a moved cell. With ``TRIAL_MOVE=_097805_ make spare-trial``, the script shifts that XOR gate, which none of the edits touches, by one site after the last spare is routed. The three spares were still reached, and the comparison failed the trial:

.. code-block:: text

   spare_trial: _097805_ moved by one site, as TRIAL_MOVE asks
   spare_trial: FAIL _097805_ changed from sg13g2_xor2_1 at 637440 824040 MX PLACED to sg13g2_xor2_1 at 637920 824040 MX PLACED
   spare_trial: 224206 cells compared, 6 with pins reconnected, 1 other changes
   SPARE TRIAL FAIL
   spare-trial: FAIL (log in build/xpic/spare_trial)

Run again without the variable on the same database, the trial passed with the same figures as above (6.2, 1.5 and 1.4 s).

Not checked
-----------

The trial judges reach and the router's own markers. It runs no timing on the changed paths, no extraction, and no DRC or LVS of a GDS streamed from the trial database. The three changes were chosen to exercise routing, not to fix a fault, and none of them is equivalent to the RTL.
