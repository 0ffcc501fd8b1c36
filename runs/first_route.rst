First routed layout
===================

The full flow ran with ``make views`` at four layout threads, from synthesis through the clock tree, routing, fill, the GDS and the views, on the design of commit 874a203 with the port buffers added afterwards (the placement change recorded in the run record "First full sign-off"). The whole chain takes about six minutes. Slacks are read by the flow with extracted parasitics, the capacitance 12% up at the slow corner and 12% down at the fast one, 5% derate and the specification's uncertainty.

.. image:: layout.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS, slow (ns)
     - Hold WNS, fast (ns)
     - Hold WNS, slow (ns)
     - Overflow
     - Router markers
   * - Placement, ideal clocks
     - -0.15
     - not read
     - not read
     -
     -
   * - Clock tree and repair
     - +0.523
     - +0.150
     - +0.406
     -
     -
   * - Global route
     - +0.398
     -
     - +0.277
     - 0
     -
   * - Detailed route
     - +0.381
     - +0.086
     - +0.322
     - 0
     - 0, and 0 antenna violations

The tree of ``clk_smp`` has 1,173 buffers in 11 levels, and the tree of ``clk_cfg`` 27. The SRAM clocks lead the mean arrival at the registers by 0.798 to 0.860 ns at the slow corner and by 0.341 to 0.399 ns at the fast corner. Hold into the SRAM inputs took 707 sg13g2_dlygate4sd3_1 cells, about one for each input, half the plan's estimate, because the early SRAM clock already covers part of the hold time. Repair added 2,054 buffers for setup and 670 for hold. The cell area after the tree is 1.444 mm2 without the SRAMs, and utilization over the notched core is 67.1% at the end.

Decisions
---------

- The two notch-face pins first left two router markers, zero-width shorts between each pin and the notch, which the router counts as an obstruction. The pins now stand one Metal2 spacing above the face.
- The global-route layer adjustments are 0.4, 0.35, 0 and 0 on Metal2 to Metal5. The closing notes' 0.65, 0.5 and 0.15 left 147 overflow tracks at the notch's inner corner.
- The tree builder's buffer distance is 1000 um. At 160 um it built a tree 34 levels and 3 ns deep.
- Setup repair keeps every buffer, so the port buffers stay at the pins. Hold repair still resizes some of them into delay cells, which remain buffers.

Open
----

The stricter antenna deck of the kit was not run on the GDS, and the input diodes beside each port are not checked by it.
