Memory test layout
==================

The memory test of release 1.6 adds 825 flip-flops, 21 clock gates and 8,433 cells (0.126 mm2) to the 160 MHz grade's netlist. In the outline of release 1.5 the starting utilization rises from 63.0% to 66.8% (66.9% in the 176 MHz grade). This record follows the first layouts of that netlist through placement, clock tree and global route, commit 2b96d9f of the RTL with the flow as it stood at each trial. Each trial ran with four threads from the same synthesized netlist, floorplan and slice placement.

Regions
-------

The plan first held each channel's test flops to a region made of its strip, and the sequencer to the area east of the SRAM row, with odb regions of the inclusive kind, so that other cells could share them. The placer treated them as fences: after placement the strips held 1,464 cells against 6,300 in release 1.5, and the register block 29 against 10,367. The clock tree's arrivals spread over 0.94 ns, and global route overflowed by 75,898 tracks with -8.2 ns of setup. The run was stopped and regions dropped.

Pulling the flops into their areas after placement
--------------------------------------------------

The next trial let the placer run free and then moved each test flop that lay outside its area to the nearest point of it. 453 of 647 moved, the farthest by 859.5 um. The logic in front of them stayed where the placer had put it, so channel 0's result registers ended with -0.77 ns of setup after repair at global route, and global route overflowed by 162 tracks, 235 after repair.

Notch corner and strips
-----------------------

Every later trial overflowed at the same place: the notch's inner corner and the row of gcells just below the band, from x = 417 to 770 um at y = 583 to 627 um, where the vertical capacity is 8 to 25 tracks. The nets there are the channels' logic and contributions, the converter inputs and repair buffers, with almost no test net among them. Release 1.5 had already been at the edge there, where an adjustment of 0.40 on Metal2 had left one track of overflow and 0.35 none, and the test's 8,433 cells tipped it. The trials below ran placement, clock tree and global route. Overflow is in tracks after the first global route, and setup at the slow corner on the global routes.

.. list-table::
   :header-rows: 1

   * - Test flops placed by name
     - Strip cap
     - Notch corner cap
     - Metal2, Metal3 adjustment
     - Overflow
     - Setup (ns)
   * - none
     - 40%
     - none
     - 0.35
     - 59
     - -0.005
   * - all 62 of each channel at the north end of its strip, and the sequencer
     - 40%
     - none
     - 0.35
     - 102
     - -1.964
   * - all 62 of each channel at the north end of its strip, and the sequencer
     - 55%
     - none
     - 0.35
     - 59
     - -0.309
   * - none
     - 50%
     - none
     - 0.35
     - 29
     - -0.189
   * - none
     - 50%
     - 30%, 220 x 220 um
     - 0.35
     - 9
     - -0.242
   * - none
     - 50%
     - none
     - 0.28
     - 16
     - -0.112
   * - none
     - 50%
     - 30%, 220 x 220 um
     - 0.28
     - 5
     - -0.324
   * - each channel's command stage east of its SRAM, and the sequencer
     - 50%
     - 30%, 220 x 220 um
     - 0.28
     - 20
     - -0.298
   * - each channel's command stage east of its SRAM, and the sequencer
     - 50%
     - 15%, 220 x 220 um
     - 0.28
     - 12
     - +0.079
   * - each channel's command stage east of its SRAM, and the sequencer
     - 50%
     - 30%, 360 x 380 um
     - 0.28
     - 6
     - -0.266
   * - each wrapper's 17 BIST registers at its BIST pins, and the sequencer
     - 50%
     - 15%, 360 x 380 um
     - 0.28
     - 1
     - +0.060
   * - none
     - 50%
     - 15%, 360 x 380 um
     - 0.28
     - 4
     - +0.066

Fixing many test flops before the placer cost tracks at the notch corner, far from the flops, because the cells they displaced from the strips went to the band. Fixing only the BIST port registers, which the placer puts at the BIST pins anyway, cost nothing. The flow keeps the last but one row: the wrappers' BIST registers and the sequencer placed by name, a 50% cap in the strips, 15% at the notch corner over 360 x 380 um, and adjustments of 0.28. With it the clock tree stage reached +0.460 ns of setup and +0.150 ns of hold, and the tree spread the register arrivals over 0.11 ns at the slow corner.

The one remaining track lies at channel 9's strip opening. With the same placement, adjustments of 0.30, 0.28 with 0.25, 0.25 with 0.28, and 0.25 gave 3, 1, 2 and 3 tracks, and a strip cap of 45% or 55% gave 2 and 4. In each case the global router stopped its extra rounds with the message that every edge over the adjusted capacity still has free tracks, so the overflow takes part of the share that the adjustment keeps for pin access, not tracks that do not exist. The route stage therefore starts detailed routing with up to 8 such tracks and the setup floor of -0.05 ns as before, and the router's own count of violations decides. The 176 MHz grade's first trial with this flow had 5 tracks at global route, -0.618 ns on a BIST data input of channel 7 before repair and +0.083 ns after it, with 6 tracks.

The clock tree stage moved one or two A_BIST_CLK pins to the net of their SRAM's A_CLK in each build, and the SRAM clocks led the registers' mean by 0.74 to 0.86 ns at the slow corner, as in release 1.5. It put 716 to 811 delay cells on the 1,500 SRAM inputs, against 707 on 750 in release 1.1, because the BIST data inputs reach the pins through the pattern decode.
