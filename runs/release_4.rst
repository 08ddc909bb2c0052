release_4: release bars on release 1.3's third attempt
=====================================================

In the clone of ``signoff_5``, after it had taken commit ``6be02e9`` (the views' check that counts loads; no
change to the design or the layout), with the same empty ``HOME``, ``make release`` built 1.3's hand-off views and
ran ``signoff run signoff/harrisite_tap_metal_eco.toml --release``. It took 1,791 s and exited 2::

  FAIL  drc          3 of 4 items passed, 1645 s
  FAIL  goals        8 of 9 items passed, 0 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL harrisite_tap-metal-eco (not signed off): 26 passed; failed: routing, antenna, drc, electrical, goals;
  not applicable: rebuilt, levels, faults

The release bars allow nothing open, so the five rows then in ``signoff/pending`` failed as items of their own
checks. They are the five items of ``signoff_5`` with the same figures: the Metal4 notch of
``gen_stream[5].u_writer._0112_`` (``routing`` and ``drc``), ``net5494`` at ``rebuffer5489/A`` on Metal3 (ratio
318.94, ``antenna``), three damaged nets over the fanout of 8 (``electrical``) and setup at slow of +0.047 ns
against the goal of +0.10 (``goals``). Every other check passed, ``record`` against the rows that ``signoff_5``
wrote. Each item is in ``release_4/checks.txt`` (``scripts/report_items.py``), and the hand-off's manifest is
``release_4/manifest.txt`` (GDS SHA-256 ``5694f335...``).

This run decided the next attempt, ``metal_1``'s fourth, which mends all five; its release is ``release_5``.
