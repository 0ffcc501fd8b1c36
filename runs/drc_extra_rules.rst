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

Not checked
-----------

- The density rules were not run. The rows hold fill cells, but the layout has no metal fill, so its metal density is left to the chip.
- The SRAMs are black boxes to the deck, as in every run.
- The stricter antenna deck of the closing notes was not run. The sign-off antenna check and the router's antenna check pass.
