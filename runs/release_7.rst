release_7: the release bars on release 2.1
==========================================

``make handoff HANDOFF_RELEASE=2.1`` and ``signoff run signoff/harrisite_tap_125mhz.toml --release`` in the working
tree at ``9c71240``, on the layout of ``speed_1`` (final GDS sha256 ``dc95e15a...``), while the clean rebuild
(``signoff_8``) was still building its layouts: the session had no time left to run the release after it. The
release run took 24 minutes.

::

    FAIL  mutants      1 of 2 items passed, 704 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: tool: ...]
    PASS  ir           2 of 2 items passed, 997 s
    PASS  drc          3 of 3 items passed
    PASS  lvs          10 of 10 items passed, 1421 s
    PASS  goals        11 of 11 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for harrisite_tap-125mhz: run once with --record, and commit it
    SIGNOFF FAIL harrisite_tap-125mhz (not signed off): 29 passed; failed: mutants, record; not applicable: rebuilt, levels, faults

Two items failed. The mutant bar stands open in ``signoff/pending`` (a release counts the design's own bench alone,
24 of 30), and a release allows nothing open. The record check found no row of ``harrisite_tap-125mhz`` in
``runs/signoff.csv``, which the clean rebuild's ``--record`` writes; the rows of ``signoff_8`` were committed after
this run, and the release was not run again. Every other item passed: timing at three corners in both modes (setup
+0.312 ns and hold +0.042 ns at the worst), the frozen outline, pins and pin order against 2.0's final layout, power
84.7 mW, drop 0.138%, DRC and LVS, and the goals.

``checks.txt`` holds the run's lines. ``manifest.txt`` is the hand-off's manifest, each view's size and sha256. The
command lines of the hand-off are in ``tools/handoff_commands/release_7.txt``.
