Interface and behaviour
=======================

The XPIC block takes ten dual-polarized subarray channels from the converter bank, weights each channel with a 2x2 complex matrix read from its own SRAM, sums the channels into a co-polar and a cross-polar beam, and removes the remaining cross-polar interference with an adaptive 2x2 complex canceller. The canceller coefficients adapt by LMS against a QPSK pilot reference from the demodulator. A request/acknowledge register port on its own clock loads the SRAMs, sets and reads the controls, and runs a built-in test of the SRAMs.

This page is the specification that the testbench and the reference model are written from. Every number that verification needs is given here once.

Ports
-----

``CHANNELS`` is the channel count, 10 in this implementation. The design builds for 4 to 10 channels, and the figures below hold for every count unless they name one. Every port is synchronous to the clock in the clock column. The direction is seen from the block.

.. list-table::
   :header-rows: 1
   :widths: 26 6 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_smp``
     - in
     -
     - Sample clock, 160 MHz
   * - ``rst_smp_n``
     - in
     -
     - Sample domain reset, active low, asynchronous assertion
   * - ``clk_cfg``
     - in
     -
     - Configuration clock, 50 MHz, asynchronous to ``clk_smp``
   * - ``rst_cfg_n``
     - in
     -
     - Configuration domain reset, active low, asynchronous assertion
   * - ``adc_data[32*CHANNELS-1:0]``
     - in
     - clk_smp
     - Converter samples. Channel c occupies bits ``32c+31:32c`` as {V_Q, V_I, H_Q, H_I}, 8 bits each, H_I lowest
   * - ``adc_valid``
     - in
     - clk_smp
     - All channels carry a sample in this cycle
   * - ``pilot_data[3:0]``
     - in
     - clk_smp
     - Pilot signs {X_Q, X_I, C_Q, C_I}; 1 means -1, 0 means +1
   * - ``pilot_valid``
     - in
     - clk_smp
     - ``pilot_data`` belongs to a pilot symbol in this cycle
   * - ``dem_data[47:0]``
     - out
     - clk_smp
     - Output sample {X_Q, X_I, C_Q, C_I}, 12 bits each
   * - ``dem_valid``
     - out
     - clk_smp
     - ``dem_data`` carries a new sample in this cycle
   * - ``dem_early_valid``
     - out
     - clk_smp
     - The valid of the sample that appears on ``dem_data`` exactly ``EARLY_LEAD`` cycles later
   * - ``cfg_req``
     - in
     - clk_cfg
     - Transfer request
   * - ``cfg_write``
     - in
     - clk_cfg
     - 1 for a write, 0 for a read
   * - ``cfg_addr[11:0]``
     - in
     - clk_cfg
     - Register address, in 32-bit words
   * - ``cfg_wdata[31:0]``
     - in
     - clk_cfg
     - Write data
   * - ``cfg_ack``
     - out
     - clk_cfg
     - Transfer acknowledge
   * - ``cfg_rdata[31:0]``
     - out
     - clk_cfg
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``
     - in
     - both
     - Scan shift enable
   * - ``test_mode``
     - in
     - both
     - Test mode: reset synchronizers bypassed, clock gates open under ``scan_en``
   * - ``scan_in[7:0]``
     - in
     - both
     - Scan chain inputs; chain 7 is the configuration domain's
   * - ``scan_out[7:0]``
     - out
     - both
     - Scan chain outputs, low in functional mode

In functional mode ``scan_en`` and ``test_mode`` must be held low. The scan chains are inserted after synthesis, so in the RTL ``scan_out`` is tied low and ``scan_in`` is unread.

Arithmetic
----------

Every quantity is two's complement. A format Qm.n has m integer bits, the sign included, and n fraction bits, so an integer value v stands for v·2^-n. Every narrowing rounds half up (adds half of the dropped LSB, then truncates toward minus infinity) and then saturates to the narrower range. All other steps are exact.

.. list-table::
   :header-rows: 1
   :widths: 28 10 12 50

   * - Quantity
     - Bits
     - Format
     - Formed as
   * - Sample component (H_I, H_Q, V_I, V_Q)
     - 8
     - Q1.7
     - Port
   * - Weight component
     - 8
     - Q1.7
     - SRAM word
   * - Channel contribution (co, cross), each of I and Q
     - 18
     - Q4.14
     - Exact sum of four products
   * - Exact beam sum b
     - 18 + ceil(log2 CHANNELS)
     - Q.14
     - Exact sum over the channels (22 bits for 10)
   * - Beam sum s, each of I and Q
     - 16
     - Q5.11
     - s = sat16((b + 4) >> 3), for every CHANNELS
   * - Coefficient C_ij
     - 12
     - Q2.10
     - C = sat12((acc + 2^11) >> 12)
   * - Accumulator acc
     - 24
     - Q2.22
     - See the update below
   * - Canceller output y, each of I and Q
     - 12
     - Q5.7
     - y = sat12((P + 2^13) >> 14), P the exact sum of C·s in units of 2^-21
   * - Amplitude A
     - 12
     - Q5.7
     - Register AMPLITUDE, same units as y
   * - Error e
     - 13
     - Q6.7
     - e = y - A·p, exact, from the saturated y
   * - Gradient g_ij, each of real and imaginary
     - 30
     - Q12.18
     - g = e_i·conj(s_j), exact
   * - Step k
     - 4
     -
     - Register STEP, 4 to 15; values 0 to 3 act as 4

The channel weights of channel c are w_ch, w_cv, w_xh and w_xv, each a complex Q1.7 number. With H = H_I + jH_Q and V = V_I + jV_Q, the channel contributes co = w_ch·H + w_cv·V and cross = w_xh·H + w_xv·V. The beam sums are s_1 = Σ co and s_2 = Σ cross over all channels.

The canceller forms y_1 = C_11·s_1 + C_12·s_2 and y_2 = C_21·s_1 + C_22·s_2. ``dem_data`` carries y_1 as C_I and C_Q, and y_2 as X_I and X_Q.

The pilot of stream i is p_i = (±1) + j(±1), with the signs from ``pilot_data`` (C_I and C_Q for stream 1, X_I and X_Q for stream 2). A·p_i therefore has components ±A.

LMS update
~~~~~~~~~~

Each coefficient descends on |e|^2. The gradient of coefficient C_ij is g_ij = e_i·conj(s_j), whose real part is e_I·s_I + e_Q·s_Q and whose imaginary part is e_Q·s_I - e_I·s_Q (components of e_i and s_j). In accumulator units (2^-22) the scaled gradient 2^-k·g is g·2^(4-k), since g is in units of 2^-18. It is rounded half up first and then subtracted:

- d = g for k = 4
- d = (g + 2^(k-5)) >> (k-4) for k = 5 to 15
- acc = sat24(acc - d)

The real and imaginary parts are separate accumulators, each handled as above.

As an example of the tie, take k = 15 and a gradient of exactly 2^-8 (g = 1024). Then 2^-k·g is half an accumulator LSB, d = (1024 + 1024) >> 11 = 1, and the accumulator falls by 1. For g = -1024, d = (-1024 + 1024) >> 11 = 0 and the accumulator does not change. Negating before rounding would give the opposite result in both cases.

All four coefficients update together, on the cycle whose sample was valid at the port and taken (a memory test run drops samples, see section "Memory test"), whose pilot was valid, and while freeze is clear. After reset the accumulators hold the identity: the real parts of C_11 and C_22 hold 2^22 (coefficient 1024), all other parts hold 0.

Pipeline and latencies
----------------------

The pipeline advances every cycle and never stalls. Cycle n below is the cycle in which a sample is presented at ``adc_data`` with ``adc_valid``. The reference model keeps each of these numbers as a named constant.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Constant
     - Cycles
     - Meaning
   * - ``SAMPLE_LATENCY``
     - 10
     - The sample presented in cycle n appears on ``dem_data`` with ``dem_valid`` in cycle n + 10
   * - ``PILOT_LEAD``
     - 4
     - Its pilot must be presented on ``pilot_data`` and ``pilot_valid`` in cycle n + 6, four cycles before the sample appears on ``dem_data``
   * - ``EARLY_LEAD``
     - 6
     - ``dem_early_valid`` in cycle n + 4 equals the ``dem_valid`` of cycle n + 10
   * - ``LMS_LOOP``
     - 7
     - Registers in the adaptation loop. The update from the sample of cycle n is first used by the sample of cycle n + 7
   * - ``WEIGHT_DELAY``
     - 3
     - Cycles from a change of the sample domain's pointing or SRAM state to the weight registers (see below)

The register stages of a sample are the input register, the product register and the contribution register in each channel, three stages of the beam-sum tree (the last holds s), then L1 to L3 of the canceller (L3 holds y and e) and the output register. The pilot register is loaded in the cycle the sample enters L1. The update then passes L4 and L5 (gradient), L6 (accumulator) and L7 (coefficient register). A sample that enters L1 in cycle t is multiplied by the coefficients held in cycle t, which include the updates from every sample that entered L1 in cycle t - 7 or earlier, valid and pilot permitting.

``dem_data`` and ``dem_valid`` are registered. ``dem_data`` changes only in a cycle with ``dem_valid`` high, and otherwise holds the last sample, until ``rst_smp_n`` clears it. ``dem_valid`` is high exactly once for each cycle in which ``adc_valid`` was high, ``SAMPLE_LATENCY`` cycles later, except for the samples that a memory test run drops. The throughput is one sample in every cycle.

The demodulator should place each pilot by ``dem_early_valid``. It is high in cycle n + 4 for a valid sample presented in cycle n, two cycles before the pilot is due, so a gap in the converters' samples is seen before the pilot for the sample after it is launched. A pilot presented with ``pilot_valid`` high in a cycle whose sample is invalid causes no update.

Register port
-------------

Transfer
~~~~~~~~

The port runs a four-phase handshake on ``clk_cfg``:

1. The master drives ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``. It holds all four until ``cfg_ack`` is high.
2. The block performs the access in the sample domain and raises ``cfg_ack``. For a read, ``cfg_rdata`` is valid from the same cycle until ``cfg_ack`` falls.
3. The master lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The master may raise ``cfg_req`` again in the cycle after it sees ``cfg_ack`` low.

A transfer takes 4 to 6 ``clk_cfg`` cycles from ``cfg_req`` to ``cfg_ack`` at the stated clocks, depending on the phase of the two clocks. In general the block takes a request at the first ``clk_cfg`` edge at which ``cfg_req`` is high and the acknowledge of the previous transfer has been seen low in the configuration domain. The access is performed within three ``clk_smp`` edges of that edge, and ``cfg_ack`` rises at the third ``clk_cfg`` edge after the access, each a cycle later when a synchronizer resolves late. With a slower ``clk_smp`` the acknowledge of one transfer can still be high when the master raises the next request, and the block then waits until it has seen it fall. Transfers are performed one at a time and in order, so their order is the order of the handshakes.

Clock ratios
~~~~~~~~~~~~

The register port works at any phase of the two clocks and at any pair of frequencies within these limits:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Clock
     - Supported frequency
   * - ``clk_smp``
     - Up to 160 MHz
   * - ``clk_cfg``
     - Up to 50 MHz, and never above the frequency of ``clk_smp``

There is no lower limit. ``clk_cfg`` may stop between any two of its edges, except while ``rst_cfg_n`` is low, and a transfer then waits for it. A reset needs the clock of its own domain to run.

The upper limits are the frequencies at which timing is closed. The ratio follows from the handshake. In normal operation it holds at any ratio, because each side goes on only after it has seen the other side's level through a two-flop synchronizer, and the held address, data and read-back words are read only under the synchronized request or acknowledge. A reset of the configuration domain alone sets the bound. After ``rst_cfg_n`` asserts, the sample side can still perform the withdrawn request until its copy of configuration-ready has fallen, up to three ``clk_smp`` edges later, and its acknowledge falls one edge after that. The configuration side samples the acknowledge again at the second ``clk_cfg`` edge after its own reset ends at the earliest, and uses it at the fourth, since the port opens one edge after the ready flag. That sampling is more than seven ``clk_cfg`` periods after the assertion when the reset has its minimum length. The acknowledge has therefore settled before it is sampled when four ``clk_smp`` periods are shorter than seven ``clk_cfg`` periods, that is for f_cfg below 1.75 f_smp. Limiting ``clk_cfg`` to the frequency of ``clk_smp`` leaves three ``clk_cfg`` periods for synchronizer resolution and flip-flop delays. In test mode the configuration side leaves its reset as the pin rises, so the acknowledge is sampled more than five ``clk_cfg`` periods after the assertion, which holds for f_cfg below 1.25 f_smp and leaves one ``clk_cfg`` period at the limit. At 50 and 160 MHz the ratio f_cfg / f_smp is 0.31.

Register map
~~~~~~~~~~~~

Addresses count 32-bit words, and all 12 address bits are decoded, so no register appears at a second address. A read of an unmapped address returns 0, and a write to it or to a read-only register is acknowledged and has no effect. Bits that no field covers read as 0 and ignore writes. No read changes any state. The reset column gives the value after ``rst_smp_n``; ``rst_cfg_n`` alone changes no register.

.. list-table::
   :header-rows: 1
   :widths: 12 14 9 8 13 44

   * - Address
     - Register
     - Bits
     - Access
     - Reset
     - Function and side effects
   * - 0x000
     - ID
     - [31:0]
     - RO
     - 0x5850_0A01
     - [31:16] 0x5850, [15:8] CHANNELS, [7:0] revision 0x01
   * - 0x001
     - POINTING
     - [7:0]
     - RW
     - 0x00
     - Pointing index, the SRAM entry that every channel reads. A write changes the weights at edge W + 3 (see below)
   * - 0x002
     - STEP
     - [3:0]
     - RW
     - 0xF
     - k, the step 2^-k. Values 0 to 3 read back as written and act as 4. A write applies to every update that reaches L6 at or after edge W + 1
   * - 0x003
     - CONTROL
     - [0]
     - RW
     - 1
     - Freeze. While it is set the accumulators do not update
   * -
     -
     - [1]
     - W
     - 0
     - Restart. A write with this bit set reloads the identity into the accumulators at edge W + 1. It reads as 0
   * - 0x004
     - AMPLITUDE
     - [11:0]
     - RW
     - 0x000
     - A, Q5.7. A write applies to every error whose L2 stage is loaded at or after edge W + 1
   * - 0x008
     - LOAD_LOW
     - [31:0]
     - RW
     - none
     - Bits 31:0 of the staged weight word
   * - 0x009
     - LOAD_HIGH
     - [31:0]
     - RW
     - none
     - Bits 63:32 of the staged weight word
   * - 0x00A
     - LOAD_COMMIT
     - [11:0]
     - WO
     -
     - [7:0] entry, [11:8] channel. A write stores the staged word in that channel's SRAM at that entry at edge W + 2. Channels CHANNELS to 15 write nothing. Reads return 0
   * - 0x010 + 2i + j
     - COEF_ij
     - [31:0]
     - RO
     - 0x0000_0400 for i = j, else 0
     - Coefficient C_(i+1)(j+1), i and j 0 or 1: [15:0] real, [31:16] imaginary, each sign-extended from 12 bits
   * - 0x018 + 4i + 2j
     - ACC_ij_RE
     - [31:0]
     - RO
     - 0x0040_0000 for i = j, else 0
     - Real accumulator of C_(i+1)(j+1), sign-extended from 24 bits
   * - 0x019 + 4i + 2j
     - ACC_ij_IM
     - [31:0]
     - RO
     - 0
     - Imaginary accumulator of C_(i+1)(j+1), sign-extended from 24 bits
   * - 0x030
     - MBIST_CONTROL
     - [0]
     - W
     - 0
     - Start. A write with this bit set starts a memory test run when none is running. It reads as 0
   * -
     -
     - [8]
     - RW
     - 0
     - Inject enable. The run started by the same write expects the chosen bit inverted in every read of the chosen entry of the chosen channel
   * -
     -
     - [15:12]
     - RW
     - 0x0
     - Inject channel. Values CHANNELS to 15 select no channel
   * -
     -
     - [23:16]
     - RW
     - 0x00
     - Inject entry
   * -
     -
     - [29:24]
     - RW
     - 0x00
     - Inject bit of the 64-bit word
   * - 0x031
     - MBIST_STATUS
     - [0]
     - RO
     - 0
     - Busy. Set from the start until the run ends. While it is set the register reads 0x0000_0001
   * -
     -
     - [1]
     - RO
     - 0
     - Done. Set when a run ends, cleared by the next start
   * -
     -
     - [2]
     - RO
     - 0
     - Pass. Set when a run ends with no channel failed
   * -
     -
     - [16 + c]
     - RO
     - 0
     - Channel c failed in the last run, c = 0 to CHANNELS - 1 ([25:16] for ten channels)
   * - 0x050 + c
     - MBIST_RESULT_c
     - [0]
     - RO
     - 0
     - Channel c, c = 0 to CHANNELS - 1, failed in the last run. Reads 0 while a run is busy, like the fields below
   * -
     -
     - [15:8]
     - RO
     - 0x00
     - Entry of the first failing read of channel c
   * -
     -
     - [21:16]
     - RO
     - 0x00
     - Lowest failing bit of that read

Every write to CONTROL sets freeze from bit 0, a restart included, so a write of 0x2 restarts and clears freeze, and a write of 0x3 restarts with freeze kept. The staging register has no reset, so LOAD_LOW and LOAD_HIGH are undefined until they are written, and they keep their value through both resets. The SRAM word layout is {w_xv, w_xh, w_cv, w_ch}, each component {imaginary, real}, so bits 7:0 hold the real part of w_ch and bits 63:56 the imaginary part of w_xv. The SRAM contents are undefined after power-up and are kept through both resets, except that ``rst_smp_n`` during a memory test run leaves them undefined. Every address that the table does not list is unmapped, so the addresses from 0x050 + CHANNELS up are unmapped. For any sequence of transfers the reference model gives the read data (``transfers``) and the state the sequence sets (``register_state``), SRAM contents and the memory test included. You give it the number of ``clk_smp`` cycles between accesses, and a wait of any number of cycles between two of them, so that its transfers meet a memory test run at the edges where they meet it in the block.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

Each register access takes effect at one ``clk_smp`` edge W, between the rise of ``cfg_req`` and the rise of ``cfg_ack``. A read returns the state just before edge W. Two accesses are at least six ``clk_smp`` edges apart, because each passes the synchronizers in both directions, so the effects of two transfers below never overlap. A memory test run is the exception, since it lasts over many transfers.

- **Two transfers to one register.** They take effect in the order of their handshakes. A read returns the value of every write acknowledged before its request, and a register written twice holds the later value.
- **Staging and commit.** A commit stores the staged word as it stands at its edge W. LOAD_LOW and LOAD_HIGH can be written in either order, and a write to them after a commit was acknowledged does not change what that commit stored. Two commits to one channel and entry leave the later word.
- **Pointing change during traffic.** The weight registers of every channel change together at edge W + 3. The sample presented in the cycle that ends at edge W + 3 is the first with the new weights, and the one before it is the last with the old ones. No sample is ever weighted with a mix of old and new weights, in one channel or across channels. Every sample presented after ``cfg_ack`` rises uses the new weights, and every sample presented before ``cfg_req`` rose uses the old ones.
- **Load of the entry in use.** The SRAM write happens at edge W + 2, and during that cycle the channel's weight register holds. A commit to the entry that the pointing index selects changes that channel's weights at edge W + 4, with the same guarantees as a pointing change. A commit to any other entry leaves the weights unchanged. A pointing change and a commit keep the order of their transfers, since W + 3 of the one and W + 4 of the other can never meet.
- **Coefficient read during updates.** COEF_ij captures the real and imaginary parts of one coefficient at the same edge, so both come from the same update. Two reads, or an accumulator read and a coefficient read, see different edges.
- **Freeze set or cleared with updates in flight.** Freeze is applied at the accumulator stage (L6). An update that reaches L6 at or after edge W + 1 of a freeze write obeys the new value; updates already in L4 and L5 are dropped when freeze is set and applied when it is cleared. Samples keep flowing either way.
- **Restart.** The accumulators take the identity at edge W + 1. An update that reaches L6 at that edge is lost; later updates apply on top of the identity unless freeze is set. To restart cleanly, set freeze, write restart, then clear freeze.
- **STEP and AMPLITUDE.** A STEP write applies to every update that reaches L6 at or after edge W + 1, and an AMPLITUDE write to every error whose L2 stage is loaded at or after edge W + 1. Set them with freeze set if no update may use a mix.
- **Memory test run.** A run lasts from the edge S of its start to its done edge E. A transfer whose edge W lies in S + 1 to E meets the run, and its outcome is given in section "Memory test". It depends only on W, never on how far the run has come.

Memory test
-----------

The block tests its weight SRAMs by itself. One write of MBIST_CONTROL starts a run, which applies a march algorithm to every SRAM at once through the SRAM's BIST port, one operation in every ``clk_smp`` cycle. The block passes no samples while the test runs. At the end MBIST_STATUS gives a pass flag and one failed flag for each channel, and MBIST_RESULT_c gives the first failure of channel c. A passing run leaves every SRAM word at zero, so you load the weights again after it.

Algorithm
~~~~~~~~~

The run applies March C- with seven data backgrounds, in the order D_1 to D_6 and then D_0. Bit i of D_b (i = 0 to 63) is bit b - 1 of i for b = 1 to 6, and D_0 is zero:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Background
     - Word
   * - D_1 to D_3
     - 0xAAAA_AAAA_AAAA_AAAA, 0xCCCC_CCCC_CCCC_CCCC, 0xF0F0_F0F0_F0F0_F0F0
   * - D_4 to D_6
     - 0xFF00_FF00_FF00_FF00, 0xFFFF_0000_FFFF_0000, 0xFFFF_FFFF_0000_0000
   * - D_0
     - 0x0000_0000_0000_0000

For each background D, with ~D its inverse, the six elements below run in turn, and each element goes through all 256 entries in its address order before the next one starts. Where an element has two operations, the read and the write of one entry take consecutive cycles, the read first.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Element
     - Operations on each entry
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

A background takes 2,560 operations and the run 17,920, with no gap between them. Each read is compared with the word it expects, D or ~D. The first mismatch of a run in a channel sets that channel's failed flag and records the entry of that read and the lowest bit in which the word read differs from the word expected. Later mismatches leave the result as it is. Background 0 runs last, so a good memory ends with every word at zero.

Run timing
~~~~~~~~~~

S is the access edge W of the MBIST_CONTROL write that starts the run. The run ends at the done edge E = S + ``MBIST_CYCLES``, with

    ``MBIST_CYCLES`` = 17,922 + CHANNELS + 5 = 17,937 ``clk_smp`` cycles at ten channels,

which is 112.1 us at 160 MHz. Edges S and S + 1 switch the SRAMs to the BIST port, and edges S + 2 to S + 17,921 carry one operation each. The command that ends the run is issued at S + 17,922, reaches channel 0, the farthest, CHANNELS edges later, and five edges after that channel 0 is back on its functional port with its weight register loaded. ``clk_cfg`` does not enter the count.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - What happens
   * - S
     - The start write is performed. MBIST_STATUS becomes busy, and the results and the failed flags clear
   * - S + 1 to E
     - The sample presented in the cycle that ends at each of these edges is dropped
   * - E
     - Busy clears, done sets and pass sets if no channel failed. The results are final, and the weight register of every channel holds the SRAM word at POINTING
   * - E + 1 on
     - Samples are taken as before, weighted with the words that the run left in the SRAMs

Between S and E the SRAM contents and the weight registers are undefined. A read of MBIST_STATUS or MBIST_RESULT_c returns the state just before its edge W, like any read, so a read with S < W <= E returns busy (0x0000_0001) and results of 0, and a read with W >= E + 1 returns the outcome.

Ports during a run
~~~~~~~~~~~~~~~~~~

The block treats each of the ``MBIST_CYCLES`` dropped samples as if ``adc_valid`` had been low. ``dem_valid`` is low for them ``SAMPLE_LATENCY`` cycles later and ``dem_early_valid`` ``EARLY_LEAD`` cycles before that, ``dem_data`` holds the last output, and no coefficient updates from them. A pilot presented for a dropped sample is ignored. With ``adc_valid`` high in every cycle, exactly ``MBIST_CYCLES`` consecutive samples are therefore missing at ``dem_data``. The samples presented in the cycle ending at S and before pass normally, and their updates are applied after S as usual. From then on the coefficients and accumulators keep their values until the run ends, unless a restart reloads them.

The first sample taken after the run, presented in the cycle ending at E + 1, is weighted with the SRAM word at the pointing index. After a passing run that word is zero in every channel, so the block outputs zero until you load weights again. A POINTING write during the run acts at W + 3 as usual, so that sample uses the index of the last POINTING write with W <= E - 2.

After a passing run every word of every SRAM is zero. After a run that fails on a defective memory the contents of that SRAM are undefined. After a run stopped by ``rst_smp_n`` the contents of every SRAM are undefined.

Requests that meet a run
~~~~~~~~~~~~~~~~~~~~~~~~

Every transfer is acknowledged as usual. A transfer whose edge W lies in S + 1 to E has this outcome:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Request
     - Outcome
   * - LOAD_COMMIT
     - Dropped. No SRAM entry is written, during the run or after it. A commit with W >= E + 1 writes as usual, and one with W < S has written its entry before the run starts
   * - LOAD_LOW, LOAD_HIGH
     - Written as usual. The staged word is kept for a commit after the run
   * - POINTING
     - Written as usual, and the weights change at W + 3 as far as the run lets them show (see above)
   * - STEP, AMPLITUDE, CONTROL
     - Written as usual. No update happens from a dropped sample. A restart reloads the identity at W + 1
   * - MBIST_CONTROL write
     - No effect. A second start is ignored and the inject fields keep the values of the running start
   * - MBIST_CONTROL read
     - The inject fields of the running start, with [0] at 0
   * - MBIST_STATUS read
     - 0x0000_0001
   * - MBIST_RESULT_c read
     - 0
   * - Every other read
     - As outside a run, the coefficients and accumulators included

Fail path
~~~~~~~~~

The inject fields let you exercise the compare and the result registers on good memories. When the start write also sets inject enable, every read of the inject entry in the inject channel expects the word with the inject bit inverted. The data written are not changed. On good memories the run then fails in that channel alone, at the first read of that entry (M1 of D_1), and the results are:

- MBIST_STATUS = 0x2 with bit 16 + channel set, pass clear
- MBIST_RESULT_channel = 1 + 256 · entry + 65,536 · bit
- MBIST_RESULT of every other channel = 0

For example, a start with MBIST_CONTROL = 0x115A_3101 (bit 17, entry 0x5A, channel 3) gives MBIST_STATUS = 0x0008_0002 and MBIST_RESULT_3 = 0x0011_5A01. An inject channel of CHANNELS to 15 flips no read, and the run passes (MBIST_STATUS = 0x0000_0006). Inject has no effect on the data written, so the SRAMs end at zero in both cases.

Running the test
~~~~~~~~~~~~~~~~

A test program runs the memory test as follows:

1. Write MBIST_CONTROL with bit 0 set (0x0000_0001, or with the inject fields).
2. Read MBIST_STATUS until done (bit 1) is set. The run takes about 5,600 ``clk_cfg`` cycles at 50 MHz, and the register reads 0x0000_0001 until then.
3. Read pass (bit 2). If it is clear, read MBIST_RESULT_c of each channel whose failed flag is set.
4. Load the weights of every entry in use again through LOAD_LOW, LOAD_HIGH and LOAD_COMMIT, and write POINTING. Restart the coefficients if the canceller must adapt from the identity.

Reset during a run
~~~~~~~~~~~~~~~~~~

``rst_smp_n``, alone or with ``rst_cfg_n``, stops a run. Busy, done, pass, the failed flags, the results and the MBIST_CONTROL fields clear, each SRAM returns to its functional port with no read or write around the change, and the SRAM contents are undefined. After the reset you start the test again or load every entry in use. ``rst_cfg_n`` alone does not stop a run. The run ends at E as it would have, and you read its outcome after the reset.

A start write cut by a reset has the outcome that the table of phases in section "Resets" gives. With ``rst_smp_n`` a run that it started stops like any other, and when the start is issued again after the reset it starts a new run. After ``rst_cfg_n`` alone, a start that is performed and then issued again starts one run, at its first performance, because the second performance meets the run busy.

Resets
------

Each reset is asserted asynchronously and released through two flip-flops of its own domain. A reset of one domain alone clears that domain and leaves the other running.

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_smp_n``
     - 4 ``clk_smp`` cycles
     - The valid pipeline (so ``dem_valid`` and ``dem_early_valid`` are low from the assertion until new samples pass), the output register, POINTING, STEP, CONTROL, AMPLITUDE, the accumulators and coefficients (to the identity), the SRAM control, the memory test (a run stops, and MBIST_CONTROL, MBIST_STATUS and the results clear) and the sample side of the handshake. Not the staging register, the read-back word, the SRAM contents (undefined after a reset that stops a run) or the data pipeline, whose values are not used until a valid sample passes
   * - ``rst_cfg_n``
     - 4 ``clk_cfg`` cycles
     - The configuration side of the handshake and ``cfg_ack``. Not the held address, write flag and write data, nor ``cfg_rdata``'s register. A memory test run continues to its end

The first sample taken after ``rst_smp_n`` rises is the one presented in the cycle that ends at the third ``clk_smp`` edge after the release, or at the first edge in test mode. It is weighted with the word at entry 0, because POINTING resets to 0 and the weight memories read the pointing index during the reset. After a reset that stops a memory test run the SRAM contents are undefined, and so are the weights until the master loads the entry in use.

The registers that drive the SRAM inputs and every register in front of them (the load control, the write strobe, the address select and POINTING) are cleared by a copy of ``rst_smp_n`` that is synchronized on assertion too. A reset therefore never changes an SRAM input between clock edges, and an SRAM write either completes with the committed word at the committed entry or does not happen. The same reset ends a memory test run at a clock edge, and each SRAM leaves its BIST port with no read or write in the cycle before or after the change. The minimum lengths in the table hold for a reset in mid-run too.

No request is taken while the sample domain is in reset, and the only acknowledge that can reach ``cfg_ack`` after ``rst_smp_n`` asserts is that of an access performed before it. Each domain keeps a ready flag for the other, cleared asynchronously by the far reset, released two edges after it ends and passed through two more flip-flops of the receiving domain before any logic uses it. The configuration side opens the port one edge after its flag rises and closes it with the flag. A reset of the minimum length can end before the configuration side's flag falls, so a request can still be taken after ``rst_smp_n`` asserted. The flag is therefore passed back to the sample side through two flip-flops, and after its reset the sample side takes no request until it has seen the flag low and then, at a later edge, the request low. A request taken before the configuration side saw the reset is then performed once, after it is issued again, also when a second reset follows before the port has opened again. The outcome of a transfer cut by a reset depends on its phase:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Phase when the reset asserts
     - ``rst_smp_n`` alone
     - ``rst_cfg_n`` alone
   * - ``cfg_req`` high, access not yet performed
     - ``cfg_ack`` stays low. When the sample domain is ready again, the request is issued again from the held registers and is performed once. ``cfg_ack`` rises at the third ``clk_cfg`` edge after that access, as in general
     - The request is withdrawn and ``cfg_ack`` stays low. The access may still take effect once in the sample domain. The master issues the transfer again after the reset
   * - Access performed, acknowledge not yet seen
     - The access took effect before the reset, and the reset clears its effect like that of any completed write. Either ``cfg_ack`` rises and the transfer ends, or the request is issued again after the reset and is performed once more, which leaves the state of one access made after the reset. ``cfg_ack`` rises at the third ``clk_cfg`` edge after the access that completes the transfer, as in general
     - ``cfg_ack`` stays low. The master issues the transfer again after the reset
   * - ``cfg_ack`` high
     - The transfer completes normally when ``cfg_req`` falls
     - ``cfg_ack`` falls with the reset, and the transfer is complete. A ``cfg_req`` still high after the reset is taken as a new transfer, so the master lowers it during the reset
   * - Both resets together
     - Both domains clear. No access happens after the resets end until a new request is made
     -

A reset of the sample domain also clears what completed writes set in POINTING, STEP, CONTROL and AMPLITUDE, so the master restores them after ``rst_smp_n``. The staged weight word survives, so a commit cut by ``rst_smp_n`` and issued again writes the word the master staged.

Scan and test
-------------

``test_mode`` high bypasses every reset synchronizer, so the reset pins drive the flip-flops directly, opens every clock gate while ``scan_en`` is high, and holds the SRAMs' BIST port inactive, so that no scan pattern reads or writes through it. The register port's two ready-flag chains are not bypassed. A reset of either domain clears the far domain's flag at once and releases it two edges of that domain's clock after it ends, so transfers cut by a reset have the outcomes given under Resets in test mode too, also after a reset that no edge of the other clock samples. Only the delays differ, because each domain leaves its own reset as its pin rises. There are eight chains. Chains 0 to 6 hold the sample domain's flip-flops and chain 7 the configuration domain's; no chain ends on a synchronizer's first stage. Shift and capture run at 25 MHz on both clocks.

Verification notes
------------------

The testbench checks the register map in its regs run. The run first writes and reads every register against its own copy of this page, then resets both domains and plays the register case that the reference model writes into tests/cases (regs.transfers.hex and regs.sram.hex). Every read of the case is compared with the model's read data, and the SRAM entries that the case loads are then read back through the output. The case runs once at 160 and 50 MHz and once with ``clk_smp`` at 62.5 MHz. At that rate the acknowledge of each transfer is still high when the next request is raised, so the case shows whether the block waits for it to fall.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Register
     - Written by
     - Read by
   * - ID
     - regs (no effect)
     - regs, workload, converge, gaps, pointing, the reset runs
   * - POINTING
     - regs, workload, saturate, gaps, pointing, the reset runs
     - regs, workload, converge, gaps, the reset runs
   * - STEP, AMPLITUDE
     - regs, every vector case, the reset runs
     - regs, workload, converge, the reset runs, and gaps (STEP) or saturate (AMPLITUDE)
   * - CONTROL
     - regs, every vector case
     - regs, workload, converge, gaps, the reset runs
   * - LOAD_LOW, LOAD_HIGH
     - every run
     - regs, reset_both, and gaps and the other reset runs (LOAD_LOW)
   * - LOAD_COMMIT
     - every run
     - regs, gaps (reads 0)
   * - COEF_ij, ACC_ij_RE, ACC_ij_IM
     - regs (no effect)
     - regs, every vector case
   * - MBIST_CONTROL
     - pointing seed 1 and seed 2, regs and the reset runs, each in its memory test phase (start, and inject fields in regs, reset_cfg and pointing seed 2)
     - the same phases
   * - MBIST_STATUS, MBIST_RESULT_c
     - (read only)
     - the same phases, before, during and after a run

The memory test phases follow each run's own checks, selected by ``+mbist``: a good run in pointing seed 1 (status, results and the run length of 17,937 dropped samples measured at the ports, then loads and adaptation against the model), requests meeting a run in pointing seed 2, the fail path in regs, ``rst_smp_n``, ``rst_cfg_n`` and both in mid-run in the three reset runs, each with a read in the first ``clk_cfg`` cycle after the reset ends, and a start while busy in regs and pointing seed 2. The bench prints ``FIGURE mbist_cycles``. The bench's SRAMs are the kit's model, which has no defect, so a failure on a real defect is shown by ``make mbist-faults`` instead, outside the testbench: the whole block with an SRAM model of the project's own, in which stuck-at, transition, address and coupling faults are planted one at a time in different channels, and each must be reported at its channel, entry and bit.

Both reset_smp runs also check the first samples after ``rst_smp_n`` and a restart cut by it. Entries 0 and 2 hold different words, POINTING is 2, and one constant sample is valid in every cycle. After a ``rst_smp_n`` of four cycles the bench's own monitor checks that the first output comes from the sample at the third ``clk_smp`` edge after the release, that every later cycle is valid, and that every output uses entry 0. The reset_both run repeats this in test mode, with the first sample at the first edge. The reset_smp runs then sweep a four-cycle ``rst_smp_n`` over 34 offsets, from about 20 ns before to 50 ns after the rise of ``cfg_req`` for a CONTROL write of 0x2, with w_ch = w_xv = 127 and the others 0, samples of +-127 and a pilot in every cycle. Each write must complete, and its outputs must leave the identity output and never return to it, since a second restart would bring them back. A write acknowledged before the reset ends was cleared by it, so its outputs must stay at the identity output. The same runs then cut such a write by two resets, a four-cycle ``rst_smp_n`` and then another one placed at each of 48 points from the end of the first to about 216 ns after it, over the port's reopening, and by ``rst_cfg_n`` followed by ``rst_smp_n`` at 20 points. The reset_both run cuts it by both resets and then ``rst_smp_n`` at 24 points. The write must be performed once after the last reset, with the same checks.

The reset_smp run of seed 4 ends with a phase of the register port in test mode, selected by ``+port=test_mode``, in which no ``clk_cfg`` edge samples a four-cycle ``rst_smp_n``. With both clocks at 25 MHz, ``clk_cfg`` stops after an edge and starts again 480 to 595 ns later, with the reset during the stop, at three points with the port idle and at seven with a CONTROL write of 0x2 stopped after each of its edges. With ``clk_smp`` at the run's period and ``clk_cfg`` at 25 MHz, the reset falls between two ``clk_cfg`` edges at eight offsets with the port idle, and cuts such a write after each of its first eight edges at four offsets each, also with ``clk_cfg`` at 12.5 MHz. After an idle point a STEP write must complete and every register read back. A cut write must complete and be performed once, judged by the outputs as in the restart sweeps, and one acknowledged by the fourth ``clk_cfg`` edge after the assertion must have been cleared by the reset.

No register or field is left unexercised. The following is not checked by any run:

- The restart sweeps cannot see two performances of one write less than about six samples apart, nor a repeat of any other write, whose second performance gives the same state. They watch the outputs for 100 to 190 ns after the write ends, use resets of the minimum length only, never three in a row, and the stated clocks only. The single-reset sweep reaches the phase in which the access was performed before the reset at one point at most in each run. The first-sample check covers one phase of the reset in each run.
- The clock ratio limit is not run at its edge, and apart from the test-mode port phase the reset runs use only the stated clocks. With ``clk_cfg`` at 25 MHz and the reset between two edges, that phase never reaches the case of an access performed before the reset whose acknowledge is lost, which only its points at 12.5 MHz and with ``clk_cfg`` stopped can reach. Its resets are of the minimum length, and no run stops ``clk_cfg`` in the functional mode. With the slowed ``clk_smp`` no reset cuts a transfer. Run by hand with ``clk_smp`` slowed, the reset runs pass at a period of 16 ns. Beyond the ratio limit they fail: from 40 ns the restart sweeps see too few outputs to judge a write, from 60 ns reset_smp and reset_both meet the bench's limit of 64 ``clk_cfg`` cycles for an acknowledge, and from 80 ns reset_cfg fails an output check.
- The weight register's clock gate during a load is not visible at the ports with the kit's SRAM model, because A_DOUT keeps the last word read while the SRAM writes, so a weight register clocked in the load cycle takes the word it already holds. A check of the gated clock needs a reference into the design, and the sign-off builds its mutant and netlist simulations from a flattened design in which no such name exists. No run of the testbench checks it, and the sign-off's mutation check leaves a mutant that keeps the gate open undetected. ``make channel-hold`` checks the hold at the ports of one channel instead, outside the testbench (run record "Channel weight hold test").
- The clock gates of the LMS error path and the weight memories' re-read hold and write data gate save power only, so they are not visible at the ports either. The sign-off's mutation check leaves two of their mutants undetected: a gradient register's gate held open, and the re-read flag never set. ``make clock-gates`` checks every such gate edge by edge against its flags, and the weight memory's ``weight_hold`` against a reference of its accesses, outside the testbench (run record "Clock gate test").
