Integration notes
=================

The block is handed to chip integration as one hard macro, ``xpic``, in its notched outline. It sits between the converter bank and the demodulator, and the notch at its southwest corner holds the chip's sampling clock synthesizer. This page tells you how to place it, feed it, clock it, reset it and test it. Port behaviour is in the Interface and behaviour page.

Every figure below names the run that measured it. The runs are recorded under ``runs/``. Release 1.0 is the release run of commit ff4061a with the abstract trial that followed it on the released views (Release 1.0, and Abstract trial, Released layout). The clean-build sign-off of commit db0c6e6 built the same layout and gave the same main figures (Clean-build sign-off). The timing views of the test modes were written later from the same layout (Test-mode views).

Release 1.1 keeps the floorplan, the pins and the supply grid of release 1.0. Its placement holds the spare cells, and its GDS the fill, so its timing, IR drop and power moved a little (Release 1.1). Pin positions, stripes and keep-outs below hold for both releases. Where a figure below names release 1.0 and release 1.1 measured it again, the run record of release 1.1 gives the new one. Release 1.2 keeps the layout and the RTL of release 1.1 and changes only the sign-off configuration, which no longer runs the kit's density deck as part of the block's verdict (Release 1.2). Release 1.3 keeps the floorplan, the pins, the supply grid and the fill of release 1.2, and adds clock gates that bring the block's power on the workload from 247.0 to 206.2 mW at the typical corner (Power recovery). Its layout was placed and routed again, so its views were written again. The abstract's pins and outline, and the Liberty views' pins, are the same as before. The Metal1 obstructions, which follow the cells, the timing arcs and the SPEF changed with the layout. The abstract trial of release 1.3 matched every port arc of its views with the layout's own timing within 4.8 ps at the slow corner and 2.8 ps at the fast one, so integrate with release 1.3's views (Release 1.3). An output pin's capacitance in the views is the block's wire to that pin, and release 1.3's ``cfg_rdata[0]`` carries 17.0 fF of it, where release 1.2's carried 1.7 fF: let your timer add it to the pin's load. Release 1.4 keeps release 1.3's floorplan, pins, supply grid, fill and power, and upsizes five cells of the test-mode reset path so that the block meets its timing with the fill counted. Its views are written from the extraction with the fill, and its abstract trial matched every port arc of them with the filled layout's own timing within 3.4 ps at the slow corner and 2.9 ps at the fast one, so integrate with release 1.4's views (Release 1.4). The port slacks of the README's table are those of release 1.4, without and with the fill.

Views
-----

The block comes in two speed grades with two layouts in the same outline. Release 1.7 repairs two faults of the sample-domain reset and lays both grades out again. Its 160 MHz grade is signed off (record run of commit cf4b88c), and its views passed the abstract trial within 3.9 ps of the layout's own timing at the slow corner and 2.3 ps at the fast one, so integrate them (run record "Release 1.7"). Its 176 MHz grade misses 5.68 ns by 0.116 ns in sign-off and fails its slew check on nine scan enable pins, so it is not signed off. A chip that needs 176 MHz integrates release 1.5's 176 MHz views (commit 32b2948), which have no memory test and keep the two reset faults, or release 1.7's at a period of 5.796 ns or more with the slew miss. Release 1.6 (commit 73de19e) keeps the two reset faults. In release 1.5 the 160 MHz grade was release 1.4's layout, and its views were those of release 1.4, written again by release 1.5 from the same layout. The 176 MHz grade is synthesized and laid out at 5.68 ns. Its abstract has the same outline, pins and supply stripes as the 160 MHz grade's, and its SRAMs stand in the same places. Its cells, wires, timing arcs, SPEF, Metal1 obstructions and the pins' antenna figures are its own, so a chip integrates the views of one grade only and never mixes them.

.. list-table::
   :header-rows: 1

   * - Grade
     - Built by
     - Views
     - ``clk_smp`` in func
   * - 160 MHz
     - ``make views``
     - ``build/xpic/views/``
     - 6.25 ns
   * - 176 MHz
     - ``make views GRADE=176``
     - ``build/xpic_176/views/``
     - 5.68 ns

The file names and contents below are the same for both grades. The functional SDC of the 176 MHz grade holds its 5.68 ns period and crossing bound, and its test-mode SDC are those of the 160 MHz grade. The port budgets are the same in absolute time, so a chip that runs the 176 MHz grade's views at 6.25 ns meets every budget with more slack.

``make views`` builds the hand-off views into the build folder from a clean checkout, and ``make abstract-trial`` then reads them back as a chip would. ``make views-compare`` compares the test modes' own timing models, which decides the views of the test modes.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``xpic.gds``
     - Layout, merged with the kit's cell and SRAM layouts
   * - ``xpic.lef``
     - Abstract: the notched outline as an OVERLAP polygon, the pins, and obstructions on Metal1 to Metal5 and TopMetal1 within the outline
   * - ``xpic_slow.lib``, ``xpic_fast.lib``
     - Timing models at 1.08 V 125 C and 1.32 V -40 C in the functional mode, each written with only its corner loaded, from the parasitics with the fill
   * - ``xpic_shift_slow.lib``, ``xpic_shift_fast.lib``
     - Timing models of the same corners in the scan test modes, shift and capture, each written with only its corner loaded, from the parasitics with the fill
   * - ``xpic.v``
     - Final netlist without fill cells
   * - ``xpic_slow.spef``, ``xpic_fast.spef``
     - Extracted parasitics with the metal fill as grounded wires, capacitance 12% up for the slow corner and 12% down for the fast one
   * - ``xpic_func.sdc``, ``xpic_shift.sdc``, ``xpic_capture.sdc``
     - The block's constraints of each mode, resolved on the routed block, for timing the netlist with its SPEF

The constraint files stand alone. Their port delays count from the block register whose clock arrival is nearest the mean at both corners, named with ``-reference_pin``, so they need the block's netlist. At the chip you time the block through its Liberty views and your own constraints, with the view of each chip mode and corner below.

.. list-table::
   :header-rows: 1

   * - Chip mode
     - ``clk_smp``, ``clk_cfg``
     - ``scan_en``, ``test_mode``
     - Slow corner
     - Fast corner
   * - func
     - 6.25 ns (5.68 ns for the 176 MHz grade), 20 ns
     - 0, 0
     - ``xpic_slow.lib``
     - ``xpic_fast.lib``
   * - shift
     - 40 ns, 40 ns
     - 1, 1
     - ``xpic_shift_slow.lib``
     - ``xpic_shift_fast.lib``
   * - capture
     - 40 ns, 40 ns
     - 0, 1
     - ``xpic_shift_slow.lib``
     - ``xpic_shift_fast.lib``

Outline and keep-outs
---------------------

The die is 2117.28 x 1840.86 um, with a notch of 423.36 x 612.36 um at the southwest corner. Nothing of the block lies in the notch on any layer, and you may place cells and route wires there. Over the rest of the outline the abstract blocks the signal layers, Metal2 to Metal5, whole, except within 5 um of each pin of that layer, where it leaves the way in from the edge open. Metal1 and TopMetal1 are blocked as drawn, over the core 12 um inside the outline, so your cells may abut the outline. Cross the block on TopMetal2 only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Over the block
     - In the notch
   * - Metal1
     - Block cells, blocked over the core
     - Free for the chip
   * - Metal2 to Metal5
     - Block signals and grid, blocked
     - Free for the chip
   * - TopMetal1
     - Block supply stripes (the VDD and VSS pins)
     - Free for the chip
   * - TopMetal2
     - Free for the chip's supply straps and signals
     - Free for the chip

From release 1.1 the block is delivered filled below TopMetal2. Its GDS holds metal fill on Metal1 to Metal5 and TopMetal1, and Activ and GatPoly fill where no cell stands, from the kit's fill procedures and a second pass of the block's own (Design plan, section "Metal fill"). From release 1.2 the block is signed off with the kit's main deck on the filled GDS. That run holds the fill to the main deck's filler rules, which are the spacing of Activ and GatPoly fill to devices, contacts and wells (AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d, GFil.e, GFil.i) and the largest width and the spacing to drawn metal of the metal fill (M1Fil.a2 to M5Fil.a2, M1Fil.c to M5Fil.c, TM1Fil.a1, TM1Fil.c, TM2Fil.a1, TM2Fil.c). The fill's own width and spacing rules, which are among the kit's extra rules, and the kit's density deck run on the same GDS at each release in a record of their own (``make density-record``).

Run on the block alone, the density deck meets every rule but three (run record "DRC with the kit's extra rules", section "Release 1.1, filled", on the layout that release 1.2 keeps). TM2.c reads 0% TopMetal2 against a global minimum of 25%, because TopMetal2 holds no shape of the block. AFil.g2 and M2Fil.h fail on the window (0, 0) to (800, 800) um, which holds the notch. The deck's report of that window gives 35.3% Activ and 36.8% Metal2 over the block's part, against a minimum of 25%, but the deck counts the notch as empty. Your TopMetal2 straps and fill over the block and your clock synthesizer in the notch count in these three rules, so your run of the density deck on the merged chip is the one that closes them. Fill TopMetal2 over the block with your own straps and fill. Your fill must leave the outline alone on every layer below TopMetal2, so exclude the block's outline when you fill the merged chip layout. Over the block's part alone, the windows that reach into the notch hold 35.1 to 38.5% Activ and 31.2 to 37.5% Metal2, and at least 25% of every metal layer.

Release 1.6's 160 MHz grade fails three more rules of the density deck, and they are open (run record "Release 1.6"). The density record was not run on release 1.7's layouts, so treat them as failing the same rules until it is. Metal2 covers 34.85% of the whole layout against the global minimum of 35% (M2.j), because the memory test's placement draws less Metal2 and the fill does not make it up. Metal3 and Metal4 cover 41.7% and 41.4% of the block's part of the window (0, 0) to (800, 800) um, which the deck, counting the notch as empty, reads under 25% (M3Fil.h, M4Fil.h). Your fill outside the outline counts toward M2.j, and your clock synthesizer in the notch toward the two window rules, but do not count on either: run the density deck on the merged chip. The 176 MHz grade of release 1.6 fails M2.j (34.13%) and M5Fil.h (41.7% over the block's part of the same window) in the same way.

.. list-table::
   :header-rows: 1

   * - Layer
     - Drawn density
     - Density with fill
   * - Metal1
     - 30.0%
     - 46.0%
   * - Metal2
     - 16.2%
     - 36.9%
   * - Metal3
     - 19.0%
     - 42.1%
   * - Metal4
     - 21.7%
     - 44.1%
   * - Metal5
     - 11.6%
     - 46.0%

The densities are over the notched outline, as the finish stage of release 1.1 measured them (run record "Metal fill and density"). From release 1.4 the views carry the fill. The finish stage extracts the final layout with every fill piece drawn as a wire of one grounded net, which is the larger of the loads that floating fill can put on a wire, and the SPEF of both corners and the Liberty views of every mode and corner are written from that extraction. Time the block with them as they are. The fill adds about 10% to the wire capacitance of all nets. Sign-off's own timing is of the layout without fill, and ``make fill-timing`` times the filled block in every mode at both corners, with the port budgets (run record "Timing with the fill in every mode").

Pins
----

Signal pins on the west and east edges are on Metal3, the others on Metal2. Each is 0.2 um wide and 0.72 um deep. The positions are read from the released abstract (Release 1.0), in block coordinates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position (um)
   * - West, above the notch
     - ``adc_valid``, ``adc_data[319:0]`` in the converters' bit order
     - Metal3
     - y 628.64 to 1150.90
   * - Notch, north face
     - ``clk_smp``, ``rst_smp_n``
     - Metal2
     - x 211.58 and 231.74
   * - South, east of the notch
     - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - Metal2
     - x 443.42 to 2000.74
   * - East
     - ``dem_data[47:0]``, ``dem_early_valid``, ``dem_valid``, ``pilot_data[3:0]``, ``pilot_valid``
     - Metal3
     - y 735.74 to 1098.82
   * - North, east of the SRAM row
     - ``cfg_ack``, ``cfg_req``, ``cfg_write``, ``clk_cfg``, ``rst_cfg_n``, ``cfg_addr[11:0]``, ``cfg_wdata[31:0]``, ``cfg_rdata[31:0]``
     - Metal2
     - x 1808.06 to 2093.86

Reach ``clk_smp`` and ``rst_smp_n`` from inside the notch. Their south edges lie on the notch's north face (y = 612.36 um), as every other pin lies on its edge. In the abstract trial of Release 1.0 all 477 signal pins lay on the outline, and the chip's router reached every pin from outside the outline, these two from the notch, with no violation.

Supply
------

The block's supply pins are vertical TopMetal1 stripes, 4 um wide, at a pitch of 59.2 um for each net, VDD and VSS alternating every 29.6 um. Over the notch's width they start at y = 614.0 um, above the notch. The stripes below are read from the released abstract (Release 1.0).

.. list-table::
   :header-rows: 1

   * - Net
     - Stripes
     - x of the first and last (um)
     - y extent (um)
   * - VDD
     - 36
     - 28.77 to 2100.77
     - 11.12 to 1830.15
   * - VSS
     - 35
     - 58.37 to 2071.17
     - 10.71 to 1829.74

Run horizontal TopMetal2 straps of both nets across the whole block at a pitch of 200 um or less, and put a TopVia2 array at every crossing of a stripe of the same net. Straps wider than 5 um that run side by side for over 50 um must stand 5 um apart (the kit's TM2.bR).

The block's IR figure assumes that every TopMetal1 stripe is held at the supply over its whole length. The abstract trial solves the block's grid fed that way, as points every 10 um along each stripe, and fed only where straps cross at a given pitch, at the flow's default activity (0.753 W, about three times the workload's power). Straps at 200 um keep the block's drop within a tenth of its sign-off figure. The release trial solved the 200-um pitch alone. The wider pitches below were solved on the earlier layout of commit 7f4ef10, whose stripes are the same, and show that straps at 400 um do not.

.. list-table::
   :header-rows: 1

   * - Strap pitch (um)
     - Rise of the worst drop, VDD
     - Rise of the worst drop, VSS
     - Run
   * - 200
     - 2.3%
     - 3.5%
     - Release 1.0
   * - 400
     - 17.6%
     - 14.3%
     - Abstract trial on the layout of commit 7f4ef10
   * - 800
     - 43.7%
     - 47.3%
     - Abstract trial on the layout of commit 7f4ef10

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Block's worst static drop, VDD and VSS, typical corner, workload power 244.0 mW, fed along every stripe
     - 0.125% and 0.205% of 1.2 V (1.5 and 2.46 mV)
     - Release 1.0
   * - The same with straps every 200 um
     - about 0.128% and 0.212%
     - Release 1.0 (rise above)
   * - Drop in ten TopVia2 cuts at one crossing (0.69 mA through 0.22 ohm), not in the trial
     - about 0.013%
     - estimate from the kit's 2.2 ohm a cut
   * - Left for the chip's grid down to its TopMetal2 straps, of the 3% per rail
     - about 2.8%
     - from the rows above

Power
-----

Budget the block's supply for a pilot on every sample. On the testbench's workload, where a pilot arrives on one sample in four and the pointing index holds, the 160 MHz grade of release 1.7 draws 207.1 mW at the typical corner (1.20 V, 25 C) by sign-off's power check, which is the figure of the power goal. Release 1.6 drew 207.6 mW. The clock gates of the LMS error path open only for a sample that carries a pilot, so the block draws more when pilots come more often. The figures below were measured on the final layout of release 1.6's 160 MHz grade with the workload's converter data, by ``make power-range`` on the flow's own extraction without the fill, which reads 0.7 mW above sign-off on the workload (run record "Release 1.6").

.. list-table::
   :header-rows: 1

   * - Traffic
     - Power at the typical corner
   * - Workload: pilot on one sample in four, loop adapting at a step of 2^-8
     - 208.3 mW (sign-off 207.6 mW)
   * - Pilot on every sample, loop adapting at a step of 2^-8
     - 235.9 mW
   * - Pilot on every sample, loop adapting at a step of 2^-4, the largest
     - 243.7 mW
   * - Pilot on every sample, freeze set from reset
     - 228.6 mW
   * - A memory test run, with the workload's samples arriving
     - 222.4 mW

The 176 MHz grade of release 1.7 draws 230.0 mW on the same workload at 176 MHz by sign-off's power check (run record "Release 1.7"). The range with pilots on every sample was measured on the 160 MHz grade only. Dynamic power grows with the clock, so budget the 176 MHz grade's other cases at the 160 MHz grade's figures times 176/160, plus what its larger cells draw (about 7 mW on the workload at 160 MHz in release 1.5, run record "Release 1.5").

Freeze stops the coefficient updates but not the error path, which runs whenever pilots arrive. With freeze set from reset the coefficients stay at the identity matrix, whose products hardly switch, so a loop frozen on adapted coefficients can draw up to about the adapting figure. No run measured that case. The SRAM reads, 79.4 mW, are in every figure. No figure counts glitches, the register port was idle in each run, and only the typical corner was measured. The figures are of the layout without fill, as sign-off measures it. On release 1.4's layout the fill, extracted as grounded wires, added 2.4 to 3.5 mW to each case in the flow's own extraction (run record "Power range"). Release 1.6's cases were not measured with the fill.

Clocks
------

``clk_smp`` (160 MHz) and ``clk_cfg`` (50 MHz) are asynchronous, and each has one balanced tree inside the block. The insertion delay below is taken from the clock pin with zero slew to each register, midway between early and late, as the Liberty views give it. Sign-off, which drives each clock pin through the specified sg13g2_buf_2, reads later mean arrivals.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Slow
     - Fast
     - Run
   * - ``clk_smp`` mean insertion at the registers
     - 1.683
     - 0.688
     - Release 1.0
   * - ``clk_smp`` spread at the registers
     - 1.624 to 1.780
     - 0.654 to 0.710
     - Release 1.0
   * - ``clk_smp`` lead of the SRAM clocks over the mean
     - 0.832 to 0.864
     - 0.336 to 0.360
     - Release 1.0
   * - ``clk_cfg`` mean insertion at the registers
     - 0.596
     - 0.249
     - Release 1.0
   * - ``clk_cfg`` spread at the registers
     - 0.592 to 0.604
     - 0.243 to 0.259
     - Release 1.0
   * - Mean arrival behind the buf_2 driver, ``clk_smp`` and ``clk_cfg``
     - 1.802, 0.689
     - 0.779, 0.310
     - Release 1.0
   * - Farthest port register from the mean arrival, ``clk_smp`` and ``clk_cfg``
     - 0.102, 0.017
     - 0.032, 0.011
     - Release 1.0

The SRAMs are clocked early on purpose, to give their read path its margin. Balance your tree to the register insertion, not to the Liberty's minimum clock tree path, which is the SRAMs' (0.774 ns slow, 0.309 ns fast). In shift and capture both clocks run at 25 MHz.

Port timing
-----------

The budgets of the specification count from the mean clock arrival at the block's registers. The Liberty views hold them as setup, hold and clock-to-output arcs against the clock pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget
   * - ``adc_*``
     - clk_smp
     - input delay 2.2 ns
   * - ``pilot_*``
     - clk_smp
     - input delay 2.8 ns
   * - ``dem_*``
     - clk_smp
     - output delay 3.1 ns
   * - ``cfg_*``
     - clk_cfg
     - input and output delay 8 ns
   * - ``rst_smp_n``, ``rst_cfg_n``
     - asynchronous
     - bounded by 6.25 ns, no hold check
   * - every port in shift and capture
     - its chain's clock
     - 25% of the 40-ns period

The views' setup and hold arcs already carry the block's 5% derate, and its clock-to-output and clock tree delays do not, so derate the block's delay arcs as you derate your own cells. An output pin's capacitance in the views is the block's wire to that pin, and your timer adds it to the load. The arcs of the reset inputs, and in the functional views those of the scan inputs, stand for the crossing bound above rather than for a synchronous budget, so time those inputs as asynchronous. The abstract trial of Release 1.0 matched 1,820 arcs of each functional view with the layout's own timing, within 4.1 ps at the slow corner and 1.3 ps at the fast corner. The test-mode views are described under Scan.

The worst arc of each group, from the views of Release 1.0, is below (ns). Setup and hold count from the clock pin, at zero slew.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``adc_data``
     - 1.245
     - 1.246
     - 0.301
     - 0.517
   * - ``adc_valid``
     - 0.754
     - -0.074
     - 0.160
     - 0.102
   * - ``pilot_data``
     - -0.509
     - 0.904
     - -0.210
     - 0.366
   * - ``pilot_valid``
     - -0.476
     - 0.857
     - -0.211
     - 0.363
   * - ``cfg_addr``
     - 1.573
     - 0.058
     - 0.501
     - 0.031
   * - ``cfg_wdata``
     - 0.350
     - 0.123
     - 0.119
     - 0.060
   * - ``cfg_req``
     - 2.274
     - 0.022
     - 0.758
     - 0.016
   * - ``cfg_write``
     - 0.844
     - -0.452
     - 0.270
     - -0.121

The outputs' clock-to-output delays run from the shortest early delay to the longest late one, at the specified 20 fF load plus the pin's own capacitance.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock-to-output, slow
     - Clock-to-output, fast
   * - ``dem_data``
     - 2.223 to 2.884
     - 0.894 to 1.137
   * - ``dem_valid``
     - 2.215 to 2.514
     - 0.890 to 1.018
   * - ``dem_early_valid``
     - 2.249 to 2.559
     - 0.902 to 1.032
   * - ``cfg_rdata``
     - 1.244 to 2.934
     - 0.496 to 1.068
   * - ``cfg_ack``
     - 1.195 to 1.380
     - 0.482 to 0.561

Every port is specified with an sg13g2_buf_2 driver and a 20 fF load. Time the block at the chip with your real drivers and loads.

Resets
------

Each reset is asserted asynchronously and released through two flip-flops of its own domain, so its clock must run while it is low. A reset of one domain alone clears that domain and leaves the other running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clock that must run
   * - ``rst_smp_n``
     - 4 ``clk_smp`` cycles
     - ``clk_smp``
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - ``clk_cfg``

At power-up, hold both resets low with both clocks running for their minimum lengths, then release them in either order. You may raise ``cfg_req`` in the first ``clk_cfg`` cycle after ``rst_cfg_n`` ends. A request made while the sample domain is still in reset is held, and ``cfg_ack`` rises once that domain is ready. A reset of the sample domain clears POINTING, STEP, CONTROL and AMPLITUDE, so write them again after it.

Memory test
-----------

The block tests its ten weight SRAMs by itself, through each SRAM's BIST port, at the full rate of ``clk_smp``. A production test program runs it through the register port alone, with no scan and no access to the SRAM pins. The Interface and behaviour page, section "Memory test", gives every register field and edge. The test runs March C- with seven data backgrounds and finds stuck-at, transition and address faults, and coupling faults between words and between the bits of a word (Design plan, section "Memory test").

1. Bring the block out of reset in the functional mode (``test_mode`` and ``scan_en`` low) with ``clk_smp`` and ``clk_cfg`` running. Converter samples may keep arriving, since the block drops them during the run.
2. Write 0x0000_0001 to MBIST_CONTROL (0x030).
3. Poll MBIST_STATUS (0x031). It reads 0x0000_0001 while the test runs.
4. When done (bit 1) is set, read pass (bit 2). A good block returns 0x0000_0006.
5. On a failure, bits 16 to 25 name the failing channels, and MBIST_RESULT_c (0x050 + c) gives the first failing entry of channel c in bits 15:8 and the lowest failing bit of that word in bits 21:16.
6. Load the weights of every pointing entry in use again, write POINTING, and restart the coefficients, because a passing run leaves every SRAM word at zero and the block outputs zero until then.

A run takes 17,937 cycles of ``clk_smp``, 112.1 us at 160 MHz and 101.9 us at 176 MHz, plus the register transfers around it. It works at any ``clk_smp`` up to the grade's frequency and at any ``clk_cfg`` that the register port allows, since the count is in ``clk_smp`` cycles. Run it at the grade's frequency to test the SRAMs at speed.

To see the fail path work on a good block, write the inject fields with the start: MBIST_CONTROL = 0x115A_3101 must return MBIST_STATUS = 0x0008_0002 and MBIST_RESULT_3 = 0x0011_5A01.

A reset of the sample domain stops a run and leaves the SRAM contents undefined. A reset of the configuration domain alone lets the run finish. In shift and capture the BIST port is held off by ``test_mode``, so a scan pattern never selects it.

During a run the 160 MHz grade draws 222.4 mW at the typical corner with the workload's samples still arriving, against 208.3 mW on the workload itself, both by ``make power-range`` on the flow's extraction of release 1.6's final layout (sign-off's power check gives 207.6 mW for the workload). The SRAMs draw 87.8 mW in the test against 79.4 mW, and the clock network 18.1 mW against 14.1 mW, because every weight register and the test's own registers are clocked in every cycle of a run. The 176 MHz grade's run was not measured; budget it at the 160 MHz grade's figure times 176/160. Outside a run the test's logic is clock gated, and its 836 flip-flops and 21 clock gates draw 0.81 mW on the workload by sign-off's instance powers.

Scan
----

There are eight chains, each in one clock domain. Shift and capture run at 25 MHz on both clocks. The chain lengths are those of release 1.7's placed netlist, the same in both grades. The memory test's 836 flip-flops lie on chains 0 to 6 with the rest of the sample domain.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops in each
   * - 0, 2 and 4
     - ``clk_smp``
     - 1,099
   * - 1, 3, 5 and 6
     - ``clk_smp``
     - 1,100
   * - 7
     - ``clk_cfg``
     - 89

A full load therefore takes 1,100 shift cycles, 44.0 us at 25 MHz. In test mode the reset pins drive the flip-flops directly and ``scan_en`` opens every clock gate. Use this order:

1. Assert both resets, then raise ``test_mode``. Change ``test_mode`` only while both resets are low, because it switches the flip-flops' reset from the synchronizers to the pins.
2. Release both resets. They act at once in test mode, with no synchronizer delay, except on the register port's ready flags, which rise two edges of the far clock after the reset, as in the functional mode.
3. Raise ``scan_en`` to shift and lower it to capture. Keep the resets high throughout, or they clear the chains.
4. To leave test mode, assert both resets, lower ``scan_en`` and ``test_mode``, and release the resets as at power-up.

In the functional mode hold ``test_mode`` and ``scan_en`` low, and ``scan_out`` stays low.

Test-mode timing
~~~~~~~~~~~~~~~~

Time the scan path at the chip with ``xpic_shift_slow.lib`` and ``xpic_shift_fast.lib`` in both shift and capture. These views are written from the shift constraints, but ``scan_en`` and ``test_mode`` are timed as inputs instead of being held by case analysis. A pin held constant gets no arc in a timing model, and you must time both pins, ``scan_en`` above all, because it changes between shift and capture. Each of them has setup and hold arcs against both clocks. ``test_mode`` also has a delay arc to every ``scan_out``, through the gate that holds ``scan_out`` low in the functional mode. In your own constraints you may still hold ``test_mode`` high in shift and capture.

The same views serve capture, because capture's port arcs are those of shift. Written with each mode's own case analysis, the two models agree on all 1,907 tables within 0.17 ps at the slow corner and 0.06 ps at the fast corner (Test-mode views). With both controls timed, the constraints of the two modes are the same. Timing the controls makes the views slightly pessimistic and never optimistic against shift with its controls held. Where ``test_mode`` meets ``scan_out`` at its gate, the timer merges the slews of the two inputs, so the early clock-to-output of ``scan_out`` is up to 14.9 ps shorter and the late one up to 6.2 ps longer at the slow corner (3.4 and 1.9 ps at the fast corner).

The worst arcs of the test-mode views are below (ns), each against the clock pin at zero slew, as for the functional views. Chain 7 and its ports run on ``clk_cfg``, the other chains on ``clk_smp``. The abstract trial matched 1,932 arcs of each view with the layout's own timing in shift and in capture, within 4.1 ps at the slow corner and 1.3 ps at the fast corner, and within 1.2 ps on the scan ports and the controls (Test-mode views).

.. list-table::
   :header-rows: 1

   * - Arc
     - Clock
     - Slow
     - Fast
     - Run
   * - ``scan_in[6:0]`` setup, hold
     - ``clk_smp``
     - -0.434, 1.190
     - -0.202, 0.514
     - Test-mode views
   * - ``scan_in[7]`` setup, hold
     - ``clk_cfg``
     - 0.356, -0.079
     - 0.083, 0.022
     - Test-mode views
   * - ``scan_out[6:0]`` clock-to-output
     - ``clk_smp``
     - 2.360 to 3.599
     - 0.958 to 1.376
     - Test-mode views
   * - ``scan_out[7]`` clock-to-output
     - ``clk_cfg``
     - 2.349 to 2.830
     - 0.877 to 1.061
     - Test-mode views
   * - ``scan_en`` setup, hold
     - ``clk_smp``
     - 7.858, 0.888
     - 2.850, 0.367
     - Test-mode views
   * - ``scan_en`` setup, hold
     - ``clk_cfg``
     - 8.476, -2.865
     - 3.100, -1.030
     - Test-mode views
   * - ``test_mode`` setup, hold
     - ``clk_smp``
     - 5.952, -1.312
     - 2.045, -0.371
     - Test-mode views
   * - ``test_mode`` setup, hold
     - ``clk_cfg``
     - 3.313, -1.763
     - 1.131, -0.597
     - Test-mode views
   * - ``test_mode`` to ``scan_out``
     - none
     - 0.684 to 1.444
     - 0.253 to 0.527
     - Test-mode views

Clock-to-output and delays run from the shortest early figure to the longest late one at 20 fF plus the pin's own capacitance, with the 5% derate applied, as in the functional table. ``scan_en`` reaches every scan flip-flop and clock gate through a buffer tree, hence its long setup. With the 10-ns input budget of the test constraints it still leaves 21.5 ns of the 40-ns period at the slow corner.

Hold is repaired in shift and capture as in the functional mode. The scan inputs meet hold when they change at the block's mean clock arrival or later, which is the minimum input delay of 0 in the test modes' constraints, so no hold margin beyond that is asked of the chip.

.. list-table::
   :header-rows: 1

   * - Hold slack in shift and capture, fast corner (ns)
     - Value
     - Run
   * - Every path, with the sign-off extraction (``adc_data[90]``)
     - +0.123
     - Release 1.0
   * - Worst scan input, with the sign-off extraction (``scan_in[1]``)
     - +0.124
     - Release 1.0
   * - Every path, scan inputs included, on the handed-over views
     - +0.085
     - Release 1.0 (abstract trial)

Antenna diodes
--------------

Every input pin has an sg13g2_antennanp diode beside it, so a chip wire that ends on an input needs no diode of its own. The abstract gives the antenna figures that your router's check reads, as below from the abstract of Release 1.0.

.. list-table::
   :header-rows: 1

   * - Pins
     - ANTENNADIFFAREA (um2)
     - ANTENNAGATEAREA (um2)
   * - Every input
     - 2.0154
     - 0.109 to 0.725
   * - Every output (the port buffer's drain)
     - 0.7068 (0.7086 on four)
     - none
