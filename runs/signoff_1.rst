First full sign-off
===================

The first routed layout (commit 874a203, the flow run with ``make views`` at four layout threads) was judged by the whole sign-off command, ``signoff run signoff/xpic.toml -j 8``, in all three modes at the slow, typical and fast corners. It took 32 minutes. Of 30 checks, 27 passed and three failed.

.. code-block:: text

   FAIL  electrical   27 of 28 items passed, 613 s
           fail port_buffers: 110 ports meet logic with no buffer or pad between: adc_data[196],
           adc_data[200], adc_data[202], adc_data[209], adc_data[214] and 105 more
   FAIL  slack        55 of 57 items passed, 620 s
           fail hold/shift/fast_1p32V_m40C: -0.00839 ns (at least 0), scan_in[3] to
           u_canceller.g_product[3].u_partial.rows_out[97]$_DFF_P_/SCD; 2 of 14613 endpoints miss
           fail hold/capture/fast_1p32V_m40C: -0.00839 ns (at least 0), scan_in[3] to ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xpic: run once with --record, and commit it
   figures: synth_cells=94820 die_area_um2=3.8976e+06 core_area_um2=3.806e+06
   cell_area_um2=1.4358e+06 power_mw=243.56 setup_slack_ns=0.45561 hold_slack_ns=-0.00839
   output_msps=160
   SIGNOFF FAIL xpic (not signed off): 27 passed; failed: slack, electrical, record

Timing, clocks, crossings, equivalence with the RTL, DRC, LVS, routing, antennas, the grid and IR drop all passed. Functional setup has 0.456 ns of slack at the slow corner.

Causes and fixes
----------------

- **Port buffers.** Hold repair had put delay cells at most converter inputs, but 110 ports still reached a flip-flop or a gate directly: the rest of the converter inputs, the register port, the output registers and the scan ports. The placement stage now puts an sg13g2_buf_2 at every signal port except the two clocks, at the pin, before the design is repaired.
- **Scan input hold.** The functional constraints carry no hold check on ``scan_in``, because those paths are deselected in functional mode, so the flow never repaired them. In shift and capture they hold by 8 ps too little at the fast corner. The new input buffers add about a gate delay to these paths.
- **Record.** The run's figures are recorded with ``--record`` once a run passes.
