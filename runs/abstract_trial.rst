Abstract trial
==============

``make views`` and ``make abstract-trial`` ran at four layout threads on the layout of the second full sign-off (the design of commit 7f4ef10, whose ``final.def`` is the one that sign-off read). The views take about a minute and a half in six sessions, and the trial under a minute in eight. The trial ran again on the released layout, and that run is recorded in its own section below (Released layout). The trial reads the abstract and the Liberty views as the chip reads them. It places the block in a die of 2277.60 x 2003.40 um with rows all round, puts one sg13g2_buf_1 six microns outside each signal pin, probes the notch and the inside of the outline with one cell each, and routes globally and in detail from the cells to the pins on Metal2 to Metal5. It solves the block's supply grid at the typical corner fed only where the chip's TopMetal2 straps would cross the TopMetal1 stripes, every 200 um, against a feed every 10 um that stands for the whole stripe. It then times the handed-over netlist with each corner's SPEF and the handed-over functional constraints, one corner a session, and compares every port arc of that corner's model with the timed paths. The test modes' constraints are read back at both corners.

The verdict is FAIL, on the two notch-face pins alone:

.. code-block:: text

   abstract_trial: FAIL 2 signal pins have no shape on the outline: clk_smp (0.220 um inside), rst_smp_n (0.220 um inside)
   abstract_trial: pass every obstruction lies inside the outline
   abstract_trial: pass Metal5 is blocked over the block beyond 6.0 um of its pins
   abstract_trial: pass TopMetal2 is free over the block
   abstract_trial: pass 477 pin cells placed legally outside the outline
   abstract_trial: pass a cell at (291.84, 385.56) in the notch is legal
   abstract_trial: pass a cell at (1668.0, 1459.08) inside the outline is refused: DPL-0033
   abstract_trial: pass the legalizer moves the probe out of the outline to (1668.0, 1920.24)
   abstract_trial: pass the global route reaches all 477 pins from outside, 2 of them from inside the notch
   abstract_trial: pass the detailed route enters every pin with no violation
   abstract_trial: pass the rule check of the chip finds no violation
   abstract_supply: VDD drop rises by 3.2% with straps every 200 um
   abstract_supply: VSS drop rises by 3.6% with straps every 200 um
   ABSTRACT SUPPLY PASS: straps every 200 um keep the block's drop within 10% of a full feed
   abstract_timing: 1820 port arcs compared, worst difference 0.0065 ns (dem_data[0] rising_edge late cell_rise to clk_smp)
   ABSTRACT TIMING PASS: slow corner, 1820 port arcs within 10 ps of the layout
   abstract_timing: 1820 port arcs compared, worst difference 0.0020 ns (dem_data[0] rising_edge early cell_rise to clk_smp)
   ABSTRACT TIMING PASS: fast corner, 1820 port arcs within 10 ps of the layout

The two pins stand one Metal2 spacing above the notch's north face, as the first routed layout left them. The chip's router still reaches both from inside the notch, in the global and the detailed route, but the abstract does not put them on its outline. They are being moved onto the face. A copy of the abstract with only those two pin shapes lowered onto the face (y from 612.36) passed every check of the outline, placement, route and supply parts, so the trial is expected to pass on the moved layout with nothing else changed.

Disagreements found and fixed
-----------------------------

The abstract blocked the notch. The abstract writer covers the whole die box with its merged obstructions, and the view script removed only the rectangles that matched the notch exactly. 123 obstructions on Metal2 to TopMetal1 still reached into the notch (the first on Metal2 from (0, 0) to (423.36, 460.175)), so a chip router would have kept its wires out of the space that belongs to the sampling clock synthesizer. The view script now cuts every obstruction back to the notched outline. The placement probe did not see the fault, because the legalizer reads the OVERLAP polygon, so the trial checks the obstructions directly.

The abstract also left gaps over the block. The writer grows the block's shapes until they merge, which covered Metal5 over only 62% of the outline and Metal2 to Metal4 over 83 to 86%, so the chip's router could have run its own wires between the block's shapes on the layers that belong to the block. The view script now blocks each signal layer, Metal2 to Metal5, over the whole outline, except within 5 um of that layer's pins, where the writer's shapes are kept so that the way in from the edge stays as the writer found it. The trial checks that every part of the outline farther than 6 um from a pin is blocked on those layers, and that TopMetal2 carries no obstruction. The global and detailed routes reached every pin as before. A first version blocked Metal1 to the outline as well, and the legalizer then set the inside probe in the row that abuts the block's north edge, whose Metal1 rail touched the obstruction. The router leaves such faults out of its count, so the trial now runs the rule check over the whole chip, and Metal1 keeps the writer's shapes, which stop at the core.

Only the functional constraints were handed over, as a copy of the source. That source calls a helper of the sign-off installation for the mean clock arrival and, in the test modes, sources another constraints file. Each mode is now read on the routed block with both corners loaded and written out resolved, with the port delays counted from the register nearest the mean arrival at both corners. The constraints writer named the slow library in every ``set_driving_cell``, which would have put the slow driver into fast-corner timing, so the library is dropped and each corner takes its own sg13g2_buf_2.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After
   * - Obstructions reaching into the notch
     - 123
     - 0
   * - Open area over the block on Metal5, farther than 6 um from its pins
     - 1.398 mm2
     - 0
   * - Open area over the block on Metal2, Metal3 and Metal4
     - 0.568, 0.610 and 0.512 mm2
     - 0
   * - Constraint files handed over
     - 1 (func), needs the sign-off installation
     - 3 (func, shift, capture), each read back alone at both corners
   * - Driving cell library in the constraints
     - none named (copy of the source)
     - none named, taken from the corner
   * - Liberty written from
     - the source constraints
     - the handed-over functional constraints, without drivers

A clean clone of this branch, before the obstruction fill, built the views with ``make views`` in about nine minutes from synthesis on, and its ``final.def`` is byte for byte the one that sign-off read.

Figures
-------

Clock figures are taken at the clock pin with zero slew, as the Liberty model is, and each register's arrival midway between early and late. Sign-off gives later figures (1.777 ns and 0.784 ns for ``clk_smp``) because it times the clock pin behind the specified sg13g2_buf_2 driver.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - ``clk_smp`` mean insertion at 6,848 registers (ns)
     - 1.612
     - 0.671
   * - ``clk_smp`` spread at the registers (ns)
     - 1.531 to 1.700
     - 0.636 to 0.695
   * - ``clk_smp`` at the 10 SRAMs, lead over the mean (ns)
     - 0.832 to 0.868
     - 0.331 to 0.360
   * - ``clk_cfg`` mean insertion at 88 registers (ns)
     - 0.588
     - 0.245
   * - ``clk_cfg`` spread at the registers (ns)
     - 0.583 to 0.592
     - 0.240 to 0.249
   * - Model clock tree path of ``clk_smp``, min and max (ns)
     - 0.702, 1.802
     - 0.293, 0.740
   * - Worst arc difference, model against layout (ns)
     - 0.0065
     - 0.0020
   * - Setup WNS, func, handed-over views (ns)
     - +0.381
     - +2.491
   * - Hold WNS, func, handed-over views (ns)
     - +0.322
     - +0.084
   * - Hold WNS, shift and capture, handed-over views (ns)
     - +0.083
     - -0.015

The supply is solved at the flow's default activity, 0.754 W in all, about three times the workload's power in sign-off, so its absolute drops (24.47 mV on VDD and 25.00 mV on VSS fed every 10 um) are not the block's figure. Their rise with the strap pitch is what the integration notes take.

.. list-table::
   :header-rows: 1

   * - Strap pitch (um)
     - Worst drop, VDD (mV)
     - Worst drop, VSS (mV)
     - Rise over a full feed
   * - 10 (full feed)
     - 24.47
     - 25.00
     -
   * - 200
     - 25.26
     - 25.90
     - 3.2% and 3.6%
   * - 400
     - 28.77
     - 28.59
     - 17.6% and 14.3%
   * - 800
     - 35.16
     - 36.84
     - 43.7% and 47.3%

The model's setup and hold arcs carry the 5% derate of the constraints, and its delay arcs do not, so the trial multiplies the clock-to-output and clock tree delays by 1.05 late and 0.95 early before comparing. An output's delay table is indexed by the total net capacitance, and the pin's own capacitance in the model is the block's wire to the port, so the trial looks outputs up at 20 fF plus that capacitance, as a timer does at the chip.

Until release 1.3 the trial's reader of the model took a bus's own capacitance, which the writer gives after the last pin of the bus before it, for that pin's capacitance. The last pin of each bus was therefore looked up at 20 fF alone. In release 1.2 this was 1.7 fF short on ``cfg_rdata[0]``, within the bound, but in release 1.3 it was 17.0 fF short, and the trial failed that pin's four clock-to-output arcs by up to 50 ps at the slow corner. The reader now stops taking capacitances at a bus, bundle or cell line. On release 1.3's views it then passed every mode at both corners, with a worst difference of 4.8 ps, and a copy of the slow model with that pin's capacitance set to zero failed with the old figures (Bad inputs).

Bad inputs
----------

Each bad input was given to ``make abstract-trial`` through ``TRIAL_LEF``, ``TRIAL_LIB`` or ``TRIAL_STRAP_PITCH``, and each failed.

.. list-table::
   :header-rows: 1

   * - Input
     - What the trial reported
   * - Abstract with ``dem_data[0]`` moved 2 um inside the east edge
     - ``FAIL 3 signal pins have no shape on the outline: ... dem_data[0] (2.000 um inside) ...``
   * - Abstract as the earlier view script wrote it
     - ``FAIL 123 obstructions reach outside the outline, first Metal2 (0.0 0.0 423.36 460.175)``
   * - Abstract with the notch cut free but the writer's gaps left over the block
     - ``FAIL Metal5 leaves 1397829 um2 open over the block, farther than 6 um from its pins``, and the same on Metal2 to Metal4
   * - Abstract with Metal1 blocked to the outline
     - ``FAIL the rule check of the chip finds 1 violations``, a Metal1 short of the probe at the north edge
   * - Slow model with the setup of ``adc_data[0]`` at zero slew 100 ps later
     - ``FAIL adc_data[0] setup_rising late rise_constraint to clk_smp: model -0.5118 ns, layout -0.6118 ns``
   * - Slow model given as the fast view, as a session with both corners loaded would write it
     - 1,792 arcs failed, the first ``adc_valid hold_rising ... model 0.7987 ns, layout 0.3921 ns``
   * - Straps every 400 um (``TRIAL_STRAP_PITCH=400``)
     - ``ABSTRACT SUPPLY FAIL: straps every 400 um``, the drop up 17.6% on VDD
   * - Release 1.3's slow model with the pin capacitance of ``cfg_rdata[0]`` set from 17.0 fF to zero (run on release 1.3's views, func mode, slow corner)
     - ``FAIL cfg_rdata[0] rising_edge late cell_rise to clk_cfg: model 2.2321 ns, layout 2.2823 ns``, and three more arcs of that pin

Not checked
-----------

- The reset and scan inputs are bounded in the constraints by a maximum delay without clock latency. The model writes those paths as setup arcs against a clock, and the trial lists them as not compared (``rst_cfg_n``, ``rst_smp_n``, ``scan_in[7:0]``).
- The handed-over views carry the flow's own parasitics, and their slacks differ from sign-off's extraction: +0.381 against +0.511 ns of setup at the slow corner, +0.084 against +0.122 ns of hold at the fast corner. In shift and capture the hold of ``scan_in[2]`` into the first flip-flop of its chain reads -0.015 ns at the fast corner, where sign-off read +0.0045 ns with its own parasitics and a reference register chosen at that corner alone. The integration notes ask the chip for hold margin on the scan inputs.
- The supplies are not connected in the placement and route part of the trial, and the chip's TopMetal2 straps are not drawn. The supply part feeds the TopMetal1 stripes directly at the crossings, so the TopVia2 cuts of the chip are left out, and it runs at the default activity rather than the workload's.

Released layout
---------------

A fresh clone of commit ff4061a, the release, ran ``make signoff``, ``make views`` and ``make abstract-trial`` in turn from an empty build folder, at four layout threads (Release 1.0). The trial took 22 s on the views that ``make signoff`` had built. This layout has the notch pins on the face, hold repaired in every mode and a new placement (Notch pins on the face, and Hold in every mode, and the ECO stage). The verdict is PASS in every part:

.. code-block:: text

   abstract_trial: pass 477 signal pins lie on the outline
   abstract_trial: pass every obstruction lies inside the outline
   abstract_trial: pass Metal5 is blocked over the block beyond 6.0 um of its pins
   abstract_trial: pass TopMetal2 is free over the block
   abstract_trial: pass a cell at (291.84, 385.56) in the notch is legal
   abstract_trial: pass the global route reaches all 477 pins from outside, 2 of them from inside the notch
   abstract_trial: pass the detailed route enters every pin with no violation
   abstract_trial: pass the rule check of the chip finds no violation
   ABSTRACT TRIAL PASS: outline, placement and route
   abstract_supply: VDD drop rises by 2.3% with straps every 200 um
   abstract_supply: VSS drop rises by 3.5% with straps every 200 um
   ABSTRACT SUPPLY PASS: straps every 200 um keep the block's drop within 10% of a full feed
   abstract_timing: 1820 port arcs compared, worst difference 0.0041 ns (cfg_rdata[0] rising_edge late cell_rise to clk_cfg)
   ABSTRACT TIMING PASS: slow corner, 1820 port arcs within 10 ps of the layout
   abstract_timing: shift mode, slow corner, setup WNS 0.168 ns, hold WNS 0.274 ns, 2 clocks
   abstract_timing: 1820 port arcs compared, worst difference 0.0013 ns (cfg_rdata[0] rising_edge early cell_rise to clk_cfg)
   ABSTRACT TIMING PASS: fast corner, 1820 port arcs within 10 ps of the layout
   abstract_timing: shift mode, fast corner, setup WNS 3.932 ns, hold WNS 0.085 ns, 2 clocks
   ABSTRACT TIMING PASS: shift constraints read back at the fast corner
   abstract_timing: capture mode, fast corner, setup WNS 3.932 ns, hold WNS 0.085 ns, 2 clocks
   ABSTRACT TIMING PASS: capture constraints read back at the fast corner
   abstract-trial: PASS

The two notch pins now start at the face (211.58 612.36 211.78 613.08 for ``clk_smp``), so the one failure of the earlier run is gone, and no other part changed its verdict. The figures moved with the new placement and clock tree. The functional WNS of the views is not printed by the trial, so it was read in a separate timing session on the same views and SPEF with the handed-over functional constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout of 7f4ef10
     - Released layout
   * - Signal pins on the outline
     - 475 of 477
     - 477 of 477
   * - ``clk_smp`` mean insertion at 6,848 registers, slow and fast (ns)
     - 1.612, 0.671
     - 1.683, 0.688
   * - ``clk_smp`` spread at the registers, slow (ns)
     - 1.531 to 1.700
     - 1.624 to 1.780
   * - ``clk_smp`` spread at the registers, fast (ns)
     - 0.636 to 0.695
     - 0.654 to 0.710
   * - ``clk_smp`` at the 10 SRAMs, lead over the mean, slow and fast (ns)
     - 0.832 to 0.868, 0.331 to 0.360
     - 0.832 to 0.864, 0.336 to 0.360
   * - ``clk_cfg`` mean insertion at 88 registers, slow and fast (ns)
     - 0.588, 0.245
     - 0.596, 0.249
   * - Model clock tree path of ``clk_smp``, min and max, slow (ns)
     - 0.702, 1.802
     - 0.774, 1.885
   * - Model clock tree path of ``clk_smp``, min and max, fast (ns)
     - 0.293, 0.740
     - 0.309, 0.755
   * - Worst arc difference, model against layout, slow and fast (ns)
     - 0.0065, 0.0020
     - 0.0041, 0.0013
   * - Setup WNS, func, views, slow and fast (ns)
     - +0.381, +2.491
     - +0.226, +2.489 (separate session)
   * - Hold WNS, func, views, slow and fast (ns)
     - +0.322, +0.084
     - +0.274, +0.085 (separate session)
   * - Hold WNS, shift and capture, views, slow and fast (ns)
     - +0.083, -0.015
     - +0.274, +0.085
   * - Worst drop fed every 10 um, VDD and VSS, default activity (mV)
     - 24.47, 25.00 (0.754 W)
     - 29.01, 25.11 (0.753 W)
   * - Worst drop with straps every 200 um, VDD and VSS (mV)
     - 25.26, 25.90
     - 29.68, 25.99
   * - Rise of the drop with straps every 200 um, VDD and VSS
     - 3.2%, 3.6%
     - 2.3%, 3.5%

The scan inputs no longer miss hold on the views. The same timing session puts the worst of them at +0.099 ns at the fast corner (``scan_in[1]`` into ``gen_channel[3].u_channel.sample_q[31]``, through its sg13g2_buf_1 port buffer), and sign-off reads that path at +0.124 ns. The views' worst hold in the test modes, +0.085 ns, is on a weight register inside the block. The integration notes therefore no longer ask the chip for extra hold margin on the scan inputs.

The VDD drop of a full feed rose by 4.5 mV at the default activity with the new placement, and the VSS drop by 0.1 mV. These absolute drops are not the block's figure, which sign-off gives at the workload's power (0.125% on VDD and 0.205% on VSS in the release run).

Not checked on the released layout
----------------------------------

- The supply part solved the 200-um pitch alone. The 400-um and 800-um figures above, and the strap-pitch bad input, are those of the earlier layout, whose TopMetal1 stripes are the same.
- None of the bad inputs above was given to the trial again on the released views.
- The reset and scan inputs are bounded by a maximum delay and are not compared, as before (``rst_cfg_n``, ``rst_smp_n``, ``scan_in[7:0]``).
- The views carry the flow's own parasitics. Their slacks stay below sign-off's at the slow corner in func (+0.226 against +0.472 ns of setup) and at the fast corner (+0.085 against +0.123 ns of hold).
- The supplies are not connected in the placement and route part, the chip's TopMetal2 straps and TopVia2 cuts are not drawn, and the supply part runs at the default activity, as before.
