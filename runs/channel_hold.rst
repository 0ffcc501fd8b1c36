Channel weight hold test
========================

Each channel's weight register takes the SRAM's A_DOUT with no logic in front of it, so it holds during a load through its clock gate (``u_weight_gate``), which closes while ``weight_hold`` is high. The sign-off mutation check leaves mutant 13 as a survivor: GATE of ``gen_channel[6].u_channel.u_weight_gate`` stuck at 1, so the register loads at every edge. At the block's ports this changes nothing, because ``weight_hold`` follows an SRAM write by one cycle and the kit's SRAM model keeps A_DOUT during the write, so the register takes the word it already holds. The testbench may not reach inside the design, so it cannot see the gate.

``make channel-hold`` tests the hold where it can be seen, at the ports of one ``xpic_channel``. The test (tests/channel_hold_tb.sv) runs the channel alone in four states with the kit's model of sg13g2_slgcp_1 and ``scan_en`` low. It computes every contribution from the definition in the Interface and behaviour page (section Arithmetic), co = w_ch·H + w_cv·V and cross = w_xh·H + w_xv·V, exact in 18 bits. It then compares ``contrib`` bit for bit three edges after the inputs, which is one edge through the input and weight registers, one through the products and one through the contribution registers. A mismatch or an unknown bit fails, and so does a hold cycle in which ``weight_in`` was left unchanged or whose contribution was not compared.

.. list-table::
   :header-rows: 1

   * - Phase
     - Cycles
     - ``weight_hold``
     - ``weight_in``
   * - Directed pairs
     - 6
     - low
     - Full-scale and half-scale words worked out by hand, which also check the reference, then extremes of both signs
   * - Follow
     - 200
     - low
     - A new random word every cycle
   * - Held loads
     - 24 loads, each held for 5 cycles
     - low for the load, then high
     - Differs from the held word in every byte
   * - Random holds
     - 400
     - high in one cycle in three
     - Differs from the held word in every byte
   * - Drain
     - 4
     - low
     - Random

In all, 754 cycles run, 252 of them with ``weight_hold`` high.

Runs
----

Both runs were made on commit 19ae910 at 02:46 UTC. ``CHANNEL_HOLD_FAULT=gate_stuck`` applies tests/faults/gate_stuck.patch, which ties GATE of the clock gate wrapper to 1'b1, to a copy of the wrapper in build/xpic/channel_hold/gate_stuck/ and compiles that copy in place of the original. This is the change of mutant 13. The wrapper has no other instance in the channel.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make channel-hold``
     - CHANNEL HOLD PASS, 751 contributions compared, 252 of them from a held weight, exit 0
     - 1.24 s
   * - ``make channel-hold CHANNEL_HOLD_FAULT=gate_stuck``
     - CHANNEL HOLD FAIL, 252 errors, one for each hold cycle and no other, exit 2
     - 1.02 s

The times are for the whole make call, compilation included. From the run on the mutant (build/xpic/channel_hold/gate_stuck/run.log):

.. code-block:: text

   channel_hold_tb: [1287.5 ns] 200 cycles with a new weight each, 203 contributions compared so far
   channel_hold_tb: ERROR [1318.8 ns] cycle 211: contrib 097dbe8ce0042c3da2, expected 07cc3ffe0fb743e262, the weight changed under weight_hold
   channel_hold_tb: ERROR [1325.0 ns] cycle 212: contrib 10fd7c3e3103f45121, expected f7bebfc7409287df9d, the weight changed under weight_hold
   ...
   channel_hold_tb: 754 cycles, 252 with weight_hold high, 252 of those with weight_in changed
   channel_hold_tb: 751 contributions compared, 252 from a held weight, 753 checks, 252 errors
   CHANNEL HOLD FAIL
   channel-hold: failed

The clean run printed the same counts with ``0 errors`` and ended with ``CHANNEL HOLD PASS``. The first error is the first hold cycle of the held loads. The phases before it passed on the mutant as well, since with ``weight_hold`` low the mutant behaves as the design does.

Two other changes were made by hand in scratch copies, to see that the comparison itself bites. With GATE tied low the weight register never loads and the test failed on unknown contributions from the first compared cycle. With the sign of one product term of ``co_h_q`` flipped it failed at the fourth cycle, on the full-scale word.

Planted fault
-------------

The same patch is a planted fault of the sign-off configuration, ``gate_stuck``, in the form of the reset fault: the command patches a copy of the project, runs ``make channel-hold`` and must find ``the weight changed under weight_hold``, which only a failed comparison in a hold cycle prints. The entry was tried alone, in a scratch configuration in the build folder with the locked limits and this one fault, by ``signoff run build/xpic/fault_trial/gate_stuck.toml --only faults``:

.. code-block:: text

   PASS  faults       1 of 1 items passed, 2 s
           pass gate_stuck: the command exited with 2 and printed 'the weight changed under weight_hold'

The first trial of the entry failed with ``the command prints 'with weight_hold high' without the fault too``. That text was also part of the summary line of a clean run, so the error message was changed to the present one.

The faults check of the committed configuration then ran on commit 7b43fe9, on the final layout of release 1.1, with ``signoff run signoff/xpic.toml --only faults``. All eleven planted faults were caught, the new one among them:

.. code-block:: text

   PASS  faults       11 of 11 items passed, 525 s
           pass gate_stuck: the command exited with 2 and printed 'the weight changed under weight_hold'

Not covered
-----------

- The sign-off mutation check does not count this test, since it runs only benches of the block's own top. Mutant 13 remains a survivor there.
- The test runs on the RTL only, not on the synthesized or routed netlist.
- It drives ``weight_hold`` directly. How the SRAM wrapper forms it from a write, and when a load reaches the weights at the block's ports, are left to the testbench.
- The gate's test enable (``scan_en`` high) is not exercised.
