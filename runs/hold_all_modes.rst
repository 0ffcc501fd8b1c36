Hold in every mode, and the ECO stage
=====================================

The layout of the run record "Second full sign-off, and the RTL freeze" passed hold in shift and capture at the fast corner by 4.5 ps. The flow had repaired hold against the functional constraints only, which hold ``scan_en`` and ``test_mode`` at 0 and give ``scan_in`` no hold check, so no stage had seen the scan input paths. They passed because the port buffers happened to add about a gate delay. The worst path ran from ``scan_in[2]`` through its port buffer (sg13g2_buf_1) into the scan input of the first flip-flop of its chain:

.. code-block:: text

   slack min hold  0.004545  u_canceller.g_product[0].u_partial.rows_out[94]$_DFF_P_/SCD  scan_in[2]
   slack min hold  0.007896  u_lms.gradient[2][23]$_DFF_P_/SCD                         scan_in[6]
   slack min hold  0.027239  u_canceller.g_product[3].u_partial.rows_out[97]$_DFF_P_/SCD  scan_in[3]

Fix
---

The layout tool times several modes at once, each with its own constraints and a scene for each corner. The clock tree stage now adds shift and capture, read from their own constraint files, beside the functional mode once setup is repaired, and then repairs hold at 0.15 ns over all six scenes. The flow therefore repairs exactly the constraints that sign-off checks, port budgets of the test modes included, and the functional constraints keep their case analysis. Hold repair added 671 hold buffers against 670 before, and resized the port buffers of ``scan_in[2]`` to ``scan_in[6]`` into sg13g2_dlygate4sd3_1.

A first try added the test modes before setup repair. Setup repair then spent its 0.3-ns margin on test-mode paths as well, added 2,244 buffers instead of 2,054, and left 0.476 ns of setup at the tree stage instead of 0.523 ns (0.309 ns against 0.381 ns after routing, by the flow's own reading). The test modes now join after setup repair, and the tree stage's setup is the same as before.

The new ECO stage (flow/eco.tcl, ``make eco``) sits between routing and finish. It times all three modes at both corners with the routed parasitics. Where a mode misses 0.02 ns of hold, or misses setup, slew or capacitance, it repairs hold first and the rest after it, places only the new and resized cells with every other cell locked, destroys the wires of the touched nets, routes them again incrementally and extracts again. On the rebuilt layout every mode met its margins, and the stage wrote the routed layout through unchanged in 49 s:

.. code-block:: text

   eco: routed: shift_fast setup WNS 4.194 ns TNS 0.000 ns, hold WNS 0.077 ns TNS 0.000 ns
   eco: every mode meets its margins, so the routed layout is written through unchanged

Results
-------

The layout was rebuilt from the floorplan with ``make finish`` at four layout threads, because the settings file changed. It was then judged by ``signoff run signoff/xpic.toml --only timing``, which passed all eight timing checks (slack, electrical, clocks, sdc, constrained, exceptions, corners and parasitics) in 910 s. The before column is ``signoff run signoff/xpic.toml --only slack`` on the layout of the run record "Second full sign-off, and the RTL freeze". Slacks are in ns, and no endpoint missed in either run, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Hold WNS before
     - Hold WNS after
     - Hold TNS before, after
     - Setup WNS before
     - Setup WNS after
   * - func
     - slow
     - +0.347
     - +0.341
     - 0, 0
     - +0.511
     - +0.629
   * - func
     - typical
     - +0.205
     - +0.200
     - 0, 0
     - +1.913
     - +1.979
   * - func
     - fast
     - +0.122
     - +0.118
     - 0, 0
     - +2.546
     - +2.549
   * - shift
     - slow
     - +0.132
     - +0.340
     - 0, 0
     - +0.731
     - +0.676
   * - shift
     - typical
     - +0.055
     - +0.200
     - 0, 0
     - +2.941
     - +2.892
   * - shift
     - fast
     - +0.0045
     - +0.106
     - 0, 0
     - +4.154
     - +4.082
   * - capture
     - slow
     - +0.132
     - +0.341
     - 0, 0
     - +0.731
     - +0.676
   * - capture
     - typical
     - +0.055
     - +0.200
     - 0, 0
     - +2.941
     - +2.892
   * - capture
     - fast
     - +0.0045
     - +0.106
     - 0, 0
     - +4.154
     - +4.082

The worst hold in shift is now ``scan_in[1]`` into ``gen_channel[3].u_channel.sample_q[31]`` at +0.106 ns, beside the converter inputs at +0.118 ns. Functional setup kept its worst path (``adc_data[305]`` into a channel 9 input register). Its gain from +0.511 to +0.629 ns comes from the new route, not from the repair, because the tree stage's setup is unchanged at +0.523 ns. The own checks (``make own-checks``) all passed on the rebuilt layout: routed figures, TopMetal2 spacing, both four-state reset runs, equivalence of the final netlist with the RTL, scan shift through every chain, and the floorplan and slice checks. ``signoff run --only placement,routing,antenna`` passed as well, with a cell area of 1.4467 mm2 without the SRAMs.

ECO stage on the earlier layout
-------------------------------

To exercise the repair path, the ECO stage also ran on the routed database of the run record "Second full sign-off, and the RTL freeze", on which shift and capture missed the margin. It added 11 delay cells, resized the port buffers of ``scan_in[2]``, ``scan_in[3]``, ``scan_in[5]`` and ``scan_in[6]`` into delay cells, routed 29 nets again with no router marker, antenna or open, and took 90 s. No other cell moved, the slice check and the floorplan check passed on its final database, and its netlist was proven equal to the RTL. ``signoff run --only slack,electrical`` and ``--only placement,routing,antenna`` on it passed every check:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed layout
     - After the ECO stage
   * - Hold WNS, shift and capture, fast corner
     - +0.0045
     - +0.117
   * - Hold WNS, func, fast corner
     - +0.122
     - +0.122
   * - Setup WNS, func, slow corner
     - +0.511
     - +0.511

Not checked
-----------

- The whole sign-off was not run on the rebuilt layout. Its timing, placement, routing and antenna checks were, and DRC, LVS, power, IR drop and the function checks were not.
- The layout from the ECO stage's repair path was not taken through DRC or LVS. It serves only to show the repair, and the committed flow passes the routed layout through unchanged.
- The ECO stage's slew, capacitance and setup repairs were never triggered, because no routed layout missed those limits.
- ``make ci`` was not run from end to end. The ECO stage adds 49 s to CI's layout time when it passes the layout through, and about 90 s to 150 s when it repairs.
- The flow reads hold 20 to 40 ps lower than sign-off at the fast corner, and setup 0.13 to 0.23 ns lower at the slow corner, so the ECO stage's 0.02-ns hold margin stands on the safe side.
