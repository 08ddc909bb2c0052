speed_trial_1: clock buffers by their loads
===========================================

``speed_before`` with ``flow/tree_bands.tcl`` after the tree (``POST_TREE_TCL=flow/speed_tree.tcl``): a clock
buffer whose loads stand on both sides of an SRAM, or in the north band and a channel, moves into the band beside
the column at the mean height of its loads, and the other leaf buffers move among their registers as before. Ten
buffers moved. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_1`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges over the adjusted capacity, global route
     - 9
     - 38
     - 39
   * - setup at slow, global route after repair
     - +0.40 ns
     - +0.035 ns
     - +0.238 ns
   * - setup at slow, func, corner extraction
     - +0.10 ns
     - +0.211 ns
     - +0.117 ns
   * - hold buffers
     - 8%
     - 6.57%
     - 6.18%
   * - densest band or channel, routed layout
     - 72%
     - 72.2%
     - 69.8%

The core_clk spread at global route fell from 1.776 to 1.132 ns, and the channel of column 0's lower pair from
72.2 to 58.3%. Column 1's lower channel rose to 69.8%: its two SRAMs took their clock at 2.10 ns, after the
registers that launch their inputs (lead 0.08 and 0.18 ns), because the SRAM branch's port buffer drove 5.4 mm of
wire into all four channels. The window select was the worst class on the extraction, +0.114 ns from stream 5's
read select (``9_final_classes.txt`` of the trial).

Fix in the next trial: a buffer for each SRAM column in the middle band, between the port buffer and the two
channel buffers.
