release_3: release bars on release 1.2, and release 1.1's GDS rebuilt
=====================================================================

In the clone of ``signoff_4`` (commit ``29a3545``, whose only change by then was the rows of ``runs/signoff.csv``
that ``signoff_4``'s ``--record`` wrote, so the manifest names the commit ``29a3545-dirty``), with the same empty
``HOME``, ``make release`` built the hand-off views (already up to date) and ran ``signoff run
signoff/harrisite_tap_lowpower.toml --release``. It took 1,261 s::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS harrisite_tap-lowpower: 31 passed; not applicable: rebuilt, levels, faults

Every check of ``signoff_4`` passed again, ``record`` now against the committed rows, and nothing is open:
``signoff/pending`` is empty and the report's release flag is set (``release_3/checks.txt``). The hand-off's
manifest is ``release_3/manifest.txt``; its GDS has the SHA-256 ``42a609ff...``, the same as the working tree's
build of that commit, since the stream gives release 1.2's GDS headers a fixed time.

Release 1.1's GDS
-----------------

In the same clone, ``make release-1.1-gds release-1.1-gds-case`` rebuilt release 1.1 from the checkout (the
before-run on the 1.0 layout and the ECO's four stages, 572 s in all), gave the GDS release 1.1's header time and
compared it with the manifest of ``release_2``::

  release 1.1 GDS: manifest 08b561c74d2747ada4b1a570886667addbdef7cf96f85a55171c8ef02a2530a8, rebuilt 08b561c74d2747ada4b1a570886667addbdef7cf96f85a55171c8ef02a2530a8
  release-1.1-gds pass: the rebuilt GDS equals release 1.1's byte for byte
  release-1.1-gds-case: a GDS of another time failed, as it must

Not run: ``make signoff-1.1`` (1.1's two whole sign-offs and own checks), ``make release-1.1`` and
``make release-1.0``.
