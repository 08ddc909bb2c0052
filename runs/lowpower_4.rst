lowpower_4: sink clusters of six
================================

A layout of release 1.2 from the working tree after ``2952a5b``: ``lowpower_3`` with the tree's sink clusters cut
from eight registers to six, to take ``core_clk``'s mean arrival down by the 0.07 ns that ``lowpower_3`` had over
1.1's. It was judged by ``make lowpower-insertion-early`` alone (the hand-off extraction of the routed DEF and the
insertion table on it, which read ``lowpower_3`` to the picosecond at slow and typical and 26 to 34 ps early at
fast).

.. list-table::
   :header-rows: 1

   * - clock (mean at all registers)
     - 1.1 slow / typ / fast
     - this attempt, extracted
     - difference
   * - ``core_clk``
     - 1.750 / 1.119 / 0.757 ns
     - 1.697 / 1.090 / 0.717 ns
     - -53 / -29 / -40 ps
   * - ``rx_clk`` (4 delay buffers)
     - 2.034 / 1.303 / 0.879 ns
     - 2.158 / 1.411 / 0.956 ns
     - +124 / +108 / +77 ps
   * - ``axi_clk`` (8 delay buffers)
     - 1.518 / 0.971 / 0.670 ns
     - 1.572 / 0.981 / 0.664 ns
     - +54 / +10 / -6 ps

Clusters of six overshot ``core_clk`` by about as much as eight had missed it, and the port delays, set by the
placement's estimate, came out late. The next layout takes clusters of seven (``lowpower_5``). Sign-off was not
run on this layout.

The layout of this attempt was built over by the next one, and no picture of it was kept; ``signoff_4`` has
the picture of the layout that was signed off.
