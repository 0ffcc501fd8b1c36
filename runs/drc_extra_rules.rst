DRC with the kit's extra rules
==============================

Routine sign-off runs keep ``[decks] extra_rules = false``, because the kit's extra rules run on one core and take over an hour at this size. They were run twice with the DRC check alone, each from a working copy whose configuration differed from the committed one only in ``extra_rules = true``, on a copy of the final GDS and DEF:

.. code-block:: text

   signoff run signoff/xpic.toml --only drc -D layout=COPY --out OUT

The first run took the layout of commit 7f4ef10 (run record "Second full sign-off, and the RTL freeze"), to learn early whether the extra rules find anything. The second took the closed layout of the clean build (commit db0c6e6, run record "Clean-build sign-off"). That GDS equals the one of the release run record for record, apart from the creation dates in its library and structure headers, and the final DEF of both builds is byte for byte the same.

.. list-table::
   :header-rows: 1

   * - Layout
     - Rules run
     - Markers
     - Time
   * - 7f4ef10
     - 862
     - 0
     - 4,274 s
   * - db0c6e6, the released layout
     - 862
     - 0
     - 4,255 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4255 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck pass ran 862 KLayout rules; markers in .../drc_extra/out/drc

Without the extra rules the check runs 590 rules. Nothing had to be fixed.

Release 1.1, filled
-------------------

A release run of this size leaves the extra rules out, so they were run once more on the filled layout of release 1.1, together with the density rules, on commit 015e79a. The working copy again differed from the committed one only in ``extra_rules = true``, and it read the final GDS and DEF of the release build of commit 353a198:

.. code-block:: text

   signoff run signoff/xpic.toml --only drc --out OUT

The extra rules found nothing. The only markers are the three density rules that stand open for the tool in signoff/pending (run record "Metal fill and density"), so the check ended OPEN.

.. code-block:: text

   OPEN  drc          3 of 6 items passed, 4202 s
           fail rule/AFil.g2: 1 of '5.6. AFil.g2: Min. Activ coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00.' at (400.00, 400.00) in xpic [open: tool: ...]
           fail rule/M2Fil.h: 1 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00' at (400.00, 400.00) in xpic [open: tool: ...]
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1058.64, 920.43) in xpic [open: tool: ...]
   deck pass ran 862 KLayout rules, density; markers in .../so_drcx/drc

The same run also served as a new trial of the three density rules with the installed sign-off command (version 1.6d, as in the release run). They fail as before, at the same places.

Not checked
-----------

- The two runs on release 1.0 ran no density rules, because that layout had no metal fill.
- The SRAMs are black boxes to the deck, as in every run.
- The stricter antenna deck of the closing notes was not run. The sign-off antenna check and the router's antenna check pass.
