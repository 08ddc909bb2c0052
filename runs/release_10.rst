release_10: the release bars on release 2.1, with a thirteenth bench run
========================================================================

``make release`` in the working tree at ``db38511``, whose design descriptions of 2.1 gave the bench a thirteenth
run, ``+test=short +seed=2`` (``mutant_probe_2``), started at 16:47 and ended at 17:20. It first ran 2.0's and 2.1's
ECO stages again from their stage inputs, since the working tree's build had not run them since the ECO scripts of
``7375785``; both final GDS files came out with the sha256 of ``signoff_9`` (2.1 ``c13d831f...``, 2.0
``dea6bef4...``). It then wrote the hand-off views of 2.1 and ran ``signoff run signoff/harrisite_tap_125mhz.toml
--release`` (about 15 minutes). A proof of the project's own (``make write-gate-proof``, one core) and an
equivalence-checker job on four threads ran beside the sign-off; nothing else did.

::

    FAIL  design       13 of 14 items passed, 2 s
            fail bench/runs: 13 runs (at most 12)
    PASS  bench        18 of 18 items passed, 33 s
    PASS  slack        42 of 42 items passed, 202 s
    PASS  gatesim      26 of 26 items passed, 344 s
    PASS  frozen       4 of 4 items passed, 349 s
    FAIL  mutants      1 of 2 items passed, 365 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL harrisite_tap-125mhz (not signed off): 29 passed; failed: design, mutants; not applicable: rebuilt, levels, faults

Two items failed:

- The design check allows a bench no more than twelve runs, and the thirteenth run broke it. Sign-off's help on the
  design check says so ("The bench has twelve runs at most"); the run was added without that line being read
  again. The run was taken out again (``b04f26f``), so 2.1's bench has its twelve runs as before.
- The mutant bar: 25 of 30 by the design's own bench, against 26. The new run caught mutant 29 at 8.0 ns, as it was
  meant to, but mutant 8 survived: this time the proof that would set it aside (``spread8``, ``pdr`` under sign-off's
  CPU limit of 25 s) started from yet another model and stopped at the limit without a verdict, as in the ordinary
  runs. The survivors are 8, 20, 25, 27 and 28. In the control draw, 103 and 109 survived, and that bar passed.

Every other check passed, the lock and the record among them. Setup +0.312 ns and hold +0.050 ns (shift, fast) and
84.66 mW, as in ``signoff_9``. ``checks.txt`` holds the run's verdict lines, the failed items and the rows of
mutants 8, 29 and 109 of its draw.
