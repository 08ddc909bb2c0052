signoff_extra_8: the kit's extra DRC rules on release 2.1's GDS with core_clk's trunk shared out
================================================================================================

``signoff_13`` laid 2.1 out anew from the tree on, so the kit's extra DRC rules ran on its GDS. ``make
speed-signoff-extra`` wrote a copy of ``signoff/harrisite_tap_125mhz.toml`` with ``decks.extra_rules`` on and ten
times the patience into ``build/signoff``, and ran sign-off's ``drc`` check alone with it, in the clean clone of
``379f405`` that ran ``signoff_13``, on that run's GDS (sha256 ``68ad090c...``), beside the rest of that run. It
started at 19:14 and ended at 20:32 (4,715 s) with no marker.

::

    PASS  drc          3 of 3 items passed, 4715 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires  0 shapes of the database are missing from the GDS
    gds/cells  0 cells differ between the GDS and the database
    deck       ran 862 KLayout rules; no marker (drc_violations 0)

The run reads SIGNOFF PARTIAL, since it runs the drc check alone.
