Design review
=============

The architecture plan was reviewed before design work by readers who had only the requirements and the plan, and a second reading of the plan followed. Each finding below came with a failing case and was fixed in the plan and then in the specification. The last column names the test or run that shows the fix. Every bench run named here passes, and the whole sign-off passed on the routed layout of release 1.0 (run record "Release 1.0").

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The update added the gradient. From the identity with s = 0.5, A·p = 0.25 and k = 4, C_11 grew on every pilot and saturated after about 70 updates. Rounding before or after the negation also differs at a tie (k = 15, gradient 2^-8)
     - high
     - The update is acc - round(2^-k·g), rounded half up first. The Arithmetic section of the specification gives the tie as an example
     - Bench runs ``converge`` (from the identity to a known depolarization matrix, residual checked) and ``tie``; model test of the tie
   * - R2
     - A reset of one domain during a transfer. rst_smp_n after the acknowledge entered the configuration side gave ``cfg_ack`` while the sample domain was in reset. rst_cfg_n clearing the held address and data turned a request in flight into a write of 0 to address 0
     - high
     - Held address, data and read-back words have no reset. Each side keeps a ready flag for the other and withdraws or ignores while the far side is not ready. The specification's phase table states each outcome
     - Bench runs ``reset_smp``, ``reset_cfg`` and ``reset_both``; sign-off ``crossings``
   * - R3
     - The SRAM supply pins are Metal4 bars across its short side. Turned, they run parallel to Metal5, so Metal5 stripes cross none of them and several SRAMs got no strap
     - high
     - Vertical TopMetal1 straps over each SRAM's VDD!, VDDARRAY! and VSS! bars, with via stacks to Metal4. The core straps are aligned with those zones, because separate macro grids were left as islands when the core Metal5 straps were cut at each SRAM
     - check_power_grid in the floorplan stage; sign-off ``macros``, ``grid`` and ``lvs`` passed (run record "Release 1.0")
   * - R4
     - Hold into the SRAM inputs. A_ADDR needs 0.85 to 0.92 ns at the slow corner and 0.34 to 0.38 ns at the fast one against a launch of about 0.35 ns
     - medium
     - Delay cells on every SRAM input, with room kept in each strip, and the early SRAM clock offset stated at both corners
     - Hold at both corners on the SRAM pins: +0.122 ns fast and +0.347 ns slow on A_DIN, with 707 delay cells (run record "Second full sign-off, and the RTL freeze"); in release 1.0 every hold endpoint, the SRAM pins included, has at least +0.123 ns fast and +0.348 ns slow (run record "Release 1.0")
   * - R5
     - An asynchronous reset within about 1 ns of a write edge changes the SRAM address, data or strobe inside its hold window and can leave mixed bits in an entry
     - medium
     - The SRAM input registers have no asynchronous reset and clear from a reset synchronized on assertion
     - Assertion in the SRAM wrapper that the inputs change only at a clock edge, active in the reset runs during loads
   * - R6
     - The loop had one spare register, not two. Merging L7 into L6 in series takes about 6.1 ns, and splitting a stage after the model fixed its latencies breaks bit-exactness
     - medium
     - Seven registers, staging settled by a trial synthesis and placement of the canceller and update before the latencies were fixed, every latency a named constant in the model
     - Trial of the loop at the slow corner (run record "Loop trial at the slow corner"); bench figure ``lms_loop_cycles`` reads 7
   * - R7
     - Stage L5 did not fit: six 3:2 levels and a 30-bit add came to 6.64 ns against 6.25 ns
     - medium
     - L4 takes the first three compression levels, L5 the rest and the add
     - Placed timing of the loop stages at the slow corner (run record "Loop trial at the slow corner"); signed-off setup slack +0.511 ns
   * - R8
     - The 81-um strip beside each SRAM is open only at its south end, which had to carry about 140 wires, 70% of the usable tracks
     - medium
     - Load buses run on Metal5 over the SRAM row at the heights of their pins; a trial global route checks the openings before the slice map is fixed
     - Trial global route at several field widths (run record "First placement at ten channels"): the openings overflowed at a field share of 0.75 and are clear at 0.85

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The demodulator must launch each pilot four cycles before its sample leaves the block, before ``dem_valid`` can show a gap. One invalid cycle ahead of sample 99 paired pilot 100 with sample 99, and both updates used wrong errors
     - high
     - A new output, ``dem_early_valid``, carries each sample's valid six cycles before ``dem_valid``, two cycles before its pilot is due
     - Bench run ``gaps`` compares ``dem_early_valid`` in every cycle
   * - S2
     - Only the SRAM input registers had the synchronized reset. A reset just before a clock edge could return the address select to the pointing index while the write strobe still showed a write, so the committed word landed in the entry in use
     - medium
     - Every register in front of the SRAM inputs (POINTING, load control, strobe, address select) clears from the same reset, synchronized on assertion
     - Bench run ``reset_smp`` commits under reset and checks that no other entry changed
   * - S3
     - The ready flags fell asynchronously inside the domain that kept running, so its flip-flops could disagree or go metastable and a later request could take an old acknowledge
     - medium
     - Two more flip-flops of the receiving domain stand between each flag and its users; the minimum reset lengths cover them
     - Bench runs ``reset_smp`` and ``reset_cfg``; sign-off ``crossings``
   * - S4
     - The binary points of the beam sum, output, amplitude and gradient were undefined, and the two readings differed in the update by a factor of 4096
     - high
     - The Arithmetic section of the specification gives every format and the shift into the accumulator for every CHANNELS
     - Model tests and every bit-exact bench run
   * - S5
     - A commit issued again after rst_smp_n wrote a cleared staging register into the SRAM and was acknowledged
     - medium
     - The staging register has no reset and holds until the master writes it again
     - Bench run ``reset_smp`` commits across the reset and reads the entry back through the weights

Review of the power measures
----------------------------

The measures of the plan's section "Power" add clock gates, so before they were built one reader who had no part in them got only the requirements and the changed plan, and worked cases through them. The rows below are its findings. Those about wording were fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - P1
     - The kit's SRAM model passes a written word to A_DOUT when A_REN is high during the write. A load of the entry in use at edge 10 followed by reads of it at edges 11 and 12 would look like two reads of one address, so the weight register would keep the old word until the pointing index changed
     - high
     - A write drives A_REN low, and the re-read flag needs a read in both cycles, so a write always breaks the chain. The plan says so
     - Bench run ``pointing``, which loads the entry in use during traffic and checks the cycle at which each channel's weights change
   * - P2
     - "An 8-bit compare and one flag" read as a compare of the address register's input with its output, and a flag used at once, holds the weight register one edge early after a pointing change, which keeps the old word for good
     - low
     - The flag is taken one cycle later by the weight_hold register, so the hold falls on the edge that captures the second read. The plan states the form
     - Bench run ``pointing`` (pointing changes during traffic, switch cycle checked)
   * - P3
     - If the update flag that the L4 gate and the accumulators use were formed apart from the flags that gate L2 and L3, a pilot on an invalid sample would let L4 load the stale error and the accumulators apply the last gradient twice
     - medium
     - Every enable comes from one pipeline: ``update`` is the registered ``valid_l2`` and ``pilot_valid_l2``, and ``update_l4`` and ``update_l5`` follow it. Freeze and restart act at L6 alone
     - Bench run ``gaps``, whose pilots fall on valid and invalid samples at random, and ``converge``, ``tie`` and ``saturate``
   * - P4
     - The two measures leave about 2.7 mW below the target, and the trial that judges them runs before routing, against a routed figure
     - medium
     - The routed layout decides: sign-off's power check runs on the routed and filled trial layout before the measures land, and measure 4 stays ready
     - Sign-off power check on the routed trial layout (run record "Power recovery")
   * - P5
     - Measure 3 was dropped on a failure of the two-state simulation, whose reset is low from time zero and has no falling edge, so a gated register with an asynchronous reset never runs its reset branch
     - medium
     - Measure 3 stays dropped, and no register behind a new clock gate has a reset
     - Sign-off gate-level simulation from three random starts and from all ones; ``make xstate`` and ``make xstate-netlist`` in four states
   * - P6
     - The LMS loop table put -A·p among the rows of the L2 sum, from which y is also taken, while measure 1 gates a separate pilot term
     - low
     - The table says that the pilot term is registered apart from the sum at L2 and joins e at L3
     - This plan
   * - P7
     - The SRAM input hold figures ignored the early SRAM clock, which gives back part of the hold time
     - low
     - The plan gives the clock tree stage's rule instead: a delay cell on each input under 0.2 ns of hold slack, round by round
     - Hold at both corners in sign-off's ``slack`` check
   * - P8
     - 37 mW of the 167.6 mW outside the SRAMs is 22%, not a fifth
     - low
     - Corrected
     - This plan

Review of the memory test
-------------------------

The memory test of release 1.6 changes the architecture, so before its RTL one reader who had no part in it got only the requirements and the plan with its section "Memory test", together with the SRAM's datasheet, Liberty and model, and worked cases through it. The rows below are its findings and what was done about each.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - M1
     - The strips stood at 27 to 31% after placement and 33 to 38% with the hold cells, against a cap of 40%. The whole of a channel's test logic in its strip, about 8,100 um2, takes them to 41 to 47% at placement and over 50% with the BIST inputs' hold cells
     - high
     - Only the compare, the pattern decode and the wrapper's BIST registers are meant for the strip. The placement stage puts the BIST registers by name at the BIST pins and the sequencer beside the register block, and leaves the command stages, compare pipelines and results to the placer. The strips' density cap during placement rose from 40 to 50%
     - Placement and global route trials of run record "Memory test layout"; ``make check-slices`` and ``make check-floorplan`` on each grade's final layout
   * - M2
     - The command chain, the results and the fail-path wires add about 55 crossings to each strip opening, which already overflowed at one stage of the floorplan
     - medium
     - The layout goes on only with no overflow at global route. The trials overflowed at the notch's inner corner rather than at the openings, and a density cap of 15% there during placement and routing layer adjustments of 0.25 on Metal2 and Metal3 cleared it
     - Global route overflow in run record "Memory test layout"
   * - M3
     - The re-read hold kept the weight register closed through the whole run while POINTING held, so a good memory would fail at the first read of M1
     - medium
     - The functional read, write and re-read registers are forced low while the test owns the port, and the weight register takes every word
     - Bench run ``pointing`` seed 1 with ``+mbist=good`` (every SRAM passes); ``make clock-gates``
   * - M4
     - Result registers behind a clock gate that opens only during a run could not be cleared by ``rst_smp_n``
     - medium
     - Each channel's gate also opens while the synchronized reset is asserted, and the registers behind it clear synchronously
     - Bench runs ``reset_smp`` seed 1 and ``reset_both`` seed 3 with ``+mbist=reset`` (status and results read 0 after the reset); ``make xstate``
   * - M5
     - With A_BIST_MEN's register set from its inputs alone, the edge at which the reset reaches the wrapper could still start a BIST access, just before A_BIST_EN falls
     - medium
     - A_BIST_MEN, A_BIST_WEN and A_BIST_REN clear from the synchronized reset at the same edge as the mode register
     - The wrapper's assertion on the edges around a change of A_BIST_EN, active in every bench run and in ``make mbist-faults``
   * - M6
     - A reset of the configuration domain alone stopped a run of the sample domain, against the rule that a reset of one domain leaves the other running
     - medium
     - Only ``rst_smp_n`` stops a run. The specification's reset table says so
     - Bench run ``reset_cfg`` seed 2 with ``+mbist=reset`` (the run ends after exactly 17,937 cycles and passes)
   * - M7
     - Seventeen wrapper registers a channel were counted as clocked in every cycle, about 1.5 mW, and a BIST strobe left high would charge A_BIST_CLK's edges, 0.5 to 3.1 mW for ten SRAMs
     - medium
     - Only the five mode and strobe registers are clocked in every cycle. The address and pattern registers sit behind a gate that opens for an access, and the strobes fall with the last access and clear with the reset
     - Sign-off's power check on the workload at 160 MHz against the goal of 210 mW (run record "Release 1.6")
   * - M8
     - A_BIST_EN has no timing arc in the Liberty, so no check covers its path
     - low
     - The plan gives the reason that no constraint is needed: two SRAM edges without an access around each change, and a register a few microns from the pin
     - The wrapper's assertion on the access-free edges
   * - M9
     - The tree builder may put A_BIST_CLK on another leaf than A_CLK, which nothing reported
     - low
     - The clock tree stage moves any such pin to the net of its A_CLK and reports the arrival of both pins
     - Clock tree stage log of each build (it moved one or two pins in the trial layouts)
   * - M10
     - A scan flip-flop is 63.5 um2, not 55, so the estimate was 0.089 mm2 and the start 65.5%. The requirement's 63% cannot hold in the fixed outline
     - low
     - The plan gives the corrected estimate and the synthesized figure. The README's utilization row gives both starts, and the floorplan check bounds growth from the netlist's own start
     - ``make check-floorplan`` on each grade's final layout
   * - M11
     - A write of MBIST_CONTROL during a run could change the fail-path fields in mid-run, and an inject channel of CHANNELS or more was not specified
     - low
     - A write during a run has no effect. An inject channel with no channel behind it flips nothing, and the run passes
     - Bench runs ``regs`` with ``+mbist=inject`` (a start while busy carries other fields; channel 12 passes) and ``pointing`` seed 2 with ``+mbist=requests``
   * - M12
     - After a run cut by ``rst_smp_n``, the first valid samples could be weighted with a pattern word
     - low
     - The specification says that the SRAM contents and the weights are undefined after a cut run until the weights are loaded again
     - Bench runs with ``+mbist=reset`` load and read back entries after the reset
   * - M13
     - The compare loads each bit of the weight register, about 0.03 ns on the weight-to-product path, which was the 176 MHz grade's worst functional path
     - low
     - The plan names the path, and the 176 MHz grade is synthesized and laid out again with the compare
     - Sign-off ``slack`` of the 176 MHz grade's release run

The reader also worked through and found sound the run length of 17,937 cycles, the two select-only cycles of the entry, the A_BIST_EN rule at entry, at exit and under each reset, the valid mask, the March C- elements and backgrounds and the fault classes claimed for them, the BIST port's Liberty figures, the test modes, the register accesses that meet a run, and the rule that no transfer is taken while the sample domain is in reset.

Review of the reset repairs
---------------------------

Release 1.7 repairs two faults of the sample-domain reset that release 1.6 showed at its ports: the first two samples after ``rst_smp_n`` were weighted with the entry in use before it, and a transfer cut by a ``rst_smp_n`` of the minimum length was performed twice. The repairs change the weight memory during the reset and the register port's handshake, so one reader who had no part in them got the requirements, the plan and the specification's sections on the register port, the register map, the memory test and the resets, and worked cases through them edge by edge in timing models of its own. The rows below are its findings. The fix of R1 is the one that the reader proposed, and its models found no failure with it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A second ``rst_smp_n`` arrives while the port is still opening again after an earlier reset of either domain. The echo carried the port's open state, still closed from the first reset, so after the second reset the sample side took that closure as its cue and performed a request that the configuration side then withdrew and issued again. Two 4-cycle pulses 105 ns apart around a CONTROL write of 0x2 restarted the accumulators twice at 160 and 50 MHz
     - high
     - The echo is the ready flag itself, whose chain every reset of the sample domain clears, so a low flag seen after the reset stays low until that reset is over. The sample side takes a low request only at an edge after the one at which it saw the flag low
     - Bench runs ``reset_smp``, which sweep pairs of resets around a restart write
   * - R2
     - A ``rst_smp_n`` of the minimum length stops a memory test run, and the assertion of the SRAM path's reset copy resolves one edge late. The port then has two edges without a read, and the first sample after the reset is weighted with the last word that the memory test read
     - low
     - The SRAM contents are undefined after such a reset, and the specification now says that the weights are too, until the master loads the entry in use. No change to the RTL
     - Bench runs with ``+mbist=reset``, which load and read back entries after the reset
   * - R3
     - With ``cfg_ack`` high and ``cfg_req`` still high, ``rst_cfg_n`` clears ``cfg_ack``, and after the reset the block takes the held ``cfg_req`` as a new transfer, so a completed write is performed and acknowledged again
     - low
     - The specification says that a ``cfg_req`` still high after ``rst_cfg_n`` is a new transfer, and that the master lowers it during the reset. No change to the RTL
     - The bench's master lowers ``cfg_req`` when ``rst_cfg_n`` asserts, in every reset run

The reader also worked through and found sound a single ``rst_smp_n`` of 4 cycles at every phase of a transfer, at 50, 32 and 10 MHz on ``clk_cfg``, at equal clock rates, with ``clk_cfg`` paused and with each synchronizer resolving an edge late, a request held high after ``cfg_ack`` through the reset, back-to-back transfers, both resets together, test mode while ``clk_cfg`` runs faster than the reset (the review of the test-mode ready flags gives the case it missed), the clock ratio bound of ``rst_cfg_n`` alone, a commit in flight at the reset, the weights of the first sample after a reset without a memory test run, and the A_BIST_EN rule under every reset.

Review of the test-mode ready flags
-----------------------------------

Release 1.8 takes the register port's two ready-flag chains out of the test-mode reset bypass, after the fault in row R4. One reader who had no part in the change got the requirements, the plan, the specification and the change, and ran a timing model of the handshake, its two reset synchronizers and a master that keeps to the protocol, with first synchronizer stages that take a random value when their input or clear changes within 0.25 ns of their edge. It swept ``clk_smp`` from 6.25 to 40 ns and f_cfg / f_smp from 1 down to 1/17, ``clk_cfg`` stopping at either level with up to three ``rst_smp_n`` pulses in a stop, and single, paired and mixed resets of both domains. With the change, 3,100 runs with 6.2 million resets passed in both modes, and every test-mode run of the old RTL hung. The checker caught three mutants of the handshake that perform a transfer twice or after it completed.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 27 27

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R4
     - In test mode the sample domain's ready flag was the ``rst_smp_n`` pin, passed through the chain's bypass, so it fell only if a ``clk_cfg`` edge came while the pin was low. After a 4-cycle ``rst_smp_n`` with ``clk_cfg`` stopped, or slower than the reset (25 MHz against 160 MHz), the sample side never saw the flag low and took no request until the next ``rst_cfg_n``
     - high
     - Both ready-flag chains keep their flip-flops in test mode, so a reset clears the chain at once and it stays cleared until two edges of the far clock after the reset ends
     - Bench run ``reset_smp`` of seed 4, whose test-mode port phase fails at all 82 of its points on the old RTL

The configuration side's chain had no such fault, because every ``rst_cfg_n`` lasts at least 4 ``clk_cfg`` periods and ``clk_smp`` is at least as fast, so a ``clk_smp`` edge always samples it. It lost its bypass too, so that both flags follow one rule in both modes, and the reader's models gave the same latencies with and without that part of the change in all 240 cases measured. The first transfer after ``rst_smp_n`` in test mode now waits two more ``clk_cfg`` edges, as in the functional mode (11 against 9 edges at 25 MHz on both clocks), for which the specification gives no figure.

The reader found no new scan problem. The chains' clears were already the reset pins, held high in shift and capture, and the first stage of ``u_sample_ready_sync`` now captures a flip-flop of its own domain where it captured the reset pin. The reader did not model a synchronizer that resolves more than one edge late, a ``rst_cfg_n`` released near a ``clk_cfg`` edge in test mode, or a change of ``test_mode`` outside both resets, which the integration notes rule out.
