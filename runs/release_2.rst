release_2: release 1.1 of harrisite_tap
========================================

Release 1.1 is commit ``530e5f9``: the layout of release 1.0 after the timing ECO (:doc:`eco_3`), signed off on the
kit's installed standard-cell Liberty (revision 0.1.4) and the SRAM's kit views. In the clean clone of
:doc:`signoff_3`, after its ``make signoff``, ``make release`` built the hand-off views (already built by the own
checks, so nothing was remade) and ran ``signoff run signoff/harrisite_tap_eco.toml --release``, which holds the
layout to the release bars with nothing allowed open. The layout is that of ``eco_3``, byte for byte.

.. image:: eco_3/final.png

The sign-off lines, notes on the mutants and crossings left out::

    PASS  frozen       8 of 8 items passed, 465 s
            note: placement: frozen.except allows 5 changes
    PASS  slack        42 of 42 items passed, 281 s
    PASS  mutants      2 of 2 items passed, 303 s
    PASS  lvs          10 of 10 items passed, 1210 s
    PASS  drc          3 of 3 items passed, 1250 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=105.62 period_ns=8.695 setup_slack_ns=0.24958 hold_slack_ns=0.061707 ...
    SIGNOFF PASS harrisite_tap-eco: 32 passed; not applicable: levels, faults

The run took 1,266 s. Its record check compared the run's figures with the rows of ``harrisite_tap-eco`` in
``runs/signoff.csv``, which ``signoff_3`` wrote equal to the committed ones, and all 19 lay within 2%. Its goals
include the ECO's own: setup +0.250 ns in ``func`` and +21.157 ns in ``shift`` at slow, against at least +0.10 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``release_1`` (release 1.0, revision 0.1.3)
     - ``release_2`` (release 1.1, revision 0.1.4)
   * - verdict
     - SIGNOFF PASS (30 passed, nothing open)
     - SIGNOFF PASS (32 passed, nothing open)
   * - setup ``func`` slow / hold ``func`` fast
     - +0.108 / +0.095 ns
     - +0.250 / +0.062 ns
   * - cells added, removed, resized, moved (``frozen``)
     - (the start)
     - 0, 2, 6, 3
   * - hold buffers, own check
     - 6.52%, 9,364 buffers
     - 6.52%, 9,362 buffers
   * - power, ``test=workload``, typical / worst static drop
     - 104.79 mW / 0.113%
     - 105.62 mW / 0.115%
   * - mutants over all modules / control logic
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - DRC rules, markers
     - 590, 0
     - 590, 0

The before-run of the 1.0 layout on the kit's library (:doc:`eco_before_1`) read +0.027 ns of setup and +0.064 ns
of hold.

Hand-off
--------

The views of ``build/handoff`` with their sizes and checksums, from its ``MANIFEST.txt`` (its list of command lines
left out). The commit is ``530e5f9`` with nothing changed in the clone. The Liberty files are now one a mode and
corner.

.. include:: release_2/manifest.txt
   :literal:

What went unchecked
-------------------

The release run leaves out the kit's extra DRC rules, which ran only on the 1.0 GDS (``signoff_extra_1``), and the
density rules (not run, no metal fill). The mutant survivors of the draw, 20, 25, 27 and 28 over all modules and
103 in control logic, are within the bars; the own internal bench catches 20, 25, 27 and 28. Flat timing of the
block in a chip was not run.
