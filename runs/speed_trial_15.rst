speed_trial_15: the two-level window fence and 1.92 um more for the middle band
===============================================================================

``speed_trial_10``'s floorplan (the window registers and two levels of their logic in column 0's upper channel, buf_4
at the clock ports with targets of 2.08 and 1.85 ns) with bands of 294.24, 347.36 and 150.24 um, since the middle
band had come to 72.1% on the routed layout. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_15``
and ``make speed-trial-timing``, with these settings in ``build/speed/trial_15/overrides.tcl``; they are the flow's
settings since (``speed_1``).

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - ``speed_trial_10``
     - this trial
   * - gcell edges over the adjusted capacity, global route
     - 9
     - 10
     - 8 before repair, 7 (7 tracks) after
   * - ingress bands after placement
     - 68%
     - 67.4 and 67.6%
     - 67.8 and 67.2%
   * - channels and north band after placement
     - 63%
     - 58.0% at most
     - 58.0% at most
   * - densest band, routed layout before the ECO
     - 72%
     - middle 72.1%
     - west 71.7%, middle 71.5%
   * - setup at slow, func, corner extraction
     - +0.10 ns
     - +0.363 ns
     - +0.051 ns (``u_drain.take``)
   * - hold at fast, corner extraction
     - 0
     - +0.022 ns
     - +0.029 ns
   * - insertion core_clk, slow, typical, fast (2.0: 1.807, 1.169, 0.800)
     - 50 ps
     - 1.857, 1.184, 0.798 ns
     - 1.902, 1.216, 0.828 ns
   * - insertion rx_clk (2.0: 1.528, 1.003, 0.697)
     - 50 ps
     - 1.579, 1.031, 0.713 ns
     - 1.433, 0.926, 0.633 ns
   * - insertion axi_clk (2.0: 1.744, 1.091, 0.743)
     - 50 ps
     - 1.734, 1.088, 0.741 ns
     - 1.789, 1.118, 0.760 ns

Every criterion at placement and global route is met. The setup of the drain's arbitration and the trees'
insertion are left to the ECO on the routed database: its setup stage sizes, and the buffers at each clock's port
take the size whose timing on sign-off's parasitics comes nearest to 2.0's figure at slow, with a buffer added where
a tree came more than 30 ps short (``eco(insertion_reference)``). rx_clk's tree, 95 ps short here, came 110 ps
later than on ``speed_trial_10``, where the same settings but for 1.92 um of band width were used.
