signoff_extra_7: the kit's extra DRC rules on release 2.1's GDS with the response mend
======================================================================================

``signoff_12`` laid 2.1 out anew, so the kit's extra DRC rules ran on its GDS. ``make speed-signoff-extra`` wrote a
copy of ``signoff/harrisite_tap_125mhz.toml`` with ``decks.extra_rules`` on and ten times the patience into
``build/signoff``, and ran sign-off's ``drc`` check alone with it, in the working tree at ``814ffff`` plus documents,
on the GDS of the working tree's build, which is the same file as ``signoff_12``'s (sha256 ``8e4c30d2...``). The run
started at 09:50 and ended at 11:23 (5,586 s) with no marker.

::

    PASS  drc          3 of 3 items passed, 5586 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 862 KLayout rules; markers in build/signoff/speed_extra/drc

The run reads SIGNOFF PARTIAL, since it runs the drc check alone.
