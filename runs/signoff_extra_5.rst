signoff_extra_5: the kit's extra DRC rules on release 2.1's GDS after the insertion ECO
======================================================================================

The ECO of ``speed_insertion_1`` changed 2.1's layout, so the kit's extra DRC rules ran again on the new GDS.
``make speed-signoff-extra`` wrote a copy of ``signoff/harrisite_tap_125mhz.toml`` with ``decks.extra_rules`` on and
ten times the patience into ``build/signoff``, and ran sign-off's ``drc`` check alone with it, in the working tree
at ``7375785``, on the GDS of ``make speed-final`` there (sha256 ``c13d831f...``, the same as the clean rebuild
``signoff_9``'s). The run started at 14:08, side by side with ``signoff_9``, and ended at 15:44 (5,789 s) with no
marker in any part.

.. list-table::
   :header-rows: 1

   * - part
     - markers
     - ended
   * - front end, back end, wells (main deck)
     - 0, 0, 0
     - 14:51, 14:58, 14:51
   * - extra 0: front-end rules, recommended ones included
     - 0
     - 15:44
   * - extra 1 to 3: latch-up ``LU.a``, ``LU.d``, ``LU.d1``
     - 0
     - 14:25, 14:33, 14:44
   * - extra 4: latch-up ``LU.c`` and ``LU.c1``
     - 0
     - 15:28
   * - extra 5: back-end rules, recommended ones included
     - 0
     - 14:44

The markers are the counts of items in each part's marker database. The SRAMs are the kit's black boxes, checked
at their edges only, and the density rules were not run, since the block carries no metal fill. The run ends
SIGNOFF PARTIAL, as any run of one check does; ``checks.txt`` holds its lines, with the deck's item from
``report.json``.
