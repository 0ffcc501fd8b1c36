Clock gate test
===============

The power measures 1 and 2 of the Design plan (section "Power") put clock gates on registers whose changes never reach the ports. In the canceller, ``sample_l2`` and ``pilot_term`` take a new value only for a valid sample with a pilot (``u_error_gate_l2``, enabled by ``valid_l1`` and ``pilot_valid_l1``), and ``e`` and ``s_error`` one stage later (``u_error_gate_l3``, ``valid_l2`` and ``pilot_valid_l2``). In the update, each of the eight partial product rows has a gate enabled by ``update`` and each of the eight gradient registers one enabled by ``update_l4``. In each weight memory the write data register is clocked only for a load strobe, and ``weight_hold`` is also high while the SRAM reads the address that it read at the edge before. Because none of this is visible at the ports, the sign-off mutation check leaves two mutants alive: survivor 12 (``update_l4`` stuck at 1 at GATE of ``u_lms.g_gradient_register[5].u_gradient_gate``) and survivor 107 (``load_strobe`` stuck at 1 in the ``~load_strobe`` term of ``gen_channel[9].u_weight_ram.reread_q``, so the weight register never holds through a re-read).

``make clock-gates`` tests the gates where they can be seen. The test (tests/clock_gates_tb.sv) runs in four states with the kit's models of sg13g2_slgcp_1 and of the SRAM, and passes when it exits cleanly and prints ``CLOCK GATES PASS``.

What the test checks
--------------------

The LMS loop part connects ``xpic_canceller`` and ``xpic_lms`` as the block does and drives random beam sums, ``s_valid`` with gaps, pilots on valid and invalid samples, random freeze, restart, STEP and AMPLITUDE, and one reset in mid-traffic. The test keeps its own flag pipeline from the driven inputs: ``s_valid`` and ``pilot_valid`` registered at L1 and again at L2, ``update`` as the registered L2 pair, and ``update_l4`` one stage later. After every falling edge it counts the rising edges of each of the 18 gated clock nets since the last check. A gate must have risen exactly once when its enable (or ``scan_en``) was high before the edge, and never otherwise, and every gated clock must be low in the low phase. It also compares ``update`` with its own flag, and ``s_error`` with the beam sums of the last sample with a pilot that has reached L3.

The memory part runs one ``xpic_weight_ram`` and keeps a reference of the SRAM: a strobe registers a write of ``load_data`` to ``load_entry``, any other cycle a read of the pointing index, a reset cycle no access, and the SRAM performs each access one edge later. After every edge the test checks the following:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Rule
   * - ``weight_hold``
     - High after a write, and after a read of the address that the edge before also read. Low after a reset cycle, after no access, and after a read of a new address or the first read after a write or a reset
   * - A_DOUT
     - The reference word after every read of a known entry
   * - Channel weight register
     - Modelled in the test as a register that takes A_DOUT at every edge with ``weight_hold`` low. It must always hold the word of the last read before the edge
   * - Write data gate and A_DIN
     - One rise at each edge after a load strobe (or with ``scan_en`` high) and none at others. A_DIN changes only at those edges and then equals ``load_data``
   * - SRAM contents
     - After each write, the entry in the SRAM model holds the written word

``load_data`` changes in every cycle, so a write data register clocked without a strobe would take a new word. The traffic loads 16 entries back to back, then runs six runs of 40 steady reads, loads of the entry in use and of other entries, pairs of back-to-back loads, pointing changes every one to four cycles, four resets of one and four cycles in mid-traffic with a load just before them, 20 cycles with ``scan_en`` high and 800 random cycles. At its end the test fails unless each kind of event was met at least once: every gate both open and closed in functional cycles, scan cycles, holds after writes and re-reads, and loading reads of a new address, after a write and after a reset.

Runs
----

The runs were made on commit 076dd6f. ``CLOCK_GATES_FAULT=NAME`` applies tests/faults/NAME.patch to a copy of the RTL file that the patch names, in build/xpic/clock_gates/NAME/, and compiles that copy in place of the original.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
     - Time
   * - ``make clock-gates``
     - CLOCK GATES PASS, 72,087 checks, 0 errors, exit 0
     - 1.23 s
   * - ``make clock-gates CLOCK_GATES_FAULT=gradient_gate_open``
     - CLOCK GATES FAIL, 1,129 errors, exit 2
     - 1.30 s
   * - ``make clock-gates CLOCK_GATES_FAULT=reread_lost``
     - CLOCK GATES FAIL, 1,024 errors, exit 2
     - 1.31 s

The times are for the whole make call, compilation included. The test simulates 10.9 us (1,734 loop cycles and 1,467 memory cycles compared).

On the RTL every gate rose exactly as often as its enable asked:

.. list-table::
   :header-rows: 1

   * - Gate
     - Rises
   * - ``u_canceller.u_error_gate_l2``
     - 610
   * - ``u_canceller.u_error_gate_l3``
     - 609
   * - ``u_lms.g_product[0..7].u_partial_gate``
     - 607 each
   * - ``u_lms.g_gradient_register[0..7].u_gradient_gate``
     - 605 each
   * - ``u_weight_ram.u_data_gate``
     - 177

Of the 1,734 loop cycles, 61 ran with ``scan_en`` high, and every gate rose in each of them. The memory part held ``weight_hold`` high after 151 writes and 1,024 re-reads, and low for 146 reads of a new address, 120 first reads after a write and 7 first reads after a reset. It compared 1,297 reads, 1,448 weight register words and 155 writes in the SRAM.

Planted faults
--------------

tests/faults/gradient_gate_open.patch enables the gate of gradient register 5 in every cycle, the change of survivor 12. The test fails from the first cycle after reset, once for each of the 1,129 cycles in which ``update_l4`` was low, and the other 17 gates still match:

.. code-block:: text

   ERROR: tests/clock_gates_tb.sv:26: clock_gates_tb: [38.5 ns] u_lms.g_gradient_register[5].u_gradient_gate rose at the last edge, though its enable was low
   ...
   clock_gates_tb:   u_lms.g_gradient_register[5].u_gradient_gate: 1734 rises, 605 expected
   clock_gates_tb: 72087 checks, 1129 errors
   CLOCK GATES FAIL

tests/faults/reread_lost.patch never sets ``reread_q``, the change of survivor 107. The test fails once for each of the 1,024 re-read holds and nowhere else, since every word still reaches the weight register:

.. code-block:: text

   ERROR: tests/clock_gates_tb.sv:26: clock_gates_tb: [151.0 ns] weight_hold is 0, expected 1 after a re-read of entry 14
   ...
   clock_gates_tb: 72087 checks, 1024 errors
   CLOCK GATES FAIL

Both are planted faults of the sign-off configuration, ``gradient_gate_open`` and ``reread_lost``, in the form of ``gate_stuck``. The entries were tried alone, in a scratch configuration in the build folder with the locked limits and these two faults, with ``signoff run build/xpic/fault_trial/clock_gates.toml --only faults --out build/so_faults``:

.. code-block:: text

   PASS  faults       2 of 2 items passed, 3 s
           pass reread_lost: the command exited with 2 and printed 'weight_hold is 0, expected 1 after a re-read'
           pass gradient_gate_open: the command exited with 2 and printed 'u_gradient_gate rose at the last edge, though its enable was low'

Five other changes were made by hand in scratch patches, to see that each rule bites. All failed:

.. list-table::
   :header-rows: 1

   * - Change
     - First message
     - Errors
   * - ``reread_q`` without the address compare
     - ``weight_hold is 1, expected 0 after a read of entry 6 that is not a re-read``
     - 838
   * - ``reread_q`` without ``read_q``
     - ``weight_hold is 1, expected 0 after a read of entry 5 that is not a re-read``
     - 404
   * - Write data gate enabled in every cycle
     - ``u_weight_ram.u_data_gate rose at the last edge, though its enable was low``
     - 2,580
   * - L3 gate enabled by the L1 flags
     - ``u_canceller.u_error_gate_l3 rose at the last edge, though its enable was low``
     - 1,610
   * - Partial product gates enabled by ``update_l4``
     - ``u_lms.g_product[0].u_partial_gate did not rise at the last edge, though its enable was high``
     - 4,032

Not covered
-----------

- The sign-off mutation check does not count this test, since it runs only benches of the block's own top. Survivors 12 and 107 remain survivors there.
- The faults check of the whole committed configuration was not run, because its other faults need the final layout. Only the two new entries ran, in the scratch configuration above.
- The test runs on the RTL only, not on the synthesized or routed netlist, and in zero-delay simulation, so it says nothing about the timing of the gates' enables.
- Of the gated registers, only ``s_error`` is compared. ``pilot_term``, ``e``, the partial product rows and the gradient are left to the testbench, which compares every output and coefficient with the model.
- The memory runs alone, with its strobes and pointing index driven directly, not from ``xpic_regs``, and the weight register is a model in the test, not ``xpic_channel``. One wrapper stands for all ten, and the traffic uses 16 entries.
- The test takes a reset cycle to clear ``weight_hold`` at its edge, as it clears the other control registers of the SRAM path. The loop's reset is asserted and released only in the low phase of the clock.
