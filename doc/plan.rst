Design plan
===========

The XPIC block sits between the converter bank and the demodulator of the Ka-band terminal ASIC. It weights ten dual-polarized subarray channels, sums them into a co-polar and a cross-polar beam, and cancels the cross-polar interference that rain depolarization leaves between the two beams. It is one flat level, ``xpic``, in IHP SG13G2, clocked at 160 MHz. The behaviour at the ports and registers is in the Interface and behaviour page. This page describes the units, the memories, the clocks and the layout.

The block is kept flat because the slice placement, the beam-sum tree and the LMS loop all cross the whole die. A partition boundary would only add budgets to the paths that are hardest to close.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Module
     - Function
     - Registers on the sample path
   * - ``xpic_channel``
     - Input register, weight register, the 16 products of 8 x 8 bits and the two complex contributions of one channel
     - 3
   * - ``xpic_weight_ram``
     - The channel's SRAM (RM_IHPSG13_1P_256x64_c2_bm_bist) and its input registers
     - read in one cycle
   * - ``xpic_beam_tree``
     - Two complex adder trees over the channels, then the narrowing of the sums to 16 bits
     - 3
   * - ``xpic_canceller``
     - The 2x2 complex canceller y = C·s and the error e = y - A·p
     - 3 (L1 to L3)
   * - ``xpic_lms``
     - Gradient, accumulators and coefficient registers
     - 4 (L4 to L7)
   * - ``xpic_output``
     - Output registers at the east edge
     - 1
   * - ``xpic_regs``
     - Register map, SRAM load and coefficient read-back
     -
   * - ``xpic_mbist``
     - The memory test's sequencer, beside the register map
     -
   * - ``xpic_mbist_channel``
     - One per channel: the memory test's command stage, pattern decode, compare and result
     -
   * - ``xpic_cdc_handshake``, ``xpic_sync``, ``xpic_reset_sync``, ``xpic_clock_gate``
     - The register port's crossing, synchronizers, reset synchronizers and clock gates (sg13g2_slgcp_1)
     -

The channel count is the parameter ``CHANNELS``. The plan counted on 8 channels and 105,000 cells, and accepted 4 to 10 after a trial synthesis. That synthesis gave 83,721 cells at 8 channels and 95,267 at 10 (about 5,700 a channel), so ``CHANNELS`` is set to 10, the count nearest the plan, and the planned size is corrected to the measured one. The run record of the first synthesis has the figures.

LMS loop
~~~~~~~~

The adaptation loop runs from the coefficient register through the canceller, the error and the update back to that register. It holds seven registers, one fewer than the requirement allows, and no stage may be added to it later because the delayed-LMS recursion and the model's bit-exactness depend on it.

.. list-table::
   :header-rows: 1
   :widths: 10 28 62

   * - Stage
     - Register
     - Logic in front of it
   * - L1
     - canceller partial products
     - Booth recoding of the coefficients and compression of the four products of each output component
   * - L2
     - canceller carry-save sum and pilot term
     - Compression to two rows, with the rounding constant as an extra row. The pilot register feeds the pilot term -A·p, which is registered apart from the sum
   * - L3
     - y and e
     - Carry-propagate add, y rounded and saturated to 12 bits, and e from the same sum with the pilot term as a third row
   * - L4
     - gradient carry-save rows
     - Booth recoding of e, e·conj(s) for the four coefficients, the first three compression levels
   * - L5
     - gradient g
     - The remaining compression and the carry-propagate add
   * - L6
     - accumulators
     - Scaling by 2^-k with rounding half up, 24-bit saturating subtract, freeze and restart
   * - L7
     - coefficients
     - Rounding half up and saturation to Q2.10

The kit has no full-adder cell, so each 3:2 level costs two xor2 delays (about 0.57 ns at the slow corner). The staging above was settled by a trial synthesis and placement of the canceller and the update alone, recorded under runs/.

Memories
--------

Each channel has one RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um). A word holds the channel's four complex weights. The SRAM is read every cycle at the pointing index, and a load takes one of its cycles, during which the channel's weight register holds through its clock gate.

At the slow corner the SRAM's clock-to-output is 5.15 to 5.45 ns of the 6.25-ns period. A_DOUT therefore drives the weight register with no logic in between, and that register is placed against the SRAM's pin edge. The SRAM clocks are taken early from the tree to give the read path margin. In the routed layout they lead the mean arrival at the registers by 0.80 to 0.86 ns at the slow corner and by 0.34 to 0.40 ns at the fast corner (clock tree stage of the run record "First routed layout").

A_BM is tied high, so a whole 64-bit word is written at once from the staging register. A_DLY is tied to 1. The BIST port serves the memory test (section "Memory test"), with A_BIST_BM tied high and A_BIST_CLK on the net of A_CLK. None of the registers that drive the SRAM inputs has an asynchronous reset. Those that drive A_MEN, A_WEN, A_REN and A_ADDR, and every control register in front of them, take their reset values from a copy of ``rst_smp_n`` that is synchronized on assertion too. In that reset the functional port goes on reading the pointing index, which clears to 0, while the write strobe and the weight hold clear, so the weight registers hold entry 0's word when the first sample after the reset arrives. The A_DIN register holds only data and is not cleared, because a write needs A_WEN. A reset therefore never moves an SRAM input between clock edges, and an assertion in the wrapper checks this in simulation.

The SRAM inputs need hold delay at both corners. The kit's hold time on A_ADDR is 0.85 to 0.92 ns at the slow corner and 0.34 to 0.38 ns at the fast corner, against a launch of about 0.35 ns, and the early SRAM clock gives back part of that. The clock tree stage therefore measures the hold slack of every SRAM input and puts an sg13g2_dlygate4sd3_1 in front of each input under 0.2 ns, round by round. In release 1.1 that took 740 cells on 750 inputs, and each strip keeps room for them.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - Clock
     - Period
     - Use
   * - ``clk_smp``
     - 6.25 ns
     - Every register of the sample path, the register map and the SRAMs
   * - ``clk_cfg``
     - 20 ns
     - The configuration side of the register port

The two clocks are asynchronous. The only crossing is the register port, a four-phase handshake whose request and acknowledge pass two-flop synchronizers and whose address, data and read-back words are held stable while they cross. Each domain keeps a ready flag for the other, cleared by the far reset and passed through two flip-flops of its own domain before use. A sample-domain reset of the minimum length can end before the configuration side's flag falls, so a request can still be taken after the reset began. The configuration side therefore opens the port one edge after its flag rises and closes it with the flag, and sends the flag back through two flip-flops of the sample domain. After its reset the sample side takes no request until it has seen the flag low and then, at a later edge, the request low, so such a request is performed once, when it is issued again. Every reset of the sample domain clears the flag's chain at once, in test mode too, and the chain stays cleared until two ``clk_cfg`` edges after the reset ends. The flag that the sample side watches therefore falls after every such reset, also when no ``clk_cfg`` edge comes during it and when a second reset follows the first. Every crossing path is bounded by a maximum delay of one sample period.

Each reset is asserted asynchronously and released through two flip-flops of its own domain. The SRAM input path uses the copy that is synchronized on both edges.

Test
----

Scan flip-flops (sg13g2_sdfrbpq_1 and the kit's other scan twins) replace the functional ones after the floorplan, and eight chains are stitched by location after a first global placement. Chains 0 to 6 hold the sample domain and chain 7 the configuration domain. No chain ends on a synchronizer's first stage. In test mode the reset synchronizers are bypassed by the reset pins and every clock gate opens under ``scan_en``. The two chains that carry the register port's ready flags keep their flip-flops, because their outputs are data. Bypassed, the sample domain's flag would fall only if a ``clk_cfg`` edge came during the reset, and the port would stay closed after a reset that a stopped or slow ``clk_cfg`` did not see. Each bypass is an instantiated sg13g2_mux2_1 that synthesis keeps whole, so that no logic built across it reads a reset pin in functional mode. The layout may buffer and resize it, and the crossing check of sign-off judges the final netlist.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14

   * - Mode
     - clk_smp
     - clk_cfg
     - scan_en
     - test_mode
   * - func
     - 6.25 ns
     - 20 ns
     - 0
     - 0
   * - shift
     - 40 ns
     - 40 ns
     - 1
     - 1
   * - capture
     - 40 ns
     - 40 ns
     - 0
     - 1

Memory test
-----------

The ten weight SRAMs hold 163,840 bits in 0.93 mm2, almost a quarter of the core, and a stored bit is otherwise seen only through the weighting and the canceller. A built-in memory test therefore runs a march algorithm through each SRAM's own BIST port, at speed on ``clk_smp``, under control of the register port. A test program starts it with one register write and reads back a pass flag, the failing channels and, for each failing channel, the first failing entry and bit.

Algorithm
~~~~~~~~~

The test runs March C- once for each of seven data backgrounds. With D the background and ~D its inverse, March C- is the six elements below, each applied to every entry in the order given before the next element starts. One operation is issued in every cycle, so an element of two operations takes 512 cycles.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Element
     - Operations
     - Address order
   * - M0
     - write D
     - ascending
   * - M1
     - read D, write ~D
     - ascending
   * - M2
     - read ~D, write D
     - ascending
   * - M3
     - read D, write ~D
     - descending
   * - M4
     - read ~D, write D
     - descending
   * - M5
     - read D
     - ascending

A word holds 64 bits written together, so a single solid background never sets two bits of one word to opposite values and cannot sensitize a coupling fault between them. Backgrounds 1 to 6 set bit i of the word to bit b - 1 of i, which gives 0xAAAA_AAAA_AAAA_AAAA, 0xCCCC..., 0xF0F0..., 0xFF00..., 0xFFFF_0000... and 0xFFFF_FFFF_0000_0000. Any two bits of a word differ in at least one of them, and with D and ~D each such pair is written as 01 and as 10 and read back in both states. Background 0, all zeros, runs last, so a good memory ends with every word at zero.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault class
     - How the test detects it
   * - Stuck-at 0 and 1
     - Every cell is written and read as 0 and as 1 (M1 and M2)
   * - Transition up and down
     - Every cell is written from 0 to 1 and from 1 to 0 and then read (M1 to M4)
   * - Address decoder
     - The ascending and descending elements with a read before each write, the standard March C- argument: two addresses that reach one word, or one address that reaches none or two, show a wrong word at the read of one of them
   * - Coupling between cells of different words (state, idempotent and inversion)
     - March C- detects every unlinked fault of these kinds between any two words, in either address order
   * - Coupling between bits of one word
     - Backgrounds 1 to 6 put every pair of bits of a word in opposite states, and background 0 in equal states, each in both polarities. A state coupling fault between two bits of a word is detected. An idempotent coupling fault whose aggressor and victim are written in the same cycle is detected where the aggressor's write leaves the victim at the wrong value for the next read, which holds for every pair under at least one background
   * - Data retention, linked faults, faults of the functional port's own input stage
     - Not detected. The BIST port shares the decoder, the array and A_DOUT with the functional port, but not its input pins

The run is 7 x 10 x 256 = 17,920 operations. With the entry, the pipeline to the far channel and the exit it takes ``MBIST_CYCLES`` = 17,922 + CHANNELS + 5 = 17,937 cycles of ``clk_smp`` at ten channels, 112.1 us at 160 MHz and 101.9 us at 176 MHz. The clock of the register port does not enter this count.

Structure
~~~~~~~~~

A sequencer, ``xpic_mbist``, sits in the register block beside ``xpic_regs``. It holds the background, the element, the address and the phase of the operation, and issues one command a cycle: select (the run is active), access, write, address, background, polarity and flip. The command passes west along the SRAM row through one register stage in each channel, ``xpic_mbist_channel``, starting at the east end, so channel c sees it CHANNELS - c cycles after the sequencer issues it. No channel carries 64-bit data. Each channel decodes the background and polarity into the 64-bit word beside its SRAM's pins.

Each channel's ``xpic_mbist_channel`` holds the command stage, the pattern decode, the compare and the channel's result. The compare uses the weight register, which already takes A_DOUT with no logic in front, so the read path keeps its single register. A read issued at the wrapper's BIST registers at edge t reaches the SRAM at edge t + 1 and the weight register at edge t + 2, and the compare registers its outcome at edge t + 3 from a copy of the read's background, polarity, flip and address delayed by the same count. The first mismatch of a run in a channel records that channel's failure, the read's entry and the lowest failing bit of the word, and later mismatches only keep the failure set. The flip marks a read whose expected bit is inverted on purpose, so that the fail path can be exercised on good memories (see below).

The test logic is placed by query where it meets its fixed ends. Each wrapper's BIST registers drive the SRAM's BIST pins, which lie with the control pins in the gap of the weight register's column, so the placement stage puts them in rows against the pin edge at the height of those pins, as the functional port's registers stand. The sequencer is put in rows under the north edge east of the SRAM row, beside the register block and under the register port. The compare stands beside the weight register because it reads it. The command stages, the compare pipelines and the results are left to the placer. Fixing them in the strips, or pulling them into their columns after placement, gave more overflow at global route (run record "Memory test layout"). Detailed routing starts only where global route needs no more tracks than exist at the strip openings and elsewhere. With the test's cells in the same outline, the placer's target density is 0.78, so that the cells gather around their registers instead of spreading evenly over the core, and placement and the clock tree stage's repairs price power as well as area (run record "Power closure of release 1.6").

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Cycle (edges after the start edge S)
     - Command
     - Notes
   * - S and S + 1
     - select only
     - The wrappers switch to the BIST port with no access around the change
   * - S + 2 to S + 17,921
     - one operation each
     - Backgrounds 1 to 6, then 0; M0 to M5 in each
   * - S + 17,922
     - select falls
     - The far channel sees it CHANNELS cycles later, and its wrapper returns to the functional port
   * - S + 17,922 + CHANNELS + 5
     - done
     - Every weight register again holds the word at POINTING, and the result of every channel is final

Control and status
~~~~~~~~~~~~~~~~~~

Three registers of the map serve the test. The Interface and behaviour page gives their fields and the outcome of every access that meets a run.

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Address
     - Register
     - Use
   * - 0x030
     - MBIST_CONTROL
     - Start, and the fail-path fields: enable, channel, entry and bit
   * - 0x031
     - MBIST_STATUS
     - Busy, done, pass and one failed flag for each channel
   * - 0x050 + c
     - MBIST_RESULT_c
     - Channel c's failure, first failing entry and lowest failing bit of that read

A start while the test runs is ignored. While it runs, the status reads busy and nothing else, and the results read 0, so that no read depends on how far the run has come. A reset of the sample domain stops a run and clears the test's state, and the SRAM contents are then undefined. A reset of the configuration domain alone leaves the run going, and its status can be read once the port is out of reset.

Fail path
~~~~~~~~~

The compare and the result registers must be exercised without a defective memory. With the fail-path enable set at the start, every read of the chosen entry in the chosen channel expects the chosen bit inverted. On a good memory the run then fails, and the status must name that channel, with that entry and bit as its first failure, while every other channel passes. The sequencer sets the command's flip for each operation on the chosen entry, and each channel applies it only if it is the chosen one, from a decoded enable that the register block holds stable during the run. The flip leaves the data written unchanged.

Clocking
~~~~~~~~

A_BIST_CLK is tied to the same leaf net of the ``clk_smp`` tree as the SRAM's A_CLK, so both clock pins of an SRAM are sinks of one net, arrive together and keep the early SRAM clock of the functional port. The tree builder may cluster the two pins apart, so the clock tree stage moves any A_BIST_CLK that it finds on another net to the net of its A_CLK and reports the arrival of both pins. The kit's Liberty times A_DOUT from A_CLK alone, and the BIST port's inputs against A_BIST_CLK with the functional port's figures, so the read path that the compare uses keeps the margin of the functional read, and the BIST inputs need the same hold delay as the functional ones. The clock tree stage pads them by the same rule. A_BIST_EN has no timing arc in the Liberty, so no check covers its path. The mode rule gives it two SRAM edges without an access, one on each side of a change, and its register stands in the strip a few microns from the pin, so it settles well inside the cycle.

Mode change at the SRAM
~~~~~~~~~~~~~~~~~~~~~~~

The kit's datasheet allows no read or write in the cycle before and the cycle after A_BIST_EN changes. The wrapper enforces this by itself, whatever its inputs do, so that neither a reset nor the sequencer's timing can break it. It has three registers for the mode: ``select_q`` takes the command's select, ``bist_select_q`` takes ``select_q`` and drives A_BIST_EN, and A_BIST_MEN is driven by a register set only when the command, ``select_q`` and ``bist_select_q`` are all high. The functional A_MEN is set only when all three are low. A_BIST_EN therefore changes only after two edges at which neither enable was set, and no enable is set at the edge after. ``bist_select_q`` has no reset and follows ``select_q``, which clears from the sample domain's synchronously asserted reset, so a reset in mid-run ends the BIST mode by the same sequence. An assertion in the wrapper checks at every edge that the edge before and the edge after a change of A_BIST_EN see A_MEN and A_BIST_MEN low. None of these registers has an asynchronous reset, so no SRAM input moves between clock edges, as for the functional port.

Ports during a run
~~~~~~~~~~~~~~~~~~

From the start edge until done, the block treats every converter sample as invalid, so ``dem_valid`` and ``dem_early_valid`` are low for those samples, ``dem_data`` holds and no coefficient updates. The weight registers change during the run, so the mask starts at the start edge, before any BIST read reaches them. After a passing run every SRAM word is zero, and the weights of every channel are zero until the test program loads them again. A load commit during a run is dropped, and every other register access acts as it does outside a run.

Clock gating
~~~~~~~~~~~~

Outside a run the test logic does not switch. Each channel's command stage, compare pipeline and result registers sit behind one clock gate enabled while the command's select or a read in the compare pipeline is present, and the sequencer's counters behind one enabled while it is busy. Both gates also open in reset, from a flip-flop that takes the synchronized reset, so that the registers behind them clear synchronously while the reset itself reaches only flip-flops. The result registers hold their values after the run because nothing else clocks them. The wrapper's mode and BIST strobe registers are the only test registers clocked in every cycle, five in each channel, about 0.4 mW on the workload at about 8.7 uW each by the figures of the section "Power", and the new clock gates add about 0.1 mW. The BIST address and pattern registers sit behind a gate of their own that opens only for an access. A_BIST_WEN and A_BIST_REN return to 0 with the last access and clear with the reset, because the kit's Liberty charges A_BIST_CLK's edges whenever either is high, about 0.5 to 3.1 mW for ten SRAMs.

Test modes
~~~~~~~~~~

The test logic's flip-flops are scan flip-flops on the chains like any other. In shift and capture, ``test_mode`` forces A_BIST_EN and A_BIST_MEN low at the wrapper's output, so the BIST port is never selected by a scan pattern, and sign-off's test modes see them as constants.

Area
~~~~

Estimated before the RTL, each channel has about 78 flip-flops (the command stage 16, the wrapper's BIST registers 17, the compare pipeline 28, the result 15, the gate enable 2) and about 350 gates (pattern decode 130, compare and lowest-bit encoder 170, the rest 50). The sequencer, the control and status registers and the read-back multiplexer add about 60 flip-flops and 500 gates. At 63.5 um2 a scan flip-flop (sg13g2_sdfrbpq_1) and 9 um2 a gate, that is about 0.089 mm2 in all, and the BIST inputs add up to 750 hold delay cells (about 0.011 mm2) at the clock tree stage. The outline stays as it was sized for the release without the test, at a starting utilization of 63.0%. With the estimate the starting utilization in the same outline becomes about 65.5%.

The first synthesis added 825 flip-flops (78 a channel, 26 in the sequencer and 19 in the registers), 21 clock gates and 8,433 cells, 0.126 mm2 of cell area, half again the estimate. The two pattern decodes, the inject decode, the compare and the encoder take 500 to 600 gates a channel, and about 1,250 cells come from the multipliers that synthesis rebuilt around the compare's load on the weight register. That load also costs the weight-to-product path about 0.03 ns, which matters in the 176 MHz grade, whose worst functional path it was. The floorplan gives the starting utilization with this netlist, and the README's utilization row records it.

Floorplan
---------

The outline is a rectangle about 1.15 times as wide as it is tall, with a notch at its southwest corner a fifth of the width wide and a third of the height tall for the chip's sampling clock synthesizer. The core is sized for a starting utilization of 63%, counting the synthesized cells and the SRAMs over the notched core.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - Channel field
     - The west three quarters above the notch's height, one column per channel with channel 0 at the west edge
   * - SRAM row
     - Along the north edge of the field. Each SRAM is turned so that its 784-um pin edge is vertical at the east side of its own column, pins facing west into that column
   * - Metal5 over the SRAM row
     - The load buses from the register block, each bit at the height of its SRAM pin
   * - Band below the SRAM row
     - The converter inputs going east to their columns and the contributions going east to the tree
   * - Tree column
     - East of the last channel column, its registers in the same bit rows as the contributions
   * - Canceller and LMS
     - East of the tree, beside the east edge, with the output and pilot registers at the pins
   * - Register block
     - Northeast corner, under the register port pins
   * - South band, east of the notch
     - The rest of the LMS toward the east, and the reset, test and clock root logic near the clock pin

Pins follow the data flow. The converter inputs enter on the west edge above the notch, the sample clock and reset on the notch's north face, the demodulator outputs and the pilot on the east edge, the register port on the north edge, and the test ports on the south edge east of the notch.

Signals route on Metal1 to Metal5. The grid uses Metal5 and TopMetal1, and its TopMetal1 stripes are the block's supply pins. TopMetal2 belongs to the chip and stays empty. Metal1 to Metal4 are blocked over the SRAMs, and the SRAM supply bars run east to west once the macro is turned, so each SRAM gets its own grid of vertical TopMetal1 straps joined to its Metal4 bars by via stacks.

Inside each column, the registers of each pipeline stage stand in bit-ordered slices in the converters' bit order, and the weight register stands against the SRAM pin edge in A_DOUT order. A layout stage places all of them from a slice map and fixes them before the placer puts the logic around them, and a check after routing confirms that each still lies within its slice.

Layout stages
-------------

The layout is built in stages, each a script in flow/ that starts from the database of the stage before it: floorplan (with scan replacement and the power grid), placement (with the slice placement), clock tree, routing, ECO, and finish (fill, GDS and the extraction with the fill). From the clock tree on, every stage times the functional mode at the slow and fast corners. The clock tree and ECO stages also time shift and capture at both corners, so that hold is repaired in every mode that sign-off checks. The clock tree stage repairs setup in the functional mode only, because the test modes run at 40 ns.

The ECO stage works on the routed database with the parasitics extracted from it. Where a mode misses the ECO stage's hold margin (0.02 ns) at either corner, or misses setup, slew or capacitance, the stage repairs hold first and the rest after it. Setup at the slow corner is judged with the fill's allowance (section "Metal fill"). It places the new and resized cells with every other cell locked, routes the touched nets again and extracts once more. A routed layout that meets every margin passes through unchanged, and the log says so. Finish takes the ECO stage's database, and CI holds the ECO stage's figures, the worst slack over the three modes, to the open items. You can run the stage alone with ``make eco``.

Spare cells
-----------

From release 1.1 the layout holds spare gates and flip-flops, so that a small logic fix can be made in the metal layers alone. They are added in the placement stage by flow/spares.tcl, after the first global placement and the scan stitching and before legalization, in clusters near the registers of each region of logic. The synthesized netlist does not contain them.

Each cluster holds the cells below. The flip-flops are plain sg13g2_dfrbpq_1, clocked from the clock port of their domain, so that the tree builder balances them with the other registers. Every other input is tied low through an sg13g2_tielo of the same cluster, at most eight inputs to a tie cell (the Liberty fanout limit), which holds the flip-flops in reset. Outputs are left open. The gates and tie cells carry dont_touch, so that no repair removes or resizes them. The flip-flops do not, because the tree builder must reconnect their clock pins and stops on a dont_touch register. Because the spares are added after stitching and are not scan flip-flops, they never join a chain.

.. list-table::
   :header-rows: 1
   :widths: 22 26 12 20

   * - Kind
     - Cell
     - Per cluster
     - Area per cluster (um2)
   * - Inverter
     - sg13g2_inv_2
     - 4
     - 29.0
   * - NAND
     - sg13g2_nand2_1
     - 6
     - 43.5
   * - NOR
     - sg13g2_nor2_1
     - 6
     - 43.5
   * - AND-OR-invert
     - sg13g2_a21oi_1, sg13g2_a22oi_1
     - 2 each
     - 39.9
   * - XOR
     - sg13g2_xor2_1
     - 2
     - 29.0
   * - 2-to-1 mux
     - sg13g2_mux2_1
     - 2
     - 36.3
   * - Buffer
     - sg13g2_buf_4
     - 2
     - 29.0
   * - Reset flip-flop
     - sg13g2_dfrbpq_1 on clk_smp (and on clk_cfg in the register block)
     - 2 (2 more)
     - 98.0 (98.0 more)
   * - Tie cell
     - sg13g2_tielo
     - 8
     - 58.1

A cluster is therefore 406.4 um2, and the register block's 504.4 um2. The flip-flops are the largest share, because a fix in a pipelined datapath most often needs a register, and a register is the cell that a metal change cannot make from gates.

Where a spare stands sets what it can fix. A spare 250 um from the logic adds up to 500 um of wire to the path it enters, about 90 fF with the platform's wire estimate. An X1 NAND drives that in about 0.45 ns at the slow corner and a buf_4 in about 0.27 ns, against the functional setup slack of +0.47 ns at release 1.0. The clusters are placed so that 95% of the registers of each region lie within about 250 um (Manhattan distance) of one. Each region is found by a pattern on the register names. Its registers are sorted along their longer spread, split into groups of equal count, and a cluster is put at each group's median. The table gives the figures of the placement of release 1.1 (run record "Spare cells"), whose first global placement equals that of release 1.0, with x of the columns counted from each column's west edge.

.. list-table::
   :header-rows: 1
   :widths: 20 30 8 26 16

   * - Region
     - Registers
     - Clusters
     - Cluster centres (um)
     - 95% within (um)
   * - Channel column, band
     - Input, product and contribution slices of the channel
     - 1 each
     - (68, 834)
     - 221
   * - Channel column, strip
     - Weight register and SRAM wrapper of the channel
     - 2 each
     - (48, 1242), (48, 1629 to 1635)
     - 185 to 210
   * - Beam-sum tree
     - ``u_tree``
     - 1
     - (1826, 834)
     - 205
   * - Canceller
     - ``u_canceller``
     - 3
     - (1197, 194), (1528, 295), (1845, 353)
     - 338
   * - LMS update
     - ``u_lms``
     - 4
     - (1910, 195), (1675, 467), (1966, 965), (1947, 1384)
     - 301
   * - Register block
     - Handshake and configuration reset synchronizer, under the north edge
     - 1, with the clk_cfg flip-flops
     - (1817, 1635)
     - 204
   * - East port registers
     - ``u_output``
     - 1
     - (1953, 786)
     - 91
   * - West port registers
     - Input slices of every channel
     - none of their own
     - served by the band clusters
     - 251
   * - Register map
     - ``u_regs`` outside the handshake
     - none of their own
     - served by the strip, LMS and register block clusters
     - 232

The canceller and the LMS update spread over the south band and up the east edge, so their farthest registers lie about 300 to 340 um from a cluster. A fix there should drive the longer wire from the cluster's buf_4.

Ten channels give 10 band and 20 strip clusters, and with the other regions 40 in all: 1,442 cells of 16,355 um2. That is 1.14% of the 1.440 mm2 of cells (SRAMs aside) of release 1.0, within the usual 1 to 2%. The spares add about 0.5 points to the utilization over the notched core.

To use a spare, clear its dont_touch, move its inputs from the tie net to the nets of the fix and connect its output, then route the changed nets again incrementally with every cell held. ``make spare-trial`` does this for three spares on a scratch copy of the final database (run record "Spare reach trial"). ``make check-spares`` holds a database to this plan: every spare present with its cell, inputs on tie cells of its own cluster, outputs open, dont_touch kept, and each flip-flop clocked from its own domain.

Metal fill
----------

From release 1.1 the block is delivered filled, so that the density of every window inside its outline is settled by the block itself and its timing can be measured with the fill in place. The finish stage fills the merged GDS in two passes, and the fill shapes are drawn in the top cell on the kit's fill datatype (22).

The first pass runs the kit's own fill procedures from the installed kit (``filler.py`` with its Metal, TopMetal, and Activ and GatPoly macros). They fill only inside a seal ring, so a frame on the seal ring layer, 1.5 um inside the notched outline, stands in for one during the run and is removed afterwards. The kit's no-fill layers are set so that TopMetal2 stays empty for the chip and the SRAMs receive no fill below Metal5. No device shape may lie over a cell, so the front-end fill runs on a copy in which every cell is replaced by a no-fill box 1.1 um larger than the cell, the kit's largest front-end fill spacing. Activ and GatPoly fill therefore lands only in the core margin and in the gaps between the SRAMs.

The kit's squares stand on one fixed grid, and on this block they leave Metal1 to Metal5 under the kit's global density minimum of 35% (the run record "Metal fill and density" has the figures). The second pass, in flow/fill.py, takes the space that is still open, 0.42 um from every drawn shape and every kit square (MFil.c and MFil.b), cuts it with a grid of slots so that no piece is wider than the kit's maximum of 5 um, and keeps the pieces that are at least 1 um wide (MFil.a1). The slots are 0.42 um wide on a 5 um grid on Metal1 to Metal4, and 0.6 um wide on a 4 um grid on Metal5, where the open space is largest and full use would pass the global maximum of 60%. On release 1.6's shorter wiring this leaves Metal2 at 34.1 to 34.9% of the layout, under the global minimum, and the window over the notch short on Metal3 to Metal5, so the fill of Metal2 and of the area above the notch must be made denser in the next layout (run record "Release 1.6").

The density rules measure over the boundary shape, so the finish stage also draws the notched outline on the boundary layer (189/0). TopMetal2 is left empty.

The block's sign-off runs the kit's main deck on the filled GDS, and the main deck holds its own filler rules. These are the spacing of Activ and GatPoly fill to devices, contacts, wells and transistors and the largest area without GatPoly fill (AFil.c, AFil.c1, AFil.d, AFil.e, AFil.j, GFil.d, GFil.e and GFil.i), and the largest fill width and the fill's spacing to drawn metal on Metal1 to Metal5, TopMetal1 and TopMetal2 (M1Fil.a2 to M5Fil.a2, M1Fil.c to M5Fil.c, TM1Fil.a1, TM1Fil.c, TM2Fil.a1 and TM2Fil.c). The fill's own smallest width and spacing (AFil.a, AFil.a1, AFil.b, AFil.i, GFil.a, GFil.b, GFil.c, GFil.f, GFil.j, M1Fil.a1 to M5Fil.a1, M1Fil.b to M5Fil.b, M1Fil.d to M5Fil.d, TM1Fil.a, TM1Fil.b, TM1Fil.d, TM2Fil.a, TM2Fil.b and TM2Fil.d) are among the kit's extra rules, which a release of this size leaves out.

The kit's density deck is not part of the block's sign-off, so the block's drc check no longer runs the global density rules (AFil.g, AFil.g1, GFil.g, M1.j to M5.j, M1.k to M5.k, TM1.c, TM1.d, TM2.c, TM2.d and LBE.i), the 800 um window rules (AFil.g2, AFil.g3, M1Fil.h to M5Fil.h and M1Fil.k to M5Fil.k) or the slit rules (Slt.i). These rules judge the density of a chip, and three of them can only be met at the chip. TM2.c asks for 25% TopMetal2 over the whole layout, and TopMetal2 belongs to the chip. AFil.g2 and M2Fil.h fail on the window (0, 0) to (800, 800) um, which holds the notch. The deck counts the notch, outside the block's boundary, as empty area, whereas at the chip it holds the clock synthesizer. ``make density-record`` runs the density deck and the extra rules on the filled GDS at each release, from a configuration of its own (signoff/xpic_density.toml) and into a folder of its own. It fails if any rule other than these three fails, since that would be a fault of the fill. ``make tm2-free`` checks that the block holds no TopMetal2 shape, and ``make notch-windows`` measures every window that reaches into the notch over the block's part alone. Both are among the own checks of ``make signoff``.

Fill adds capacitance to every wire that it passes. The finish stage draws the fill into the final database, in memory only, as the wires of one grounded net, extracts the layout once more and writes the parasitics with the fill for both corners, scaled as the ECO stage scales its own (``final_filled_slow.spef`` and ``final_filled_fast.spef`` in the layout folder). The fill pieces float. A floating piece between a wire and its surroundings puts its capacitance to the wire in series with its capacitance to everything else, and that series pair is always smaller than the first capacitance taken straight to ground. Grounded fill is therefore the larger load that the fill can put on a wire, and it bounds setup. For hold the lighter load is the harder case, and the layout without fill bounds it from below, so hold is timed both ways. With the fill the wire capacitance of all nets rises by about 10%.

``make fill-timing`` times func, shift and capture at both corners, setup and hold, and the port budgets of the functional mode, once on the parasitics without the fill and once on those with it. It fails on any negative slack with the fill, and it is among the own checks of ``make signoff``. The views of the block are written from the parasitics with the fill (Integration notes).

The ECO stage leaves the fill its share of setup. It judges setup at the slow corner on the route stage's wires taken 15% heavier than the corner's own scale (``fill_allowance`` in flow/settings.tcl), which covers the 10% that the fill adds on average but not the 28% to 45% that it adds to single nets of the read-back path. Where that repair stops short, a second step repairs setup on the wires as drawn, which the route check and the sign-off judge. The finish stage then extracts the filled layout, repairs setup against that extraction and hold after it in two more ECO steps, and where they change the layout finishes and fills it again, and ``make fill-timing`` judges the result. The allowance was set when the test modes' reset path, from ``rst_smp_n`` through the test-mode bypass into the weight memories' re-read flags under the 6.25 ns bound, lost 0.26 ns to the fill and went to -0.201 ns (run record "Timing with the fill in every mode").

Every extraction of the flow gives the cut layers the technology LEF's resistance first (20 Ohm for Via1 to Via4), because the platform's RC script, which sets the estimates, also writes its 2 Ohm vias into the database that extraction reads. The ECO stage estimates the nets that it changes with the technology's vias too, while placement, the clock tree and global routing keep the platform's estimates. The flow's extraction then reads about 2% more capacitance than sign-off's, and its slack on the worst paths lies about 0.07 ns under sign-off's (run record "Release 1.8"). The ECO stage counts and repairs slew, capacitance and fanout with the functional constraints' case analysis lifted, because the timer gives a net held by case analysis, such as every branch of ``scan_en``, no transition, while sign-off judges those nets switching.

Sign-off's timing is of the layout without fill. Sign-off extracts the final DEF itself. Fill in the DEF's FILLS section is read but not extracted, and fill drawn as the wires of a special net is extracted but fails sign-off's placement check and its check that every shape of the database is in the GDS, because the GDS holds the fill on the kit's fill datatype. ``make fill-timing`` is therefore the check of the filled block's timing in every mode.

Power
-----

The block draws 247.0 mW on the testbench's workload at the typical corner, in sign-off's figure for releases 1.1 and 1.2, and its target is at most 210 mW on the same workload, activity window and corner. The run record "Power breakdown of release 1.1" splits the figure:

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - SRAM reads, ten every cycle at 49.6 pJ each
     - 79.4
   * - Register clock pins
     - 39.1
   * - Clock tree buffers and wires
     - 19.1
   * - Registers, data-driven part
     - 32.8
   * - Logic: channels 34.5, tree 2.8, canceller 7.9, LMS update 12.7
     - 58.0
   * - Repair and port buffers
     - 17.8
   * - Hold buffers, spares, leakage
     - 0.9

The SRAMs read every cycle, as the specification requires, so their 79.4 mW stays. The 37 mW to recover must come from the other 167.6 mW, 22% of it. Sign-off counts no glitches, because its activity comes from a simulation without cell delays, so a measure against glitching in the channels' products or the adder trees cannot show in the target. The measures below are tried in this order, and each is judged with ``make power-trial`` at the clock tree stage before the layout is routed.

1. Error path clocks. The update reads the error, its delayed beam sums and the gradient only for a valid sample that carries a pilot, one sample in four on the workload. The registers that only the update reads take a new value only for such a sample, through clock gates enabled by the flags one stage earlier: ``sample_l2`` and ``pilot_term`` at L2 (``valid_l1`` and ``pilot_valid_l1``), ``e`` and ``s_error`` at L3 (``valid_l2`` and ``pilot_valid_l2``), the partial product rows at L4 (``update``) and the gradient at L5 (``update_l4``). These flags are one pipeline: ``update`` is the registered ``valid_l2`` and ``pilot_valid_l2``, and ``update_l4`` and ``update_l5`` follow it. Freeze and restart act only at L6, as before, so the gates never depend on them. The logic of L4, L5 and L6 then switches only when its inputs do. The breakdown gives 23.4 mW for L4, 6.6 mW for L5, 2.6 mW for the logic of L6 and 2.9 mW for the gated registers of L2 and L3, and the 1,552 gated registers take about 1.7 uW each of the tree's last level. Three quarters of that is about 28.6 mW. The cost is 18 clock gates and the paths of their enables. No register joins or leaves the loop, so ``lms_loop_cycles`` stays 7. A gated register holds a stale value on the other cycles, and the accumulators take the gradient only under ``update_l5``, the same flag two stages on, so every port stays bit-exact. The risk is an enable that does not match the accumulators' flag, which would drop or repeat an update. The bench cases converge, tie, saturate and gaps compare every output and every coefficient read back with the model.

2. Weight and write data registers. On the workload the pointing index holds and no entry is loaded, so the 640 weight registers and the 640 write data registers of the SRAM wrappers never change, yet their clock pins draw 4.45 and 4.42 mW and their share of the tree's last level about 2.2 mW. The write data register is clocked only for a load strobe. The weight register already holds through its gate while its SRAM writes, and it now also holds while the SRAM reads the address that it read in the cycle before, since the word is then the same. A write drives A_REN low, so the SRAM does not pass the written word to A_DOUT, and the write breaks the chain of reads. At each edge the wrapper compares the next address with the one in its address register and sets a flag when both the cycle before and the next cycle read and the addresses match. The weight_hold register, which already marks the write cycle, takes that flag one cycle later, so that the weight register holds exactly at the edge that would capture the second read of the address. That is about 11 mW. The cost is ten clock gates, and an 8-bit compare and one flag in each wrapper. The risk is a read of a new address, or the first read after a write or a reset, that fails to load the weight register. The bench case pointing changes the pointing index and loads the entry in use during traffic and checks the cycle at which each channel's weights change, and regs and reset_smp load entries and reset the sample domain between them.

3. Accumulators and coefficients. They change only on an update or a restart, and their registers draw 1.3 and 0.6 mW, of which about 0.9 mW is clock pins. Gating them saves about 0.7 mW. A trial failed the bench at every output. The accumulators have an asynchronous reset, and with their clock held during reset the bench's two-state simulation never ran the reset branch, because a reset that is low from time zero has no falling edge. In silicon the gated accumulators would clear without a clock, so the failure is one of the simulation, but the saving is small against its cost in verification, and the registers stay as they are. For the same reason no register behind a new clock gate has a reset.

4. Repair and sizing. The repair buffers draw 14.5 mW, almost all of it the switching of the wires that they drive, so removing them would move that power to their drivers. Power recovery in the repair of the clock tree stage, which sizes cells down on paths with slack, is tried only if measures 1 and 2 leave less than 2 mW below the target.

5. Clock tree. The sample clock's tree draws 18.8 mW (buffers 8.3, wires 4.4, register and gate pins 6.1) over nine buffer levels, the last of which draws 11.8 mW. The fanout limit of 8 binds the clock nets too, so the leaf level cannot be thinned. Measures 1 and 2 quiet the subtrees behind their gates, and no other change of the tree is planned.

The hold buffers draw 0.16 mW and the 20 data nets of the largest switching power, the converter inputs from the west pins to the far columns, about 0.02 mW each, so neither is worth a measure. Measures 1 and 2 together should give about 40 mW, or about 207 mW. Built, they saved 28.65 and 12.94 mW at the clock tree stage, and the clean-build record run measured 206.19 mW, so measure 4 was not needed (run record "Power recovery").

Speed grade
-----------

A faster grade runs the sample clock at 176 MHz (5.68 ns) with the same function, latencies, outline, pins, SRAMs, floorplan and supply grid. The port budgets stay in absolute time, the crossing bound of the functional mode becomes one period of the grade, and the test modes keep the constraints of the 160 MHz grade. The functional constraints take the period from ``XPIC_SAMPLE_PERIOD`` (6.25 ns unless set), and ``GRADE=176`` builds and signs off the faster grade in a build of its own.

Release 1.4's layout, timed at 5.68 ns with its fill, fails at 826 endpoints, the worst by 0.394 ns, so it reaches 6.074 ns (run record "Speed grade: the layout of release 1.4 at 5.68 ns"). The worst path of each class was read at the slow corner with the fill:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst slack (ns)
     - What the worst path shows
     - Measure
   * - Channel product
     - -0.394
     - The weight register (``sdfrbpq_1``) drives 52 fF with a clock-to-output of 0.56 ns, and a chain of three repair buffers takes 1.09 ns more before the product's gates. The product itself is about 18 cells (3.8 ns). The capture clock arrives 0.12 ns early after the pessimism removal.
     - Time the flow at the grade's period, so that placement, clock tree and repair see these paths, and give the sample and weight registers a stronger drive or a duplicate near each half of the product.
   * - Beam-sum tree
     - -0.372
     - A channel's product register (``co_q[3]``, ``sdfrbpq_1``) drives 180 fF to the tree at a slew of 1.13 ns, so its clock-to-output is 1.15 ns. The tree's adder after it is about 26 cells (4.2 ns).
     - Upsize or buffer the product registers' outputs, which repair leaves alone while the path meets 6.25 ns.
   * - Canceller
     - -0.282
     - A coefficient register drives 172 fF at 0.79 ns clock-to-output, and the canceller's product follows (about 23 cells).
     - As for the product registers, and place the coefficient registers nearer the canceller's products.
   * - LMS loop
     - -0.260
     - From the step register through the shift of the update into the accumulators, about 33 cells. The step register changes only on a register write.
     - Sizing under the grade's constraints first. A pre-decoded step register would shorten the path by its decode, but it changes the RTL and must keep the cycle in which a written step takes effect, so it is reviewed before it is built.
   * - Crossings
     - -0.129
     - The register port's read-back mux, from ``held_addr`` to ``readback`` under the crossing bound, runs through single-drive cells on 68 to 84 fF wires at slews of 0.8 to 1.1 ns.
     - Sizing and buffering under the grade's crossing bound.
   * - Converter inputs, pilot, demodulator outputs, SRAM reads
     - +0.068 and more
     - No endpoint fails. The converter inputs keep +0.068 ns with the fill.
     - None. The converter inputs must be watched when the slices move.

Most of the measures above are sizing and buffering that the flow's own repair makes once it times the grade's period. The first choice was therefore one layout built at 5.68 ns and signed off under both clocks, as a part binned by speed, and two attempts at it were made (run record "Speed grade: the layout of release 1.4 at 5.68 ns"):

1. Synthesis and layout at 5.68 ns met functional setup with the fill (+0.020 ns) without a change of RTL. The layout drew 213.8 mW on the workload at 160 MHz by the flow's extraction, 7.0 mW more than release 1.4 and all of it in combinational cells that synthesis sized for the shorter period. Sign-off's extraction reads about 0.7 mW lower, so the 160 MHz grade would miss its goal of 210 mW by about 3 mW.
2. Synthesis at 6.25 ns and layout at 5.68 ns kept release 1.4's netlist and left the closing to the layout's repair. At the clock tree the layout drew 207.4 mW against release 1.4's 205.9 mW by the power trial, but the repair stopped short on the channel products (-0.072 ns after the tree, -0.099 ns after repair at global route), and the repaired global route overflowed by 2 tracks. With the repair allowed more area for each step of period, global route reached -0.020 ns but overflowed by 6 tracks at scattered Metal2 spots, so detailed routing was not started.

The only layout that closes 5.68 ns costs the 160 MHz grade its power goal, so the grades take two builds. Sign-off's power check confirmed it on the 176 MHz grade's record build: 213.12 mW on the workload at 160 MHz, against 206.19 mW for release 1.4's layout (run record "Release 1.5"). The 160 MHz grade keeps release 1.4's layout, which the constraints' period variable leaves byte for byte as it was. The 176 MHz grade is synthesized and laid out at 5.68 ns. Its cell area without the SRAMs is 6.2% larger (1.565 against 1.473 mm2), and its power is recorded as a figure of its own sign-off. No RTL change was needed, so the pre-decoded step register was not built and the design review gains no rows. The test-mode reset path into the re-read flags, which the grade's ECO repair would not mend, is closed by the ECO stage's upsizing step: it gives the slowest stage of each path that still fails the next drive of its cell, keeps a change only where no scene loses slack, and takes back a cell that legalization moved more than 25 um. Hold is not touched by the period, and the ECO stage repairs what upsized drivers take from short paths.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Path
     - Budget
     - What holds it
   * - SRAM read
     - 5.45 ns of 6.25 ns, about 0.2 ns left after derate, setup and uncertainty
     - Weight register at the pin, no logic on A_DOUT, early SRAM clock
   * - Converter inputs
     - 6.25 - 2.2 - 0.19 = 3.86 ns from pin to register, up to 1.4 mm of wire
     - Input registers in their columns, wires in the band below the SRAMs
   * - Demodulator outputs
     - 6.25 - 3.1 - 0.19 = 2.96 ns from clock to pin
     - Output registers at the east pins
   * - Port registers
     - Within 500 ps of the mean clock arrival
     - One balanced tree from the notch
   * - IR drop
     - 3% per rail
     - Metal5 and TopMetal1 grid
