compact_trial_4: straps moved into the mouths' halos, not kept
==============================================================

``compact_trial_3`` with the TopMetal1 straps' offset at 10.1 um.

.. list-table::
   :header-rows: 1

   * - figure (router, global route)
     - ``compact_trial_3``
     - this trial
   * - gcell edges over the adjusted capacity
     - 44
     - 53 (53 tracks)
   * - worst setup at slow, core_clk
     - +0.967 ns
     - +0.667 ns

The overflow moved to two columns at the same mouth: x 1490.4 um, under the moved strap, and x 1526.4 um, under the
next one, where the channel's cells begin. The premise was wrong: the halo is a keep-out of the SRAMs alone, and the
rows of the channel run through it from the band to the SRAM, so the strap there still has its vias in every row.

Fix in the next trial: the straps go back to 1.x's offset, and the stage before global route takes out the
stacked supply vias, with their fill shapes, over each channel mouth: the mouth's 30 um soft blockage, the 20 um
beside it and a 10 um margin into the channel. The rails there are fed by the straps on either side.
