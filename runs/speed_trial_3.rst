speed_trial_3: read ports beside their FIFOs
============================================

``speed_trial_2`` with ``floorplan(fence_by_drivers)``: 2,554 cells joined the fences of their drivers, most of
them the FIFO read multiplexers. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_3`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges, global route
     - 9
     - 35
     - 25 before repair, 3 after
   * - setup at slow, global route
     - +0.40 ns
     - +0.227 ns
     - +0.296 ns
   * - setup at slow, func, extraction
     - +0.10 ns
     - +0.268 ns
     - +0.321 ns (drain_ready)
   * - window select class, extraction
     - 
     - +0.268 ns
     - +1.543 ns
   * - ingress bands after placement
     - 68%
     - 
     - 68.6 and 68.4%
   * - insertion core_clk, extraction
     - within 50 ps of 2.0
     - 1.654, 1.061, 0.718
     - 1.591, 1.028, 0.701 ns
   * - insertion rx_clk (2.0: 1.528, 1.003, 0.697)
     - 
     - 1.564, 1.037, 0.729
     - 1.486, 0.964, 0.660 ns

The read ports beside their FIFOs took the vertical detours out of the rows at the SRAM pin edges, and the
overflow fell to 3 edges. The window select gained 1.3 ns. The multiplexers took 2.4 points in each ingress band,
which then stood over the 68% that the plan allows after placement. core_clk came 216 ps earlier than 2.0's.

This trial met every criterion at global route but the ingress bands' density. ``9_final.png`` shows its routed
layout.
