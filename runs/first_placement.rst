First placement at ten channels
===============================

The first full-size layout took the synthesized netlist of ten channels (94,830 cells) through the floorplan, scan replacement, the grid, slice placement, global and detailed placement and a trial global route. Timing was read at the slow corner with the functional constraints (5% derate, 0.19 ns uncertainty), ideal clocks and placement parasitics.

.. image:: first_placement.png
   :width: 600

Field width
-----------

At ten channels the plan's channel field, the west three quarters of the core, gave columns of 157 um and strips of 38 um beside the SRAMs. The trial global route then overflowed by 576 tracks at the strip openings, where each column's inputs, contributions and weight logic leave the strip. The field share was raised, as the plan allows, and each run was judged at global route.

.. list-table::
   :header-rows: 1

   * - Field share
     - Column pitch (um)
     - Strip (um)
     - Overflow, total (tracks)
     - Overflow at the openings
     - Placed WNS (ns)
   * - 0.75
     - 156.96
     - 38.2
     - 2862
     - 576
     - -0.42
   * - 0.80
     - 167.04
     - 48.3
     - 270
     - 0
     - -0.62
   * - 0.85
     - 177.60
     - 58.8
     - 44
     - 2
     - -0.83
   * - 0.90
     - 188.16
     - 69.4
     - 272
     - 193
     - -0.15

A share of 0.85 was kept. At 0.90 the east field left too little room for the tree and the loop and the band below the SRAMs crowded again. The WNS figures of the sweep include a fault found afterwards: each chain's last flip-flop drove its scan_out pin over up to 650 um of wire with no buffer, and that path set the worst slack. With a buffer at each scan output the 0.85 layout placed at WNS -0.03 ns and TNS -0.04 ns, and its trial global route ended with 55 overflow tracks (Metal2 10, Metal4 45), one of them at a strip opening.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 2117.28 x 1840.86 um, notch 423.36 x 612.36 um
   * - Core, notched
     - 3.547 mm2
   * - Utilization at the floorplan
     - 62.8%, with every flip-flop counted at its scan size
   * - Utilization after placement
     - 64.7%
   * - Registers placed by the slice map
     - 3,352 (320 input, 1,360 product, 720 contribution, 640 weight, 312 tree)
   * - Scan chains
     - seven of 978 or 979 flip-flops on clk_smp, one of 88 on clk_cfg
   * - Grid
     - check_power_grid clean on VDD and VSS, 544 via stacks on each SRAM
   * - Placed WNS and TNS
     - -0.03 ns and -0.04 ns; worst paths are input or weight register to product register inside a channel

The plan asked for TopMetal1 straps of each SRAM's own. Built as separate macro grids, they left each SRAM's straps as an island, because the grid generator cut the core Metal5 straps at every macro. The core TopMetal1 straps are instead set every third of a column pitch (59.2 um) and aligned with each SRAM's supply zones, so each SRAM only adds via stacks from its Metal4 bars to TopMetal1. Review row R3 is met that way.

Open
----

- The SRAM input hold cells (review row R4) are not inserted yet. There is room for them: about 29,000 um2 free in each strip against 2,449 um2 needed.
- The congestion picture drawn with the open router of the placed DEF reported 1,397 overflow tracks, 1,388 of them on Metal5, against 55 for the flow's own trial route. The difference is not explained yet, so the picture is not committed.
- The scan outputs are not yet gated by test_mode, so they follow data flip-flops in functional mode, which the four-state reset check reports.
