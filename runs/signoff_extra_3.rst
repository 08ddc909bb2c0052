signoff_extra_3: the kit's extra DRC rules on release 2.0's GDS
===============================================================

Every mask of release 2.0 is new, so the kit's extra DRC rules ran on its GDS. ``make compact-signoff-extra`` wrote
a copy of ``signoff/harrisite_tap_compact.toml`` with ``decks.extra_rules`` on and ten times the patience into
``build/signoff``, and ran sign-off's ``drc`` check alone with it, in the working tree at ``b91ac5d`` (whose
uncommitted changes held the target itself), on the GDS of ``compact_1``. That GDS is the one that ``signoff_7`` rebuilt and
``release_6`` released (sha256 ``dea6bef4...``). The run started at 01:31 and ended at 03:43 (7,878 s), side by
side with ``signoff_7``, ``rebuild_1`` and ``release_6``.

The deck held the GDS to the database first, then ran its main parts and the six parts of the extra rules, each a
KLayout process on one core:

.. list-table::
   :header-rows: 1

   * - part
     - rules
     - markers
     - ended
   * - front end, back end, wells (main deck)
     - 41, 540, 9
     - 0
     - 02:24, 02:32, 02:23
   * - extra 0: front-end rules, recommended ones included
     - 179
     - 0
     - 03:43
   * - extra 1 to 3: latch-up ``LU.a``, ``LU.d``, ``LU.d1``
     - 1 each
     - 0
     - 01:50, 02:01, 02:14
   * - extra 4: latch-up ``LU.c`` and ``LU.c1``
     - 2
     - 0
     - 03:09
   * - extra 5: back-end rules, recommended ones included
     - 88
     - 0
     - 02:14

::

    PASS  drc          3 of 3 items passed, 7878 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked

The 862 rules found no marker. The SRAMs are the kit's black boxes, checked at their edges only, and the density
rules were not run, since the block carries no metal fill. The run ended SIGNOFF PARTIAL, as any run of one check
does; ``checks.txt`` holds its lines.
