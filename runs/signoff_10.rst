signoff_10: release 2.0's whole run at the current commit
=========================================================

``make signoff-2.0`` in the working tree at ``fe03bc9``, 17:44 to 18:16, without ``--record``. Its layout inputs were
up to date, since ``release_10`` had run 2.0's ECO stages again in this build a little earlier, and 2.0's final GDS
has the sha256 of ``release_6``'s manifest (``dea6bef43ac63ebd...``). The command ran the whole sign-off of
``harrisite_tap-compact`` and then ``make own-checks-2.0``. The mutant check of 2.1's 115 MHz configuration and
2.1's own proofs ran beside the own checks; nothing else ran beside the sign-off.

::

    PASS  slack        42 of 42 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS harrisite_tap-compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Setup +0.422 ns at slow, hold +0.054 ns, 81.00 mW, 74,522 cells and 1,416,894 um2, as in ``signoff_7``. Every own
check of 2.0 passed and every case failed as it must; the command ended with exit 0. ``signoff.txt`` holds the
sign-off's verdict lines, ``own_checks.txt`` the own checks' lines that name a pass or an expected failure (the
FAIL lines of the cases' runs are left out, since the case lines above them report them).
