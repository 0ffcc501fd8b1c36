Power closure of release 1.6
============================

With the memory test, the 160 MHz grade's development build of commit 1208dd4 drew 214.07 mW on the workload by sign-off's power check, over the goal of 210 mW. The memory test's own registers account for about 0.8 mW of that. The rest came from the layout, and two changes to the layout flow bring the figure under the goal without a change of RTL, constraints or targets. Every trial below ran at four layout threads from the synthesized netlist of commit 1208dd4, and power is the power trial at the typical corner over the workload's window (``make power-trial``), at the clock tree stage unless noted. On the build of commit 1208dd4 the trial read 213.15 mW at the clock tree stage and 214.70 mW on the final layout, against 214.07 mW in sign-off.

Cause
-----

The routed wire had grown from 5.35 m in release 1.5 to 6.98 m, 30% for 8.7% more cells. Global placement showed the same growth before any repair (4.54 against 5.95 m of HPWL), so the repair buffers and the larger clock tree followed from the placement. The placer's target density was 0.70, and with the memory test's cells in the same outline the least feasible density rose from 0.53 to 0.62. The placer then spread the cells nearly evenly over the core. Nets whose centres lay south of the channel band rose from 30,002 to 39,263, because channel logic was pushed out of the band, and the LMS and canceller swapped places against the floorplan of the plan, the LMS moving to the east column and the canceller to the south band.

The caps of the strips and of the notch corner were not the cause. Release 1.5's placement settings (strips at 40%, no notch cap) gave 6.01 m of HPWL after detailed placement, against 6.20 m with the present caps and 4.77 m in release 1.5. Fixing the LMS accumulators and coefficients in the south band and the canceller's outputs at the east edge for the first placement restored the plan's arrangement, but not the wire (5.64 against 5.59 m of HPWL at the same density), and was not kept.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - HPWL after global placement (m)
     - Setup after the clock tree stage (ns)
     - Power trial (mW)
     - Outcome
   * - Release 1.5's netlist and flow
     - 4.54
     - +0.457
     - 205.85
     - reference
   * - Commit 1208dd4, target density 0.70
     - 5.95
     - +0.460
     - 213.15
     - starting point
   * - Target density 0.78
     - 5.59
     - +0.459
     - 209.00
     - global route +0.121 ns with no overflow, ECO stage -0.031 ns
   * - Target density 0.85
     - 5.40
     - +0.208
     - 209.35
     - the clock tree stage's repair left its margin unmet
   * - 0.78, placement without repair inside the placer
     - 5.65
     - +0.392
     - 210.77
     - rejected
   * - 0.78, the clock tree stage's repair held to failing paths
     - 5.59
     - -0.797
     - 205.92
     - rejected, the repair stopped with 195 endpoints failing
   * - 0.78, the clock tree stage's repair giving slack above its margin for power
     - 5.59
     - +0.368
     - 207.50
     - rejected, -0.323 ns after detailed routing and -0.219 ns after the ECO stage
   * - 0.78, power recovery in a session of its own after the clock tree stage, slow corner alone
     - 5.59
     - +0.286
     - 208.58
     - not kept, 0.4 mW for 0.17 ns
   * - 0.78, power priced in placement and repair (area per power 1)
     - 5.46
     - +0.453
     - 207.71
     - 209.49 mW on the final layout, ECO stage +0.134 ns
   * - 0.78, power priced (area per power 2, area per period 4)
     - 5.51
     - +0.489
     - 206.45
     - kept: 208.29 mW on the final layout, ECO stage +0.240 ns

The kept flow (commits 0e4d131 and a8310fc) places at a target density of 0.78. The layout tool's own settings for power and period are set in a hook file of the tools folder, which placement and the clock tree stage call: a power test with random inputs, with the reset and test ports held by the tool, and a price of power that has the placer line registers up for their clock. In the trial this cut the clock pins' and the repair buffers' power at the same setup. The ECO stage's setup repair now prices the period at 20% of area for 1% of period. At the default price it stopped after a few resized cells with the slack unclaimed, as its log said, and the build at 0.78 ended the ECO stage at -0.031 ns with it and at +0.056 ns without it.

The build of the kept flow gave, before sign-off:

.. code-block:: text

   route: global route overflow 0
   route: setup at slow WNS 0.152 ns TNS 0.000 ns
   eco: slow corner: func_slow setup WNS 0.240 ns TNS 0.000 ns, hold WNS 0.366 ns TNS 0.000 ns
   fill_timing: filled func_slow setup worst 0.196 ns
   fill_timing: filled shift_slow setup worst 0.108 ns
   power_trial: finish stage, 208.29 mW at the typical corner over 25213.0 ns of the workload

The shift and capture modes, whose worst path with the fill was at -0.0000 ns on the build of commit 1208dd4, now keep 0.108 ns.

Sign-off's record run of the same layout read 207.63 mW, +0.305 ns of setup and 6.42 m of wire (run record "Release 1.6"). The shorter wire has a cost: Metal2 now covers 34.85% of the layout, under the density deck's global minimum of 35%, and the window over the notch holds less Metal3 and Metal4, so the density record fails where release 1.5's passed.

176 MHz grade
-------------

The flow is shared by both grades. On the 176 MHz grade's netlist of commit 1208dd4 no flow variant met functional setup by the flow's extraction at the ECO stage:

.. list-table::
   :header-rows: 1

   * - Flow
     - Setup after the ECO stage (ns)
     - TNS (ns)
   * - Target density 0.70, ECO at the default price (build of commit 1208dd4)
     - -0.210
     - -5.910
   * - 0.70, ECO period price 20
     - -0.176
     - -6.474
   * - 0.78, ECO at the default price
     - -0.392
     - -22.888
   * - 0.78, power priced, ECO period price 20 (the kept flow)
     - -0.196
     - -1.763

The worst paths are the channel products and, after detailed routing, the beam-sum tree. A clock tree stage repair at the layout tool's high effort, on top of the kept flow, reached +0.050 ns at global route and -0.565 ns after detailed routing, on the tree's low sums, and was not taken further.

Not checked
-----------

The trials were judged by the flow's own extraction and the power trial. Sign-off's power and timing of the kept flow come from the record runs in run record "Release 1.6". The power test drives the inputs at random, not with the workload, and no trial compared the two.
