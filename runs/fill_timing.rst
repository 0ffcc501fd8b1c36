Timing with the fill in every mode
==================================

The block is delivered filled below TopMetal2 from release 1.1, but up to release 1.3 the fill was timed in the functional mode alone, and the views and sign-off's timing were of the layout without it. This record covers the runs that extended the fill check to every mode, the path that then failed and its repair, the trials of sign-off with the fill, and the views that now carry it.

The check
---------

``make fill-timing`` now times func, shift and capture at the slow and fast corners, setup and hold, with the port budgets of the functional mode, in two layout sessions: one on the final layout's own parasitics and one on the parasitics with the fill, which the finish stage extracts with the fill drawn as the wires of a grounded net (Design plan, section "Metal fill"). ``scripts/fill_timing_table.py`` compares the two, writes ``build/xpic/fill_timing/table.rst`` and fails on any negative slack with the fill, on a scene, budget or endpoint list that is missing, and on a line that it cannot read. The whole check takes about two minutes.

Release 1.3 with the fill
-------------------------

On release 1.3's layout (commit 2c3c11d's build) the check failed in both test modes. The fill raised the wire capacitance of all nets by 10.37%.

.. code-block:: text

   fill_timing: shift_slow    setup   0.057  -0.201  -0.258  NEGATIVE
   fill_timing: capture_slow  setup   0.057  -0.201  -0.258  NEGATIVE
   fill_timing: shift_slow setup slack -0.201 ns with the fill
   fill_timing: capture_slow setup slack -0.201 ns with the fill
   fill_timing: FAIL

The failing path runs from ``rst_smp_n`` through the test-mode reset bypass into the re-read flag of channel 9's weight memory (``gen_channel[9].u_weight_ram.reread_q``), under the 6.25 ns bound that the test constraints give the reset pins. After the bypass the reset fans out to all ten weight memories through weak cells on long wires: an ``sg13g2_inv_2`` drives 0.227 pF (0.247 pF with the fill) at a slew of 0.71 ns, an ``sg13g2_inv_1`` follows, and an ``sg13g2_nor4_1`` ends the path at a slew of 0.93 ns. No single wire made the loss. Each stage lost 5 to 45 ps to the fill, and the path lost 0.255 ns in all. In the functional mode the register port's read-back paths lost the most, up to 0.461 ns (``u_regs.u_handshake.readback[7]``), but they keep 0.5 ns under the same bound. Hold gained 0.011 to 0.017 ns in every mode, and no port budget went below +0.109 ns.

The fix
-------

The path is short of drive, so it was repaired where it was built, in the ECO stage on the routed database ahead of fill. The stage now judges setup at the slow corner with the route stage's wires taken 15% heavier than the corner's scale (``fill_allowance``), which covers the fill's average of 10.4%. It resized five cells up on the reset path, and placed and routed them again with every other cell locked (11 nets). A keep-away of the fill from these nets was not tried, since each of their stages lost only a little and the drivers themselves were the cause.

The same run showed that the ECO stage's final report and its figures had been timed on the route stage's parasitics whenever the stage changed the layout: a second ``read_spef`` under a name already read leaves the timing as it was. The stage now reads its new extraction under a new name and defines each scene again on it. Its report of the repaired layout moved from +0.011 ns (the allowance's figure) to +0.261 ns for functional setup, the figure that ``make fill-timing`` reads on the same database.

.. list-table:: Worst slack on the flow's extraction, in ns
   :header-rows: 1

   * - Mode and check
     - Release 1.3, drawn
     - Release 1.3, filled
     - Repaired, drawn
     - Repaired, filled
   * - func, setup, slow
     - +0.236
     - +0.177
     - +0.261
     - +0.176
   * - shift and capture, setup, slow
     - +0.057
     - -0.201
     - +0.508
     - +0.192
   * - every mode, hold, slow
     - +0.380
     - +0.391
     - +0.380
     - +0.391
   * - every mode, hold, fast
     - +0.092
     - +0.109
     - +0.093
     - +0.110

The repaired layout is that of the flow at commit 229479c, run in a scratch build, and the record and release runs of release 1.4 rebuilt the same final DEF byte for byte and gave the same table (run record "Release 1.4"). With the fill the worst test-mode path is now the re-read flag of channel 1 (+0.508 ns drawn, +0.192 ns filled), and the worst functional path is still a channel 1 product register (``cross_v_i[13]``, +0.176 ns filled). Every port budget keeps at least +0.110 ns with the fill (converter input hold at the fast corner), and the largest loss of a budget is that of the register port outputs, 0.266 ns of their +10.048 ns.

Sign-off and the fill
---------------------

Sign-off reads the final DEF and extracts it itself. Two forms of fill in the DEF of release 1.3's layout were tried, each written by a scratch layout session from the final database and the fill listing, and each run under its own ``--out`` with ``-D layout=`` pointing at a folder that held the trial DEF and the release's GDS.

.. list-table::
   :header-rows: 1

   * - Fill in the DEF
     - Sign-off's extraction, slow corner
     - Result
   * - None (release 1.3)
     - 868.341 pF of wire capacitance
     - shift and capture setup +0.123 ns
   * - DEF FILLS section, 979,707 rectangles
     - 868.341 pF, the same to the last digit
     - not extracted
   * - Special net FILL, USE GROUND, shape FILLWIRE
     - 951.717 pF (+9.6%)
     - shift and capture setup -0.1403 ns, the same reset path

.. code-block:: text

   FAIL  slack        55 of 57 items passed, 645 s
           fail setup/shift/slow_1p08V_125C: -0.1403 ns (at least 0), rst_smp_n to gen_channel[9].u_weight_ram.reread_q$_DFF_P_/D; 3 of 14678 endpoints miss, by 0.3189 ns in all

With the fill as a special net, grid, macros, antenna, routing, power and ir passed, and power read 208.36 mW against 206.19 mW without the fill. Three checks failed:

.. code-block:: text

   FAIL  placement    2 of 3 items passed, 176 s
           fail legal: check_placement: blocked layers (50174): _088818_, _088823_ and 50172 more
   FAIL  lvs          9 of 10 items passed, 1600 s
           fail gds/wires: 976856 shapes of the database are missing from the GDS: Metal1 at (1057.71, 9.46), ...
   FAIL  drc          2 of 3 items passed, 1744 s
           fail gds/wires: 976856 shapes of the database are missing from the GDS: ...

The placement check failed the same way with the Metal1 fill left out of the DEF. The wire check wants every shape of the database on the drawing layer of the GDS, while the GDS holds the fill on the kit's fill datatype, where the kit's filler and density rules read it. The DEF writer also refuses a special wire that is odd in both width and height, so 59,755 of the rectangles were made 1 nm narrower for the trial. Sign-off therefore cannot time the filled block without the fill moving to the drawing layers, and its timing stays that of the layout without fill. ``make fill-timing`` is the check of the filled block in every mode.

Views with the fill
-------------------

The views are now written from the extraction with the fill: the SPEF of both corners and the Liberty of func, shift and capture at both corners. ``make abstract-trial`` compares every port arc of them with the filled layout's own timing. On the repaired layout of the scratch build every mode passed at both corners, the worst arc within 3.4 ps at the slow corner and 2.9 ps at the fast one (``cfg_req`` setup).

A session a corner
------------------

The check first timed both corners in one session, as the ECO stage does. Its port figures without the fill then differed from those of ``make port-slack`` by up to 0.08 ns (demodulator output setup at the slow corner, +1.117 against +1.197 ns). A session that held the slow corner alone gave +1.197 ns: the port delays count from the register nearest the mean clock arrival, and with both corners loaded that register is chosen at one corner for both. The check now runs a session a corner (commit b36ec09). On release 1.4's layout its figures without the fill equal those of ``make port-slack``, its worst slacks by mode and corner are unchanged but for the functional and test-mode hold with the fill at the fast corner (+0.109 ns, from +0.110 ns), and the worst port budget with the fill is the converter inputs' hold at the fast corner, +0.109 ns. The demodulator outputs lose the most of their setup to the fill, 0.199 ns of +1.197 ns. The ECO stage still times both corners in one session, so its port figures at one corner can be off by as much.

Bad inputs
----------

The check's first run, on release 1.3's layout, is the failure above. In its form of a session a corner it was run once more with the functional constraints and a setup uncertainty of 0.40 ns in place of 0.19 ns (``FILL_SDC``), on release 1.4's layout, and failed as it should:

.. code-block:: text

   fill_timing: func_slow     setup   0.051  -0.034  -0.084  NEGATIVE
   fill_timing: func_slow setup slack -0.034 ns with the fill
   fill_timing: FAIL

What was not checked
--------------------

- The fill was extracted as grounded metal only, which bounds setup from above. Hold is bounded from below by the layout without fill, which the check also times, but no floating extraction was run.
- The allowance of 15% is a mean, and single nets gain more. The ECO stage does not see the fill itself. ``make fill-timing`` judges the filled layout after it.
- The sign-off trials ran on release 1.3's layout, not on the repaired one.
