signoff_extra_6: the kit's extra DRC rules on release 2.1's GDS with the mends
==============================================================================

``signoff_11`` laid 2.1 out anew, so the kit's extra DRC rules ran on its GDS. ``make speed-signoff-extra`` wrote a
copy of ``signoff/harrisite_tap_125mhz.toml`` with ``decks.extra_rules`` on and ten times the patience into
``build/signoff``, and ran sign-off's ``drc`` check alone with it, in the working tree at ``26290fe``, on the GDS of
``signoff_11`` (sha256 ``a7195d0e...``). The run started at 03:40, side by side with ``signoff_11``'s sign-offs and
own checks, and ended at 05:25 (6,312 s) with no marker in any part.

.. list-table::
   :header-rows: 1

   * - part
     - markers
     - ended
   * - front end, back end, wells (main deck)
     - 0, 0, 0
     - 04:32, 04:40, 04:31
   * - extra 0: front-end rules, recommended ones included
     - 0
     - 05:25
   * - extra 1 to 3: latch-up ``LU.a``, ``LU.d``, ``LU.d1``
     - 0
     - 04:01, 04:10, 04:23
   * - extra 4: latch-up ``LU.c`` and ``LU.c1``
     - 0
     - 05:01
   * - extra 5: back-end rules, recommended ones included
     - 0
     - 04:23

The markers are the counts of items in each part's marker database. The SRAMs are the kit's black boxes, checked
at their edges only, and the density rules were not run, since the block carries no metal fill. The run ends
SIGNOFF PARTIAL, as any run of one check does; ``checks.txt`` holds its lines, with the deck's items from
``report.json``.
