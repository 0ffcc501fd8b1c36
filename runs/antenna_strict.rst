Stricter antenna check
======================

The kit's antenna deck decides once for each net whether a diode (any contacted diffusion) is joined to the gate, after every layer is connected. A gate whose driver joins it only through a higher metal then takes the limit with a diode, 20,000, on the lower layers as well, although those layers are etched while the gate still floats. Sign-off's antenna check and the router's own check pass on release 1.1. ``make antenna-strict`` reads the layout once more under a stricter copy of the kit's deck.

How the check works
-------------------

``scripts/antenna_strict_deck.py`` writes the copy into the build folder from the installed deck with four edits, and fails if any of the edited lines is missing or appears twice. Each layer's ratio counts zero where a diode is already joined to the net on that layer, and the diode flag is held at 0, so the cumulative ratio of the layers etched before the driver joins is held to the limit without a diode, 200. The deck then runs in KLayout's batch mode on the merged GDS before fill (fill joins no net), and ``scripts/count_antenna_markers.py`` fails on any marker, or on a report that lists fewer than 20 antenna rules.

Release 1.1
-----------

The check ran on commit 0161fb3 on the merged GDS of the release 1.1 layout (36.0 million polygons), on one core:

.. code-block:: text

   antenna_strict_deck: 4 edits of /opt/pdk/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc written to build/xpic/antenna/strict.drc
   count_antenna_markers: 31 antenna rules, 0 markers
   ANTENNA PASS

   real	53m27.343s

No gate of the block breaks the limit without a diode on any layer. Nothing had to be repaired.

Bad input
---------

``make antenna-probe-check`` runs the same deck on a probe layout of one ``sg13g2_inv_1`` whose input pin ends in a Metal1 strap with no driver. It takes about 5 s. With the probe's 20 um strap (about 27 times the gate area) it passes. The planted fault ``antenna_strap`` of the sign-off configuration draws the strap 300 um long (99.2 um2, about 400 times the gate area), and the check fails on every layer above the strap:

.. code-block:: text

   count_antenna_markers: FAIL Ant.b_Metal1 2 markers
   ...
   count_antenna_markers: FAIL Ant.b_TopMetal2 2 markers
   count_antenna_markers: 31 antenna rules, 14 markers

The first form of the fault failed in the faults check, because the check run without the fault read a probe with the long strap that an earlier run had left in the build folder. The probe is now written with the short strap unless it exists, and the fault writes the long one first. The faults check of the whole configuration then caught all twelve planted faults on commit cd7041b:

.. code-block:: text

   PASS  faults       12 of 12 items passed, 413 s
           pass antenna_strap: the command exited with 2 and printed 'FAIL Ant.b_Metal1'

Not checked
-----------

- The probe shows that the check fails on a gate with no driver at all. A gate whose driver joins it only on a higher metal, the case that the stricter reading is for, was not planted.
- The kit's deck in its own form was not run on the layout of release 1.1.
- The check is not part of ``make signoff`` because of its run time, so a layout change does not rerun it unless it is called.
