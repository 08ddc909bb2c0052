speed_trial_2: a column buffer in the SRAM clock branch
=======================================================

``speed_trial_1`` with ``cts(sram_column_buffers)``: the SRAM branch's port buffer drives one buffer for each
column in the middle band beside it, and that buffer the column's two channel buffers. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_2`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges, global route
     - 9
     - 39
     - 35
   * - setup at slow, global route
     - +0.40 ns
     - +0.238 ns
     - +0.227 ns
   * - setup at slow, func, extraction
     - +0.10 ns
     - +0.117 ns
     - +0.268 ns
   * - hold buffers
     - 8%
     - 6.18%
     - 3.96%
   * - densest band or channel, routed
     - 72%
     - 69.8%
     - 69.6%
   * - insertion core_clk at slow, typical, fast (2.0: 1.807, 1.169, 0.800)
     - 50 ps
     - 
     - 1.654, 1.061, 0.718 ns

The SRAM clocks came to 1.05 to 1.31 ns at slow and their leads to 0.70 to 1.23 ns, and the hold buffers fell by
3,000. The overflow stayed in the rows at the SRAM pin edges. The window select's worst path ran from stream 5's
FIFO entries through a read multiplexer that the placer had left free in column 1's lower channel, 300 um below its
FIFO and 500 um from its writer, and then west to the filter. core_clk came 153 ps earlier than 2.0's at slow.

Fix in the next trial: free logic whose inputs all come from one fence joins it, two levels deep, which takes each
FIFO's read multiplexer into its ingress band.
