First synthesis and the channel count
=====================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) against the functional constraints, with registers kept as written, at channel counts of 8, 9 and 10. The plan counted on 8 channels and about 105,000 cells, and accepted 4 to 10 channels after this trial.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - Cells
     - Cells without buffers and ties
   * - 8
     - 83,721
     - 81,698
   * - 9
     - 89,396
     - 86,903
   * - 10
     - 95,267
     - 92,714

Each channel adds about 5,700 cells, so 105,000 cells would need between 11 and 12 channels. Ten channels come nearest, so ``CHANNELS`` is set to 10 and the planned size is corrected to the measured one. Nothing was added to reach the plan's figure. The counts above include the SRAM macros. The counts at 8 and 9 come from a sweep while the RTL was still being finished, and the count at 10 was taken again on the committed RTL (``make synth``):

.. code-block:: text

   synth: cells 94830 logic_cells 92697 sram 10
   Note: [FLOW-040] 94830 cells, 6936 of them registers, area 2126040.7; the clock of 6.25 ns
   is met with 0.09 ns to spare, by an estimate of the layout

The synthesized area is 2.126 mm2, of which the ten SRAMs take 0.934 mm2. With ideal clocks and no repair the worst clk_smp path misses by 1.17 ns, and it is the channel product stage (two 8 x 8 products summed in one cycle). The synthesis estimate with wires and repair meets the period by only 0.09 ns, so placement timing decides whether the stage must be split or the products registered alone. The worst clk_cfg path has 5.49 ns of slack.

The specification's limits carry a ceiling of 210,000 cells, twice the planned size, which is not a plan of its own. The measured count lies well under it.
