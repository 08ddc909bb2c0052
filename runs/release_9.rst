release_9: the release bars on release 2.1, after the insertion ECO
===================================================================

``make release`` in the clean clone of ``signoff_9``, pulled to ``e536938`` (the trunk rule check's fix and the clean
rebuild's record rows), started at 15:37 and ended at 16:04. It rebuilt 2.0's and 2.1's layouts from their stages,
since the ECO scripts were newer than their outputs after the pull, and both came out as before: 2.1's final GDS has
sha256 ``c13d831f...`` and 2.0's ``dea6bef4...``, as in ``signoff_9``. It then wrote the hand-off views of 2.1 and
ran ``signoff run signoff/harrisite_tap_125mhz.toml --release`` (14 minutes). Nothing else ran on the machine
during the sign-off.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 158 s
    PASS  frozen       4 of 4 items passed, 275 s
    PASS  gatesim      24 of 24 items passed, 275 s
    FAIL  mutants      1 of 2 items passed, 322 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
    PASS  power        5 of 5 items passed, 326 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL harrisite_tap-125mhz (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

One item failed, the mutant bar, which a release judges on the design's own bench alone: 25 of 30 caught against
26. The survivors are 20, 25, 27, 28 and 29. Unlike ``release_8`` and every ordinary run recorded, this run set mutant 8
aside: its proof (``spread8``, ``pdr`` under a CPU limit of 25 s) ended "Property proved" at 22.23 s. In the
ordinary runs the proof of mutant 8 starts from another model (its first line differs) and stops at the limit
without a verdict; that held on an idle machine too, in a run of the mutant check alone in the same clone at
16:06 (``mutants_quiet.txt``: the same five survivors, 8 among them). Mutant 29 survives here because only the
bench's runs at 8.695 ns catch it, which the 125 MHz configuration adds as an extra bench and a release does not
count. Had both fallen the same way in one run the bar would read 26 of 30; in no run have they. The control draw
passes. The row in ``signoff/pending`` stays open, and a release allows nothing open. Every other item passed, the
lock and the record check among them.

The views are new, since the layout is (``manifest.txt``); their command lines equal those of
``tools/handoff_commands/release_7.txt``, but for the commit in the header. ``checks.txt`` holds the run's lines.
