release_1: release 1.0 of harrisite_tap
========================================

Release 1.0 is commit ``182b31b``. In the clean clone of ``signoff_2``, after its ``make signoff``, ``make
release`` built the hand-off views (already built by the own checks, so nothing was remade) and ran
``signoff run signoff/harrisite_tap.toml --release``, which holds the layout to the release bars with nothing
allowed open. The layout is that of ``route_1``, byte for byte.

.. image:: route_1/final.png

The sign-off lines::

    PASS  slack        42 of 42 items passed, 219 s
    PASS  mutants      2 of 2 items passed, 386 s
    PASS  lvs          10 of 10 items passed, 1212 s
    PASS  drc          3 of 3 items passed, 1264 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS harrisite_tap: 30 passed; not applicable: frozen, rebuilt, levels, faults

The run took 1,278 s. Its record check compared the run's figures with ``runs/signoff.csv`` as ``signoff_2`` wrote
it, and all 19 lay within 2%. The extra DRC rules, which a release of this size leaves out, ran on the same layout in
``signoff_extra_1`` with no marker.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_2``
     - ``release_1``
   * - verdict
     - SIGNOFF PASS (29 passed, record written)
     - SIGNOFF PASS (30 passed, record compared)
   * - setup / hold, ``func``
     - +0.108 / +0.095 ns
     - +0.108 / +0.095 ns
   * - mutants over all modules / control logic
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - DRC rules, markers
     - 590, 0
     - 590, 0

Hand-off
--------

The views of ``build/handoff`` with their sizes and checksums, from its ``MANIFEST.txt``. The manifest gives the
commit as ``182b31b-dirty``, because the ``--record`` of ``signoff_2`` had just rewritten ``runs/signoff.csv`` in
the clone; that file was committed afterwards as it stood.

.. include:: release_1/manifest.txt
   :literal:

What went unchecked
-------------------

The release run leaves out the extra DRC rules (run in ``signoff_extra_1``) and the density rules (not run, no metal
fill). The mutant survivors of the draw, 20, 25, 27 and 28 over all modules and 103 in control logic, are within
the bars; the own internal bench catches 20, 25, 27 and 28. Flat timing of the block in a chip was not run.
