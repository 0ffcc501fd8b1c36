Planted faults
==============

Each of the project's own checks is shown to fail on a bad input by the sign-off command's ``faults`` check. The faults are listed as ``[[fault]]`` entries in ``signoff/xpic.toml``. For each one the command copies the project and its build, runs the check on a clean copy, where it must pass, then damages a second copy and runs the check again, where it must fail and print the text given in ``says``.

Every damage except one is made by a target of ``tests/faults/faults.mk``, which includes the Makefile and finds the file through its variables (``FINAL_DB``, ``FINAL_NETLIST``, ``FINAL_GDS``, ``EQUIV_NETLIST``, ``SCAN_REFERENCE``). The route fault asks make which figures file ``route-check`` reads and damages the DEF beside it. The reset fault is a patch to a copy of the RTL (``tests/faults/reset_misses_register.patch``). No layout stage runs again in a damaged copy, because the stage digests depend only on each stage's inputs, and every log of the run shows each stage as ``inputs unchanged``.

Run
---

``signoff run signoff/xpic.toml --only faults --out build/so_faults`` on commit 6cf9039, started at 15:54 UTC on a build whose stage digests match the sources of that commit. It took 4 minutes.

.. code-block:: text

   PASS  faults       7 of 7 items passed, 223 s

.. list-table::
   :header-rows: 1

   * - Fault
     - Damage
     - Check
     - Line printed on the damaged copy
   * - ``slice_register_moved``
     - The first product register of channel 3 is moved one slice pitch (20 um) east in ``final.odb``.
     - ``check-slices`` with ``CHECK_DB=$(FINAL_DB)``
     - ``check_slices: FAIL gen_channel\[3\].u_channel.co_h_i\[0\]$_DFF_P_ (product, channel 3, slice 0) is 20.00 um across and 0.00 um along from its place``
   * - ``scan_flops_swapped``
     - The flops at positions 481 and 482 of chain 3 trade places in ``final.v`` (the scan inputs of three flops are rotated).
     - ``scan-shift`` with ``SCAN_NETLIST=$(FINAL_NETLIST)``
     - ``trace_scan_chains: FAIL chain 3: differs from build/xpic/layout/5_place.chains at position 481 (979 flops traced, 979 listed)``
   * - ``tm2_pair_close``
     - A TopMetal2 line 6 um wide and one 3 um wide, 4.5 um apart over 80 um, are drawn in ``final.gds``.
     - ``tm2-spacing``
     - ``check_tm2_spacing: VIOLATION spacing 4.500 um over a parallel run of 80.000 um, between (1058.640, 926.430) and (1138.640, 930.930)``
   * - ``pin_on_wrong_edge``
     - ``dem_valid`` is moved from the east edge to the south edge, 100 um from the southeast corner, in ``final.odb``.
     - ``check-floorplan`` with ``CHECK_DB=$(FINAL_DB)``
     - ``check_floorplan: FAIL pin dem_valid at (2017.44, 0.36) is not on its side (east)``
   * - ``net_unrouted``
     - Net ``_000010_`` (A_DOUT[0] of the channel 7 SRAM to its weight register) loses its wiring in ``7_route.def``.
     - ``route-check``
     - ``check_route: FAIL unrouted_nets 1, not listed in signoff/pending``
   * - ``reset_misses_register``
     - The reset branch of ``xpic_output`` no longer clears ``dem_valid``.
     - ``xstate``
     - ``xstate_tb: ERROR [1.5 ns] dem_valid is x at the reset assertion``
   * - ``gate_changed``
     - The first NAND gate on ``u_regs.u_handshake.held_addr`` (``_089094_``, part of the register address decode) becomes a NOR in ``final.v``.
     - ``equiv-final``
     - The proof found the netlist different from the RTL at the output ``cfg_rdata[10]`` and named ``_089094_`` as the gate whose change mends every difference.

The ``says`` text of each entry is the part of that line that names the failure. For the equivalence fault it is the port where the difference shows, ``cfg_rdata[10]``.

Route check
-----------

The route check compared only the figures that the route stage wrote, so a net that lost its wires after the stage counted them passed. The check now also reads the DEF beside the figures file and counts every signal net with two or more connections and no wiring.

.. list-table::
   :header-rows: 1

   * - Route check
     - Clean copy
     - Copy with ``net_unrouted``
   * - Before, figures only
     - pass
     - pass (``check_route: pass unrouted_nets 0``)
   * - After, figures and DEF
     - pass (``check_route: 0 unrouted nets in build/xpic/layout/7_route.def``)
     - fail (``check_route: unrouted net _000010_ in build/xpic/layout/7_route.def``)

The DEF is found by the name of the figures file (``7_route.figures`` gives ``7_route.def``), so a stage that writes figures must also write its DEF under the same name.

Copies over 3 GB
----------------

Past 3 GB of build, the command copies only the large files that the run reads or that a fault names in ``needs``. A copy without a stage's output reruns that stage. A trial with the build padded to 3.4 GB and entries that named the stage outputs by a bracket pattern (``[0-9]_*.odb``) reran the floorplan in every clean copy, because the copies held none of the files that the pattern should have matched. It was stopped. Each fault now names ``build/xpic/layout/*.odb`` and ``build/xpic/layout/*.def`` with the synthesized netlist. With those entries a second padded trial caught all seven faults in 298 s, and no stage ran again.

Not covered
-----------

- The damages are made to built files, not by the flow. A fault that the flow itself would make, such as the router leaving a net open, is caught here only as far as it reaches the same file.
- The scan swap is caught by the tracer's comparison with the stitching step's chain list, before the shift simulation runs. Without that list the simulation follows the netlist's own order and passes.
- The reset fault runs on the RTL. ``xstate-netlist`` has no planted fault.
- ``equiv-final`` on the placed or routed netlist (``EQUIV_STAGE``) and the other targets' CI settings (``CHECK_DB``, ``SCAN_NETLIST`` of the route stage) are not exercised by a fault.
