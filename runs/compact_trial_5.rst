compact_trial_5: no supply vias in the channel mouths
=====================================================

``compact_trial_3``'s straps, with the stacked vias of the straps over the eight channel mouths taken out by the new
stage ``6_route_rules`` (219 vias of each of the five kinds and 219 fill shapes on each supply).

.. list-table::
   :header-rows: 1

   * - figure (router, global route)
     - ``compact_trial_4``
     - this trial
   * - gcell edges over the adjusted capacity
     - 53
     - 34 (36 tracks)
   * - worst setup at slow, core_clk
     - +0.667 ns
     - +0.862 ns

The west mouth of column 1's lower channel kept three overflowing gcells at x 1533.6 um, beside a strap at
1541.6 um, 5.9 um past the margin. Seventeen lay in the east band between y 878 and 914 um, on the vertical layers,
at the straps' columns (x 2332.8, 2368.8, 2404.8 and 2440.8 um). The drain's wires from column 1's upper channel,
whose lower edge is at y 905.8 um, turned down the band to the drain pins, which 1.x kept within 200 um of
mid-height (669 to 869 um). The rest were single gcells at the SRAM corners.

Fix in the next trial: the margin into the channel is 20 um, and the drain pins spread over 400 um at mid-height,
up to the upper channel's lower edge.
