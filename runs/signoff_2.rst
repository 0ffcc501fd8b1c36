Second full sign-off, and the RTL freeze
========================================

The layout of the run record "First routed layout" (commit 7f4ef10, port buffers at every signal port) was judged by the whole sign-off command, ``signoff run signoff/xpic.toml -j 10 --record``, in the func, shift and capture modes at the slow, typical and fast corners. It took 33 minutes and gave SIGNOFF PASS, and its figures are recorded in runs/signoff.csv.

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 607 s
   PASS  slack        57 of 57 items passed, 616 s
   PASS  mutants      2 of 2 items passed, 1295 s
           note: survivor 13 (all): rtl/xpic_clock_gate.sv:10: gen_channel[6].u_channel.u_weight_gate.enable stuck at 1
           note: survivor 96 (control): rtl/xpic_cdc_handshake.sv:71: u_regs.u_handshake.u_acknowledge_sync.second stuck at 0
   PASS  lvs          10 of 10 items passed, 1695 s
   PASS  drc          3 of 3 items passed, 1946 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   figures: synth_cells=94820 die_area_um2=3.8976e+06 core_area_um2=3.806e+06 cell_area_um2=1.4466e+06
   power_mw=245.49 setup_slack_ns=0.51053 hold_slack_ns=0.004545 output_msps=160
   SIGNOFF PASS xpic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow corner
     - +0.511 ns (adc_data[305] to a channel 9 input register)
   * - Hold slack, func, fast corner
     - +0.122 ns (an A_DIN register of channel 9 into its SRAM)
   * - Hold slack, shift and capture, fast corner
     - +0.0045 ns (scan_in[2] into the first flip-flop of its chain)
   * - Port-register spread of clk_smp
     - 0.081 ns slow, 0.024 ns fast, against 0.5 ns
   * - Clock-pin slew, typical corner
     - 72.8 ps, against 150 ps
   * - Static IR drop
     - 0.13% on VDD and 0.24% on VSS, against 3%, fed over the block's TopMetal1 pins
   * - Power on the workload, typical corner
     - 245.5 mW, with every pin's activity from the simulation
   * - Mutants
     - 29 of 30 and 19 of 20 caught
   * - Coverage
     - 243 of 243 lines and 95 of 95 branches

Against the first run, the port buffers cleared ``electrical``, and the buffers on the scan inputs lifted their hold in shift and capture from -0.008 ns to +0.0045 ns.

Weak points
-----------

- The flow repairs hold in functional mode only, because the functional constraints carry no hold check on ``scan_in``. The scan input paths in shift and capture therefore pass at the fast corner by 4.5 ps, by chance of the port buffers rather than by repair.
- The IR drop is fed over every TopMetal1 pin of the block, as a chip grid on TopMetal2 would feed it. It is the block's share of the 3% that the block and the chip split, and the chip adds its own.
- The DRC ran without the kit's extra rules and without density rules, as a release of this size does.
- The two surviving mutants change nothing at the ports within the specification (reasoned in the testbench's record): the weight clock gate alone, because the kit's SRAM model keeps A_DOUT while it writes, and the acknowledge term of the request accept at these clock rates.

RTL freeze
----------

The RTL is frozen at this commit. Its die at 63% starting utilization over the notched core is 2117.28 x 1840.86 um, with a notch of 423.36 x 612.36 um at the southwest corner and a core of 3.547 mm2 (62.8% at the floorplan). Later RTL changes need a reason from a report, a review row or a failing test.
