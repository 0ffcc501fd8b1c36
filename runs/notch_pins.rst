Notch pins on the face
======================

``clk_smp`` and ``rst_smp_n`` enter on the notch's north face. Until this run they stood one Metal2 spacing (0.22 um) above the face, inside the outline, because the router had marked a short at each pin when it touched the notch, and the abstract trial failed on them. They now lie on the face with their south edges at y = 612.36 um, in the database, the DEF, the GDS and the abstract.

Cause
-----

The notched outline makes the layout database cover the notch, (0, 0) to (423.36, 612.36), with one obstruction on every layer and a placement blockage. These obstructions are reserved to the database and are not written to the DEF, which carries only the outline. A pin whose shape starts at the face abuts the Metal2 obstruction along its 0.2-um south edge. The router counts that contact as a short of zero height, and it says that no wire can mend it. The pin itself does not reach outside the die, and the edge of the outline is not what the router sees.

The fault was reproduced on a copy of the signed-off routed database, with both pins lowered 0.22 um onto the face, their wires removed and the detailed router run again:

.. code-block:: text

   [WARNING DRT-9950] 2 violations lie between ports or fixed metal and a notch of the die,
     which counts as an obstruction (first: clk_smp). No wire mends them.
   Violations left: 2 Short on Metal2.
     1 at ( 211.58 612.36 ) - ( 211.78 612.36 ): an obstruction takes the tracks
     1 at ( 231.74 612.36 ) - ( 231.94 612.36 ): an obstruction takes the tracks

   violation type: Short
           srcs: net:clk_smp obstruction:
           bbox = (211.5800, 612.3590) - (211.7800, 612.3610) on Layer Metal2

The same copy was routed with the Metal2 obstruction of the notch changed and nothing else:

.. list-table::
   :header-rows: 1

   * - Metal2 obstruction of the notch
     - Router markers at the two pins
   * - Up to the face, as the outline makes it
     - 2 Short (zero height)
   * - Ends 0.10 um below the face
     - 2 Metal Spacing
   * - Ends 0.21 um below the face (the Metal2 spacing)
     - 0
   * - Removed
     - 0

The router therefore holds a pin to the ordinary Metal2 spacing against the notch's obstruction. Sign-off's routing check, run on the DEF of that copy with both pins on the face, passed with no violation, no short and no wire outside the die, so only the router of the flow marks the contact.

Fix
---

The floorplan places both pins with their shapes from the face upwards, and then redraws the notch's Metal2 obstruction so that it ends one Metal2 spacing (0.21 um, read from the technology LEF) below the face. The strip that this leaves outside the die is narrower than a wire and its spacing, so no wire can use it. The new obstruction is again reserved to the database, which keeps it out of the DEF as before. The other layers keep the outline's own obstructions, because the pins are on Metal2 alone.

The floorplan check now demands that the outer edge of every pin lies exactly on its side of the outline, and the notch pins' south edges on the face. On the signed-off layout it fails on the two lifted pins and nothing else:

.. code-block:: text

   check_floorplan: FAIL pin clk_smp from (211.580, 612.580) to (211.780, 613.300) is not on its side (notch)
   check_floorplan: FAIL pin rst_smp_n from (231.740, 612.580) to (231.940, 613.300) is not on its side (notch)
   check_floorplan: 2 failures

The planted fault that moves ``dem_valid`` onto the south edge is still caught, with ``pin dem_valid from (2017.340, 0.000) to (2017.540, 0.720) is not on its side (east)``.

Rebuild
-------

The layout was rebuilt from the floorplan with ``make finish`` at four layout threads, with the synthesized netlist unchanged. The placement changed throughout, although the pins moved by only 0.22 um: 86,284 of the 90,607 cells that both placements hold moved, by 15.7 um at the median. The flow itself repeats exactly. The previous floorplan script, run again in a separate folder, gave the same slacks and overflow as the layout in the build folder at every stage. The pins moved without the new obstruction gave yet another placement, so the placer reads the obstruction too. That placement, taken through the whole flow, had no overflow at the global route, and the detailed route then ended with the two shorts of DRT-9950 at the pins, as in the first routed layout.

The new placement stopped the route stage. With 40% of Metal2 held back, the global route kept one track of overflow, and the route stage stops at any overflow:

.. code-block:: text

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   route: global route overflow 1
   Error: route.tcl, 115 route: overflow 1 and setup WNS 0.164 ns at global route; detailed routing not started

That track lay on Metal2 at (1627.2, 921.6) um, in the band below the SRAM row. With the clock tree that repairs hold in every mode, the same placement again kept one track, at (619.2, 604.8) um, east of the notch's inner corner. A copy of the route stage that went on past the stop closed the first of these with no router marker, and that layout passed the abstract trial and sign-off's DRC and LVS. The global route now holds back 35% of Metal2. On both clock trees it then left no overflow, and the detailed route closed with no marker.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout with the pins lifted
     - Pins on the face
   * - South edge of the notch pins (um)
     - 612.58
     - 612.36
   * - Abstract pin shape of ``clk_smp`` (um)
     - 211.58 612.58 211.78 613.30
     - 211.58 612.36 211.78 613.08
   * - Metal2 held back at the global route
     - 40%
     - 35%
   * - Global route overflow (tracks)
     - 0
     - 0
   * - Router markers, antenna violations, unrouted nets
     - 0, 0, 0
     - 0, 0, 0
   * - Setup WNS at the slow corner, flow parasitics (ns)
     - +0.381
     - +0.226 (func), +0.168 (shift and capture)
   * - Hold WNS at the fast and slow corners, flow parasitics (ns)
     - +0.086, +0.322
     - +0.085, +0.274 (every mode)
   * - Cell area without the SRAMs (mm2)
     - 1.447
     - 1.440
   * - Floorplan check
     - 2 failures under the new rule
     - pass
   * - Abstract trial
     - FAIL, 2 signal pins 0.220 um inside the outline
     - PASS, 477 signal pins on the outline
   * - Sign-off DRC and LVS
     - pass
     - pass, 0 DRC markers, LVS compared 227,545 instances, 111,921 nets and 479 ports

The ECO stage found every mode within its margins and passed the routed layout on unchanged. The setup slack fell with the new placement, not with the pins. The worst functional paths end at the first registers of the beam-sum tree and at the channels' product registers.

After ``make finish``, ``make own-checks`` passed: the routed figures of every mode, TopMetal2 spacing, the four-state reset check on the RTL and on the final netlist, the equivalence of the final netlist with the RTL, the scan shift through every chain, and the floorplan and slice checks on the final database. ``make abstract-trial`` passed in all its parts. In the abstract both pins start at the face, as they do in the DEF and in the GDS (Metal2 10/0 and pin 10/2, with their labels):

.. code-block:: text

   PIN clk_smp     RECT  211.58 612.36 211.78 613.08 ;
   PIN rst_smp_n   RECT  231.74 612.36 231.94 613.08 ;

   abstract_trial: pass 477 signal pins lie on the outline
   abstract_trial: pass the global route reaches all 477 pins from outside, 2 of them from inside the notch
   abstract_trial: pass the detailed route enters every pin with no violation
   ABSTRACT TRIAL PASS: outline, placement and route

``signoff run signoff/xpic.toml --only drc,lvs`` then passed on the final GDS and DEF, with 590 rules and without the kit's extra rules:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1488 s
   PASS  drc          3 of 3 items passed, 1519 s

Open
----

- Any change ahead of the placer draws a new placement, and the route stage's stop at a single track of overflow can trip on a draw, as it did twice here at 40%.
- Full sign-off, with timing, power and IR drop, was not run on the new layout. Only DRC and LVS were, without the kit's extra rules.
