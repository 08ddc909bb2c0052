rebuild_1: release 1.3's GDS from a clean checkout
==================================================

A fresh clone of ``ecd5bf8`` with an empty build folder and an empty HOME ran ``make release-1.3-gds
release-1.3-gds-case`` (18 minutes). It built the 1.0 layout to its final DEF, 1.2's synthesis and layout, the
patched RTL and its resynthesis, and 1.3's ECO, and compared 1.3's GDS with ``release_5``'s manifest. The run took
in the two flow changes of release 2.0 that 1.2's and 1.3's stages read: the floorplan stage's optional gap between
the SRAM pairs, which 1.x does not set, and the new-path check that routes the branches and extracts the layout.

.. list-table::
   :header-rows: 1

   * - item
     - result
   * - 1.3's GDS against ``release_5``'s manifest
     - equal byte for byte (``132e4dc9...``)
   * - the same GDS with one byte of its library name changed
     - differs, and the case fails as it must
   * - the new-path check on the rebuilt ECO
     - 113 cells, worst setup +0.154 ns, none under the goal

``lines.txt`` holds the comparison lines and the check's closing line. The clone ran side by side with release 2.0's
clean rebuild (``signoff_7``) and the extra DRC run (``signoff_extra_3``).
