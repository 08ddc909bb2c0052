mend_trial_3: narrow fences in the lower channels
=================================================

``mend_trial_1``'s places, at the west ends of the two lower channels, with fences of 0.12 of the channel (94 um by
the channel's height less the margins, about 36% full), so that they move fewer writer cells.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - this trial
   * - ingress bands after placement, final layout
     - 68%, 72%
     - 67.4 and 67.5%; 71.0 and 70.8%
   * - channels, final layout
     - 72%
     - 68.6% at most
   * - gcell edges over capacity, global route
     - 9
     - 17 (19 tracks); the congestion report's 13 entries all lie at the east band's drain arbitration beside column
       1's lower pair
   * - setup at slow and hold at fast, corner extraction before the ECO
     - +0.10 ns, 0 ns
     - +0.467 ns, +0.061 ns
   * - hold buffers
     - 8%
     - 6,860

Column 1's SRAM clock came 0.45 ns later on the global route than after the tree, and hold before the global route's
repair was -0.45 ns at fast, which the repair took in. The mean insertion on the corner extraction, before the ECO,
is 1.967, 1.248 and 0.843 ns for ``core_clk`` at slow, typical and fast, whose port buffer the ECO takes out, 1.502,
0.980 and 0.678 ns for ``rx_clk`` (2.0: 1.528, 1.003, 0.697) and 1.777, 1.122 and 0.772 ns for ``axi_clk``. Every
criterion but the overflow held, and this is 2.1's floorplan since ``mend_trial_4`` (``mend_trial_4``'s record
gives the reason).

.. image:: mend_trial_3/9_final.png
