Antenna deck
============

Sign-off's antenna check and the router's own check pass on release 1.1. ``make antenna-deck`` also runs the kit's antenna deck on the merged GDS before fill (fill joins no net), in KLayout's batch mode, and ``scripts/count_antenna_markers.py`` fails on any marker, or on a report that lists fewer than 20 antenna rules.

A stricter copy that was dropped
--------------------------------

The kit's deck decides once for each net whether a diode (any contacted diffusion over 0.16 um2) is joined to the gate. A gate whose driver joins it only through a higher metal then takes the limit with a diode, 20,000, on the lower layers too, although those layers are etched while the gate still floats. A copy of the deck was first written with four edits, so that each layer's ratio would count zero only where a diode is joined on that layer, and the diode flag would stay at 0. It ran on the merged GDS of release 1.1 (commit 0161fb3) and found no marker in 53 minutes on one core:

.. code-block:: text

   count_antenna_markers: 31 antenna rules, 0 markers
   ANTENNA PASS

A probe then seemed to show that the copy does not do what it was written for: two ``sg13g2_inv_1``, the first driving the second through Metal2 alone, the second's input in a 300 um Metal1 strap, passed both the copy and the kit's deck. That copy was removed, and the conclusion drawn then, that the deck's deep mode builds each net once with every layer joined, was wrong (next section). The probe's layout was not kept, so its fault is not known.

Layer by layer (release 1.3)
----------------------------

``make antenna-strict`` runs a copy of the kit's deck that ``scripts/strict_antenna_deck.py`` writes into the build folder at run time. It changes three expressions: each layer's ratio takes the diffusion joined to the gates up to that layer and counts zero where more than 0.16 um2 of it is, the diode flag stays at zero so that the limits without a diode apply, and the deck's folder is given whole. The script stops if any expression is not found exactly once.

``make antenna-strict-probe-check`` (in CI) runs it on a probe that ``tests/faults/antenna_probe.py`` draws with the argument ``driven-on-metal2``: an ``sg13g2_inv_8`` placed 20 um east of the ``sg13g2_inv_1`` drives the latter's input through two Via1 cuts and Metal2, and the input runs into a Metal1 strap. Runs of this session on commit c9037e7:

.. code-block:: text

   make antenna-strict-probe-check                          (20 um strap)
   count_antenna_markers: 31 antenna rules, 0 markers
   ANTENNA PASS

   make antenna-strict-probe-check ANTENNA_DRIVEN_STRAP=300 (300 um strap, 413 times the gate area)
   count_antenna_markers: FAIL Ant.b_Metal1 2 markers
   ...
   count_antenna_markers: FAIL Ant.b_TopMetal2 2 markers
   count_antenna_markers: 31 antenna rules, 14 markers

   kit's deck on the same 300 um probe (make antenna-deck-run ANTENNA_GDS=...)
   count_antenna_markers: 31 antenna rules, 0 markers
   ANTENNA PASS

So the copy judges the case that the kit's deck misses. It also fails the layers above the one where the driver joins, since the cumulative ratio keeps the lower layers' share; that is stricter than the rule needs. While the probe was written, a version that placed the driver with an integer transformation, which KLayout reads as a rotation code, put the driver on top of the receiver, and that layout passed both decks. The earlier probe may have had the same fault.

The copy ran on release 1.3's merged GDS before fill (the build of the release run of commit 2c3c11d), on one core, from the main checkout at commit c9037e7:

.. code-block:: text

   make antenna-deck-run ANTENNA_DECK=build/xpic/antenna_strict/antenna_strict.drc ANTENNA_GDS=<release build>/xpic/layout/9_merged.gds
   count_antenna_markers: 31 antenna rules, 0 markers
   ANTENNA PASS

   real	49m30.746s

No gate of release 1.3 breaks an antenna rule on any layer when only what joins it up to that layer is counted, so none relies on a driver that joins it on a higher metal.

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

- The kit's deck takes a driver joined on any layer as a diode on every layer, as shown above; ``make antenna-strict`` judges that case, and was run on release 1.3 only.
- Neither deck is part of ``make signoff`` because of their run time, so a layout change does not rerun them unless they are called.
