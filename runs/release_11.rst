release_11: the release bars on release 2.0 at the current commit
=================================================================

``make release-2.0`` in the working tree at ``c142736``, 18:48 to 19:05. 2.0's layout and hand-off views were up to
date: the views had been written at 18:07 by ``make signoff-2.0`` (``signoff_10``, at ``bc59c7c`` by the manifest's
commit line), and the final GDS still has the sha256 of ``release_6``'s manifest. The command ran ``signoff run
signoff/harrisite_tap_compact.toml --release`` (17 minutes). Nothing else ran on the machine.

::

    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 861 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS harrisite_tap-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 2.0 passes its release bars at this commit, as in ``release_6``. Against ``release_6``'s manifest, every
hand-off file has the same size and checksum but the three SPEF files, whose sizes are equal and whose checksums
differ; each SPEF carries the time of its writing in its header (``manifest_diff.txt``). ``checks.txt`` holds the
run's verdict lines.
