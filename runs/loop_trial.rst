Loop trial at the slow corner
=============================

The canceller and the update were synthesized and placed alone, before the model fixed the loop's latencies, to settle the staging of the seven loop registers. The trial top registered every input of the two modules and was synthesized at 6.25 ns with the slow-corner Liberty (1.08 V, 125 C), then placed on a square core. Timing was read with 5% derate early and late and 0.19 ns setup uncertainty, with an ideal clock and placement-estimated wires. The trial's scripts were scratch work and are not kept. The full design's placement repeats the measurement on the real floorplan.

Result
------

Every stage met the period after placement, so the plan's staging stands with seven registers and one to spare.

.. list-table::
   :header-rows: 1

   * - Stage
     - Synthesized, no wires (ns)
     - Placed (ns)
     - Placed and buffered (ns)
   * - L1 canceller partial rows
     - 1.348
     - 0.124
     - 0.313
   * - L2 canceller carry-save sum
     - 3.109
     - 2.024
     - 2.024
   * - L3 y and e
     - 1.347
     - 0.248
     - 0.249
   * - L4 gradient rows
     - 2.138
     - 0.197
     - 1.005
   * - L5 gradient
     - 1.216
     - 0.007
     - 0.007
   * - L6 accumulators
     - 1.209
     - 0.081
     - 0.090
   * - L7 coefficients
     - 3.511
     - 3.236
     - 3.236

The two modules came to 37,212 cells, 2,496 of them registers, and 0.467 mm2, about 35% of the planned block.

Changes from the plan's table
-----------------------------

- The gradient's constant row enters at L4, where it adds no compressor level, instead of at L5. Before that change L5 missed by 0.214 ns after placement and buffering.
- The error values for a saturated y are formed in L3 from the registered -A·p rather than a cycle early, because they are off L3's worst path. This saved 104 registers.
- L2 keeps only the carry out of the 14 dropped bits, which saved about 108 registers.
- L4 with four rows instead of six was tried. It saved 160 registers but cost 0.34 ns in L4 and gained nothing in L5, so six were kept.

Open
----

The near-zero slacks of L5 and L6 come from area recovery in synthesis, which spends any spare time. A run aimed at 5.65 ns kept at least 0.44 ns in every stage after placement for 0.2% more area. In the real floorplan L1 takes s from the tree over longer wires, each bit loading 48 Booth inputs, and the trial does not model that.
