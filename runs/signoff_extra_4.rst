signoff_extra_4: the kit's extra DRC rules on release 2.1's GDS
===============================================================

Every mask of release 2.1 is new, so the kit's extra DRC rules ran on its GDS. ``make speed-signoff-extra`` wrote a
copy of ``signoff/harrisite_tap_125mhz.toml`` with ``decks.extra_rules`` on and ten times the patience into
``build/signoff``, and ran sign-off's ``drc`` check alone with it, in the working tree at ``9c71240``, on the GDS of
``speed_1``, which ``signoff_8`` rebuilt (sha256 ``dc95e15a...``). The run started at 08:05, side by side with
``signoff_8`` and ``release_7``, and ended at 10:06 (7,438 s) with no marker in any part.

.. list-table::
   :header-rows: 1

   * - part
     - markers
     - ended
   * - front end, back end, wells (main deck)
     - 0, 0, 0
     - 08:54, 09:01, 08:53
   * - extra 0: front-end rules, recommended ones included
     - 0
     - 10:06
   * - extra 1 to 3: latch-up ``LU.a``, ``LU.d``, ``LU.d1``
     - 0
     - 08:23, 08:32, 08:44
   * - extra 4: latch-up ``LU.c`` and ``LU.c1``
     - 0
     - 09:38
   * - extra 5: back-end rules, recommended ones included
     - 0
     - 08:44

::

    PASS  drc          3 of 3 items passed, 7438 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules; 0 shapes of the database are missing from the GDS; 0 cells differ

The SRAMs are the kit's black boxes, checked at their edges only, and the density rules were not run, since the
block carries no metal fill. The run ends SIGNOFF PARTIAL, as any run of one check does; ``checks.txt`` holds its
lines.
