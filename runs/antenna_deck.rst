Antenna deck
============

Sign-off's antenna check and the router's own check pass on release 1.1. ``make antenna-deck`` also runs the kit's antenna deck on the merged GDS before fill (fill joins no net), in KLayout's batch mode, and ``scripts/count_antenna_markers.py`` fails on any marker, or on a report that lists fewer than 20 antenna rules.

A stricter copy that was dropped
--------------------------------

The kit's deck decides once for each net whether a diode (any contacted diffusion) is joined to the gate. A gate whose driver joins it only through a higher metal then takes the limit with a diode, 20,000, on the lower layers too, although those layers are etched while the gate still floats. A copy of the deck was first written with four edits, so that each layer's ratio would count zero only where a diode is joined on that layer, and the diode flag would stay at 0. It ran on the merged GDS of release 1.1 (commit 0161fb3) and found no marker in 53 minutes on one core:

.. code-block:: text

   count_antenna_markers: 31 antenna rules, 0 markers
   ANTENNA PASS

A probe then showed that the copy does not do what it was written for. The probe holds two ``sg13g2_inv_1``, the first driving the second through Metal2 alone, and the second's input runs into a 300 um Metal1 strap, about 400 times its gate area. Both the copy and the kit's deck passed it with no marker. In the deck's deep mode, with KLayout 0.30.8, the nets are built once with every layer joined, so the layer-by-layer connections have no effect and the driver counts as a diode on Metal1 as well. The copy then only dropped the rules with a diode (Ant.e and Ant.f) and was weaker than the kit's deck. It was removed, and the check runs the kit's deck unchanged. So no deck that was run here judges a driver that joins only on a higher metal. The router's antenna check reads the routed wires layer by layer and passes, but it was not given such a probe.

Release 1.1
-----------

The kit's deck ran with ``make antenna-deck`` on commit c878db5, on the merged GDS of the release 1.1 layout (36.0 million polygons), on one core:

.. code-block:: text

   count_antenna_markers: 31 antenna rules, 0 markers
   ANTENNA PASS

   real	55m1.793s

No gate of the block breaks an antenna rule of the kit's deck. Nothing had to be repaired.

Bad input
---------

``make antenna-probe-check`` runs the same deck on a probe layout of one ``sg13g2_inv_1`` whose input pin ends in a Metal1 strap with no driver. It takes about 5 s. With the probe's 20 um strap (about 27 times the gate area) it passes. The planted fault ``antenna_strap`` of the sign-off configuration draws the strap 300 um long (99.2 um2, about 400 times the gate area), and the check fails at Metal1 and at every cumulative step above it:

.. code-block:: text

   count_antenna_markers: FAIL Ant.b_Metal1 2 markers
   ...
   count_antenna_markers: FAIL Ant.b_TopMetal2 2 markers
   count_antenna_markers: 31 antenna rules, 14 markers

The first form of the fault failed in the faults check, because the check run without the fault read a probe with the long strap that an earlier run had left in the build folder. The probe is now written with the short strap unless it exists, and the fault writes the long one first.

The faults check of the whole configuration caught all twelve planted faults on commit 6020074, with the check in its present form:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 434 s
           pass antenna_strap: the command exited with 2 and printed 'FAIL Ant.b_Metal1'

Not checked
-----------

- The kit's deck takes a driver joined on any layer as a diode on every layer, as shown above.
- The check is not part of ``make signoff`` because of its run time, so a layout change does not rerun it unless it is called.
