Metal fill and density
======================

Release 1.0 had no metal fill, and the kit's density rules had never run on it. This record covers the runs that decided how the block is filled, what the density rules then say, and what the fill does to the timing.

Density without fill
--------------------

The kit's density deck was run by hand on the final GDS of release 1.0, with the switches that sign-off uses. It took 1,420 s on one core. The GDS then had no boundary shape, so the deck measured over the bounding box, 3,897,616 um2, notch included.

.. code-block:: text

   Activ      Density % = 32.93%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 20.41%  [Min = 15.00%]
   Metal1     Density % = 27.75%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 15.34%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 17.82%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 20.08%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 10.74%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 12.39%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

It flagged the global minimum of every metal (M1.j to M5.j, TM1.c, TM2.c) and of Activ (AFil.g), one 800 um window of Activ (AFil.g2), and 65 windows of Metal1 to Metal5 under the local minimum of 25% (M1Fil.h to M5Fil.h). The Activ window and the Metal1 windows lie over the notch, which the bounding box counts as empty area.

The kit's fill alone
--------------------

The kit's fill procedures need a seal ring, so they were run on a copy with a frame on the seal ring layer 1.5 um inside the notched outline, TopMetal2 marked as no-fill, and the SRAMs marked as no-fill below Metal5. The metal and TopMetal procedures took 499 s. Their squares added little below TopMetal1, because they stand on one fixed grid and only the grid points with a free square around them get one.

.. list-table::
   :header-rows: 1

   * - Layer
     - Added by the kit's fill, of the notched outline
   * - Metal1
     - 0.7%
   * - Metal2
     - 6.4%
   * - Metal3
     - 4.8%
   * - Metal4
     - 5.0%
   * - Metal5
     - 8.9%
   * - TopMetal1
     - 18.0%

The open space, 0.42 um from every drawn shape of each layer, was measured on the same GDS: 35.5% of the outline on Metal2 could take a 1 um square, 35.1% on Metal3, 42.3% on Metal4 and 60.8% on Metal5. So the rule can be met by filling more of that space, and the kit's procedures leave it empty.

The kit's Activ and GatPoly procedure was first run on the whole layout. It reads every device shape, the SRAM arrays too, and was stopped after 9 minutes at 12.4 GB. It now runs on a copy that holds only the frame and a no-fill box 1.1 um larger than each cell, and took 8 s.

The second pass
---------------

Three forms of a second pass were tried on the layout of release 1.0, each after the kit's fill.

.. list-table::
   :header-rows: 1

   * - Second pass
     - Metal1
     - Metal2
     - Metal3
     - Metal4
     - Metal5
   * - Squares of 4, 2 and 1 um, 0.6 um apart, aligned to each open region
     - 34.9%
     - 26.8%
     - 28.0%
     - 31.9%
     - 29.8%
   * - The open space cut by 0.6 um slots on a 5 um grid (Metal5 1 um slots on 3 um)
     - not run
     - 34.1%
     - not run
     - not run
     - 33.6%
   * - The open space cut by 0.42 um slots on a 5 um grid (Metal5 0.6 um slots on 4 um)
     - 46.0%
     - 36.7%
     - 42.0%
     - 44.0%
     - 46.0%

The last form keeps 0.42 um from drawn metal and from the kit's squares (MFil.c and MFil.b), no piece wider than 4.58 um (MFil.a2 allows 5), and drops every piece under 1 um wide (MFil.a1) and any piece that comes closer than 0.42 um to another. Only it meets the global minimum of 35% on every layer, and it was kept. It stays under the global maximum of 60% on every layer.

On the layout of release 1.1, with the spare cells, the finish stage gave these densities over the notched outline. The whole stage, with the kit's fill, took about 18 minutes at one core for the kit's part and five at once for the second pass.

.. code-block:: text

   fill: Metal1: 5922 squares from the kit's fill, 72677 pieces from the second pass, density 30.0% drawn, 46.0% filled
   fill: Metal2: 50660 squares from the kit's fill, 87482 pieces from the second pass, density 16.2% drawn, 36.9% filled
   fill: Metal3: 35612 squares from the kit's fill, 84149 pieces from the second pass, density 19.0% drawn, 42.1% filled
   fill: Metal4: 37045 squares from the kit's fill, 72609 pieces from the second pass, density 21.7% drawn, 44.1% filled
   fill: Metal5: 82454 squares from the kit's fill, 149560 pieces from the second pass, density 11.6% drawn, 46.0% filled

The finish stage also draws the notched outline on the boundary layer, so that the density rules measure over the block and not over its bounding box.

Timing with the fill
--------------------

No installed extractor reads the fill from the GDS, so ``make fill-timing`` draws the fill shapes (973,909 rectangles on Metal1 to Metal5 and TopMetal1) into a copy of the final database as the wires of one grounded net and extracts it with the same rules as the ECO stage. The extractor counts coupling to that net as capacitance to ground, which bounds the load of floating fill from above. The functional mode is then timed with and without the fill, a session a corner.

.. code-block:: text

   fill_timing: wire capacitance of all nets 891.8 pF drawn, 983.2 pF with the fill (+10.24%)
   fill_timing: setup at the slow corner, WNS 0.325 ns drawn, 0.146 ns with the fill (-0.179 ns)
   fill_timing: hold at the fast corner, WNS 0.096 ns drawn, 0.109 ns with the fill (+0.013 ns)

.. list-table::
   :header-rows: 1

   * - Setup endpoint, slow corner
     - Without fill (ns)
     - With fill (ns)
     - Change (ns)
   * - gen_channel[9].u_channel.cross_h_q[15]
     - +0.325
     - +0.146
     - -0.179
   * - gen_channel[5].u_channel.co_h_q[13]
     - +0.348
     - +0.312
     - -0.036
   * - gen_channel[0].u_channel.cross_h_i[14]
     - +0.358
     - +0.326
     - -0.032
   * - gen_channel[9].u_channel.co_v_i[12]
     - +0.365
     - +0.289
     - -0.076
   * - gen_channel[9].u_channel.cross_h_q[16]
     - +0.379
     - +0.188
     - -0.190

On the worst path the launch clock arrived 0.10 ns later with the fill and the capture clock 0.08 ns later, so the clock cost 0.02 ns. The rest, 0.16 ns, is in the data path, a chain of single-drive XNOR gates through the channel's complex product whose wires pick up the most fill. The register-port read-back paths under the 6.25 ns crossing bound lost 0.23 to 0.35 ns but kept more than 0.5 ns. Slack stays positive with the fill counted, so the fill's keep-away was left at the kit's 0.42 um and no repair was made. The integration notes give the difference to the chip team.

These are the flow's own slack figures, on the flow's extraction. Sign-off extracts the routed database itself and reads no fill. On the same layout it gave +0.520 ns of functional setup slack where the flow read +0.325 ns.

Density at sign-off
-------------------

With ``density = true`` under ``[decks]``, ``signoff run signoff/xpic.toml --only drc`` ran on the filled GDS of the layout of release 1.1 (commit 5bee45b's flow, with the spare cells). The main rules and the fill rules passed with no marker. The density deck now measured over the boundary shape, 3,638,367 um2, and ran beside the main rules, 2,348 s for the whole check.

.. code-block:: text

   Activ      Density % = 36.05%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 22.12%  [Min = 15.00%]
   Metal1     Density % = 45.99%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 36.85%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 42.08%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 44.06%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 46.00%  [Min = 35.00%,  Max = 60.00%]
   TopMetal1  Density % = 31.27%  [Min = 25.00%,  Max = 70.00%]
   TopMetal2  Density % =  0.00%  [Min = 25.00%,  Max = 70.00%]

   FAIL  drc          3 of 6 items passed, 2348 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 400.00) in xpic
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in xpic
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1058.64, 920.43) in xpic

Every global rule but TopMetal2's now passes. TM2.c reads 0% because TopMetal2 belongs to the chip and the block leaves it empty. Only the chip's straps and fill over the block can meet a global TopMetal2 density, so the rule is listed in signoff/pending as a fault of running the chip's rule on the block, and ``make tm2-free`` checks in its place that the block holds no TopMetal2 shape.

The two window markers lie on the window (0, 0) to (800, 800), which holds the notch. The deck's report of that same window reads, for Activ, ``window_area_um2 380751.270``, ``ratio_percent 35.347`` and ``gap_percent 0.000 (below limit)``, and for Metal2 ``ratio_percent 36.759``: measured over the window's part inside the boundary, both are above 25%. The marker comes from the window check, which counts the notch outside the boundary as empty area (134,583 um2 of Activ over the whole 640,000 um2 is 21.0%). At the chip the notch holds the clock synthesizer, whose own layers count in that window. The block cannot raise these figures itself, since front-end fill may not lie over its cells and three quarters of its Metal2 there is already fill. Both rules are listed in signoff/pending as faults of the tool, and ``make notch-windows`` stands in: it measures Activ and Metal1 to Metal5, drawn, fill and mask shapes less slits as the deck counts them, over the block's part of every 800 um window on a 400 um step that reaches into the notch, and fails under 25%. On the final GDS it passed every window in 200 s, with Activ at 35.1 to 38.5% and Metal2 at 31.2 to 37.5%. On the merged GDS before fill it failed 18 of the 24 window figures (Metal2 8.4% in the window above), and the planted fault ``metal2_fill_stripped`` makes it fail the same way.

Bad inputs
----------

``make fill-timing`` was run once with the functional constraints and a setup uncertainty of 0.40 ns in place of 0.19 ns (``FILL_SDC``). It failed as it should.

.. code-block:: text

   fill_timing: setup at the slow corner, WNS 0.115 ns drawn, -0.064 ns with the fill (-0.179 ns)
   fill_timing: FAIL, setup slack is negative with the fill

``make tm2-free`` fails on the planted fault ``tm2_shape_added``, which draws two TopMetal2 lines into the final GDS. The fault is one of the sign-off configuration's planted faults.

What was not checked
--------------------

- The fill was not extracted as floating metal, only as grounded, which overstates its load.
- The timing views and SPEF handed to the chip come from the extraction without fill.
- The kit's extra DRC rules were not run on the filled GDS here. A later run on the same layout passed them (run record "DRC with the kit's extra rules").
