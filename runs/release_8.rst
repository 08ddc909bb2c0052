release_8: the release bars on release 2.1, after the clean rebuild
===================================================================

``make release`` in the working tree at ``688ebc9`` (with only the run table edited), started at 10:24 and ended at
11:22. It rebuilt 2.0's and 2.1's layouts from their stages, since some stage files were older than their inputs,
and both came out as before: 2.1's final GDS has sha256 ``dc95e15a...`` and 2.0's final DEF ``44b21280...``, as in
``signoff_8``. It then wrote the hand-off views of 2.1 and ran ``signoff run signoff/harrisite_tap_125mhz.toml
--release`` (33 minutes).

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 268 s
    PASS  gatesim      24 of 24 items passed, 462 s
    FAIL  mutants      1 of 2 items passed, 462 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: tool: ...]
    PASS  frozen       4 of 4 items passed, 472 s
    PASS  power        5 of 5 items passed, 564 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL harrisite_tap-125mhz (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

One item failed, the mutant bar, which a release judges on the design's own bench alone: 24 of 30 caught against
26. The survivors are those of ``signoff_8`` and mutant 29, which only the extra bench's runs at 8.695 ns catch.
The control draw passes: 18 of 20 by the bench alone (bar 14), where ``signoff_8`` caught 19 with the extra bench. The row in
``signoff/pending`` stays open, and a release allows nothing open. ``mutant_probe_1`` gives why the bar cannot be
met with this bench and this sign-off. Every other item passed, the lock and the record check among them. The
record check now finds the rows that ``signoff_8`` wrote, which ``release_7`` lacked.

The views equal those of ``release_7`` but the SPEF files, which differ in their date line only, and the command
lines are the same as ``tools/handoff_commands/release_7.txt``. ``checks.txt`` holds the run's lines and
``manifest.txt`` the hand-off's manifest.
