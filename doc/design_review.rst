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
