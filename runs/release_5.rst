release_5: release bars on release 1.3
======================================

In the clone of ``signoff_6`` (commit ``b26933d``, whose only change by then was the rows of ``runs/signoff.csv``
that ``signoff_6``'s ``--record`` wrote, so the manifest names the commit ``b26933d-dirty``), with the same empty
``HOME``, ``make release`` built the hand-off views (already up to date from the own checks) and ran ``signoff run
signoff/harrisite_tap_metal_eco.toml --release``. It took 1,601 s and exited 0::

  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS harrisite_tap-metal-eco: 31 passed; not applicable: rebuilt, levels, faults

Every check of ``signoff_6`` passed again, ``record`` now against the rows that it wrote, and nothing is open:
``signoff/pending`` is empty and the report's release flag is set (``release_5/checks.txt``). The hand-off's
manifest is ``release_5/manifest.txt``; its GDS has the SHA-256 ``132e4dc9...``, the same as the working tree's
build of that commit, since the stream gives the GDS headers a fixed time. ``release_4`` is the same run on the
third attempt, which failed on its five pending items.

Not run: ``make signoff-1.2``, ``make release-1.2``, ``make signoff-1.1``, ``make release-1.1`` and ``make
release-1.0``; release 1.2's GDS was rebuilt and compared in this clone (``signoff_6``).
