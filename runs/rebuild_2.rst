rebuild_2: release 2.0's GDS rebuilt from release 2.1's checkout
================================================================

Release 2.1 changes scripts that 2.0's flow also runs: the functional constraints take their period from the grade
that sources them, and the floorplan, clock tree and ECO stages take options that 2.0 leaves unset. The clean
rebuild of ``signoff_8`` (a fresh clone of ``9c71240``) built release 2.0's layout first, since 2.1's frozen check
compares with 2.0's final DEF, and ``make release-2.0-gds`` then compared its GDS with release 2.0's manifest in the
same clone:

::

    $ make release-2.0-gds release-2.0-gds-case
    make[1]: 'build/compact/final.gds' is up to date.
    release 2.0 GDS: manifest dea6bef43ac63ebd41f1d65e682e17918e76e105b79bbe3a55015d2d579bc9aa, rebuilt dea6bef43ac63ebd41f1d65e682e17918e76e105b79bbe3a55015d2d579bc9aa
    release-2.0-gds pass: the rebuilt GDS equals release 2.0's byte for byte
    release 2.0 GDS: manifest dea6bef43ac63ebd41f1d65e682e17918e76e105b79bbe3a55015d2d579bc9aa, rebuilt bf34c413a31c33909873107b29560607760305091afc98089cf2b57923ed6e34
    release-2.0-gds-case: a GDS with one byte changed failed, as it must

The GDS equals ``release_6``'s byte for byte (sha256 ``dea6bef4...``), and so does the final DEF (``44b21280...``),
which the working tree had also rebuilt once at the start of 2.1's work from the changed constraints. The case, the
same GDS with one byte of its library name changed, fails.

Release 2.1's views
-------------------

The clean rebuild's own-check target did not reach its view step (``signoff_8``), so the views were built and
checked by hand in the same clone at 09:57, before the GDS comparison above (``make HANDOFF_RELEASE=2.1 handoff
check-views check-views-case check-lef-pins check-lef-pins-case check-pin-edges check-pin-edges-case``, 12 minutes,
exit 0). The LEF, Liberty of both modes at three corners and the SDC pass, each case fails as it must, the LEF's
305 pins equal 2.0's, and all 303 signal pins stand on their planned edges (``signoff_8/views.txt``). Every view
equals ``release_7``'s manifest but the SPEF files, whose only difference is the date line.
