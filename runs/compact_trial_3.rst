compact_trial_3: SRAM pairs 10 um apart
=======================================

``compact_trial_2`` with the SRAM pairs 10.5 um apart, so that each channel is 313.74 um high.

.. list-table::
   :header-rows: 1

   * - figure (router, global route)
     - ``compact_trial_2``
     - this trial
   * - gcell edges over the adjusted capacity
     - 85
     - 44 (44 tracks)
   * - worst setup at slow, core_clk
     - +0.684 ns
     - +0.967 ns

25 items still lay in the column of gcells at x 1497.6 um, each with a capacity of 27. A TopMetal1 strap stands at
x 1503.8 um, and its stacked vias down to the Metal1 rails take Metal2 to Metal5 tracks in every row of the
channel. Every wire between the middle band and the channel crosses that column.

Fix in the next trial: the straps move so that one stands in the 20 um halo at each channel mouth (offset 10.1 um,
centres at 19.7 + 37.8 k um), on the view that the halo holds no rows and so no vias.
