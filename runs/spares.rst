Spare cells
===========

Release 1.0 held no spare gate for a metal-only fix. Commit e05fab5 adds 40 clusters of spare gates, reset flip-flops and tie cells in the placement stage, planned in the Design plan, section "Spare cells". The RTL and the synthesized netlist are unchanged, and synthesis was not run again. Because the layout settings changed, the layout was rebuilt from the floorplan with ``make finish`` at four layout threads. The checks of this record ran on commit 99b1a53, which changes no input of the layout.

Spares placed
-------------

The spares are added after the first global placement and the scan stitching. The first global placement is therefore that of release 1.0, and the clusters were set from it:

.. code-block:: text

   spares: column3_band, 241 registers, half within 129 um of a cluster, 95% within 221 um, all within 262 um
   spares: west, 320 registers, half within 160 um of a cluster, 95% within 251 um, all within 262 um
   spares: canceller, 918 registers, half within 184 um of a cluster, 95% within 338 um, all within 374 um
   spares: lms, 1610 registers, half within 177 um of a cluster, 95% within 301 um, all within 414 um
   spares: regs, 128 registers, half within 128 um of a cluster, 95% within 204 um, all within 281 um
   spares: tree, 318 registers, half within 113 um of a cluster, 95% within 205 um, all within 238 um
   spares: cluster tree at (1826.2, 833.5) um, 36 cells, 8 tie cells
   spares: 40 clusters, 1442 cells, 16355.0 um2, 1.22% of the 1339205 um2 of placed cells

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Area (um2)
   * - Inverter
     - sg13g2_inv_2
     - 160
     - 1,161.2
   * - NAND
     - sg13g2_nand2_1
     - 240
     - 1,741.8
   * - NOR
     - sg13g2_nor2_1
     - 240
     - 1,741.8
   * - AND-OR-invert
     - sg13g2_a21oi_1
     - 80
     - 725.8
   * - AND-OR-invert
     - sg13g2_a22oi_1
     - 80
     - 870.9
   * - XOR
     - sg13g2_xor2_1
     - 80
     - 1,161.2
   * - 2-to-1 mux
     - sg13g2_mux2_1
     - 80
     - 1,451.5
   * - Buffer
     - sg13g2_buf_4
     - 80
     - 1,161.2
   * - Reset flip-flop, clk_smp
     - sg13g2_dfrbpq_1
     - 80
     - 3,919.1
   * - Reset flip-flop, clk_cfg
     - sg13g2_dfrbpq_1
     - 2
     - 98.0
   * - Tie cell
     - sg13g2_tielo
     - 320
     - 2,322.4
   * - All
     -
     - 1,442
     - 16,355.0

The spares are 1.14% of the 1.440 mm2 of cells of release 1.0, and 1.11% of the 1.469 mm2 of this layout. Every spare was still in place, tied and open in the final database (``check-spares``), and every gate and tie cell kept its dont_touch through repair, clock tree, hold repair, routing and fill. The tree builder took the 82 spare flip-flops as sinks (7,028 against 6,946).

Figures
-------

Slacks are sign-off's, in ns, worst over the modes at the slow corner for setup and the fast corner for hold, unless marked as the flow's own figures (ECO stage, flow extraction). Release 1.0's are those of run record "Release 1.0" and of its ECO stage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Spares (e05fab5)
   * - Setup slack, func, slow
     - +0.472
     - +0.520
   * - Setup slack, shift and capture, slow
     - +0.199
     - +0.201
   * - Hold slack, every mode, fast
     - +0.123
     - +0.116
   * - Setup slack, func, flow
     - +0.226
     - +0.325
   * - Hold slack, fast, flow
     - +0.085
     - +0.096
   * - Router markers, unrouted nets, antennas
     - 0, 0, 0
     - 0, 0, 0
   * - Cells in the final layout (fill aside)
     - 111,279
     - 112,134, of them 1,442 spares
   * - Cell area (um2, SRAMs and fill aside)
     - 1,440,371
     - 1,468,635
   * - Utilization over the notched core
     - 66.9%
     - 67.7%
   * - Clock tree buffers
     - 1,475
     - 1,122
   * - clk_smp arrival at the slow corner (ns)
     - 1.728 to 1.790
     - 1.555 to 1.669
   * - Hold buffers at the clock tree stage
     - 772
     - 782
   * - Cells resized by setup repair at the clock tree stage
     - 21,895
     - 13,622

The cell area grew by 28,264 um2, of which the spares are 16,355. The rest comes from the clock tree and the repairs, which took another course once the tree had 82 more sinks. The tree came out with fewer buffers and 0.05 ns more spread, and setup repair after it downsized 2,960 cells where it had downsized 7,858, so the logic kept 587 fewer cells but about 11,900 um2 more area. To be sure that this change comes from the spares and not from the flow, the layout of release 1.0 was rebuilt from its floorplan in a separate folder with the flow of commit 98b1316. Its final netlist was identical, byte for byte, to that of release 1.0, and so were its ECO stage figures.

Checks
------

``make own-checks`` on the final layout passed: route figures, TopMetal2 spacing, the four-state reset simulation of the RTL and of the final netlist, routed-netlist equivalence, the scan shift through every chain, and the floorplan, slice and spare checks.

.. code-block:: text

   check_route: pass
   check_tm2_spacing: PASS 0 violations (spacing 5 um where a line is wider than 5 um over more than 50 um)
   XSTATE PASS
   [eqcheck] Verdict: EQUIVALENT (exit 0)
   trace_scan_chains: 6936 scan flops, 82 other flops and latches
   SCAN PASS
   check_floorplan: 82 spare flops, plain and open
   check_floorplan: pass
   check_slices: pass
   check_spares: 40 clusters, 1122 of 1122 planned gates and flops, 320 tie cells, 16355.0 um2
   check_spares: pass

The chains hold the same 6,936 flip-flops as before, 978 or 979 to each sample chain and 88 to the configuration chain, and no spare.

``signoff run signoff/xpic.toml --only structure,lvs,equiv,slack,placement --out build/so_spares`` gave:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 48 s
   PASS  structure    6 of 6 items passed, 149 s
   PASS  equiv        6 of 6 items passed, 200 s
   PASS  slack        57 of 57 items passed, 379 s
   PASS  lvs          10 of 10 items passed, 1570 s
   SIGNOFF PARTIAL xpic (not signed off): 5 passed

The equivalence check compared 6,936 registers, as at release 1.0, and LVS compared 224,206 instances, the spares and their open outputs among them. Neither needed an entry for the spares.

Two checks were changed and each was seen to fail on a bad input. The floorplan check now accepts a plain flip-flop only when it is a spare whose output is open. On a copy of the final database with the output of ``spare_tree_flop_smp_1`` on a net, it failed with ``check_floorplan: FAIL spare_tree_flop_smp_1 (sg13g2_dfrbpq_1) is not a scan flop``. The new ``check-spares`` failed on a copy in which ``spare_tree_nand2_1`` was wired into the logic, as the planted fault ``spare_taken`` does:

.. code-block:: text

   check_spares: FAIL spare_tree_nand2_1 has lost its dont_touch
   check_spares: FAIL spare_tree_nand2_1/A is on u_tree.s\[0\], not on a tie cell of spare cluster tree
   check_spares: 2 failures

Not checked
-----------

No full sign-off was run. The groups drc, grid, routing, antenna, macros, crossings, clocks, electrical, sdc, constrained, power, ir, gatesim, faults and record were not run on this layout, and the planted fault ``spare_taken`` has been run by hand only, not through sign-off's faults check. CI (``make ci``) was not run. The views were rebuilt by ``make own-checks``, but the abstract trial was not run again. The record check will fail at the next full sign-off until runs/signoff.csv is written again, because hold slack moved by 6% (0.123 to 0.116 ns) from the figures of release 1.0 that it holds.
