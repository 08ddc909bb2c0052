speed_trial_7: insertion buffers at the core_clk port
=====================================================

``speed_trial_6`` with ``cts(insertion_targets)`` of core_clk 2.08 and axi_clk 1.85 ns on the placement's
estimate, with buf_4 at the ports. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_7`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - insertion core_clk, extraction (2.0: 1.807, 1.169, 0.800)
     - 50 ps
     - 1.591, 1.028, 0.701 (trial 3)
     - 1.907, 1.237, 0.855 ns
   * - insertion axi_clk (2.0: 1.744, 1.091, 0.743)
     - 50 ps
     - 1.790, 1.119, 0.762
     - 1.779, 1.123, 0.772 ns
   * - setup at slow, func, extraction
     - +0.10 ns
     - +0.321 ns
     - +0.423 ns
   * - gcell edges, global route
     - 9
     - 40
     - 57 before repair, 49 after

One buf_4 at the core_clk port added 0.316, 0.209 and 0.154 ns on the extraction but only 0.212 ns on the
estimate, so core_clk came 100 ps late at slow. The next trials take buf_8 at the ports and a lower target.
