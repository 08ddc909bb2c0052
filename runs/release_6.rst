release_6: the release bars on release 2.0
==========================================

``make release`` in the working tree at ``27a035c``, whose uncommitted changes were documents alone (the README and
the integration notes). It rebuilt the compact layout, since a comment in ``flow/settings/compact.tcl`` had changed
after ``compact_1``; the final DEF came out equal to ``compact_1``'s and ``signoff_7``'s (sha256 ``44b21280...``).
It then built 2.0's hand-off views and ran ``signoff run --release`` on ``harrisite_tap-compact`` (40 minutes in
all, 22 of them the release run).

::

    PASS  drc          3 of 3 items passed, 1328 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS harrisite_tap-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open, and the record check found every main figure within 2% of ``signoff_7``'s row of
``runs/signoff.csv`` (it equals it). A release of over 10,000 cells leaves the kit's extra DRC rules out; they ran on
the same GDS in ``signoff_extra_3``.

``checks.txt`` holds the run's lines. ``manifest.txt`` is the hand-off's manifest, each view's size and sha256; the
GDS is the signed-off one (``dea6bef4...``). The command lines of the hand-off are in
``tools/handoff_commands/release_6.txt``.
