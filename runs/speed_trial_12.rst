speed_trial_12: buf_8 at the core_clk port
==========================================

``speed_trial_11`` with ``cts(delay_buffer)`` buf_8 and a core_clk target of 2.00 ns. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_12`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges, global route
     - 9
     - 15
     - 18 before repair, 15 after
   * - setup at slow, func, extraction
     - +0.10 ns
     - 
     - +0.340 ns (drain_ready)
   * - hold at fast, extraction
     - 0
     - 
     - +0.027 ns
   * - insertion core_clk (2.0: 1.807, 1.169, 0.800)
     - 50 ps
     - 
     - 1.805, 1.156, 0.788 ns
   * - insertion rx_clk (2.0: 1.528, 1.003, 0.697)
     - 50 ps
     - 
     - 1.591, 1.032, 0.712 ns
   * - insertion axi_clk (2.0: 1.744, 1.091, 0.743)
     - 50 ps
     - 
     - 1.724, 1.091, 0.753 ns
   * - hold buffers
     - 8%
     - 
     - 3.17%
   * - densest band, routed layout
     - 72%
     - 
     - west 72.1%, middle 71.0%

The core_clk tree came out at its target without a buffer at the port, and within 13 ps of 2.0's at every
corner. rx_clk's tree, which has no target since buffers can only delay it, came 63 ps late at slow and within
29 ps at the other corners. The flow's settings are this trial's (``speed_1``).
