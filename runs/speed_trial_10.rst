speed_trial_10: the west band's width to the middle band
========================================================

``speed_trial_9`` with bands of 296.16, 345.44 and 150.24 um. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_10`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - ingress bands after placement
     - 68%
     - 66.5 and 68.2%
     - 67.4 and 67.6%
   * - gcell edges, global route
     - 9
     - 13
     - 17 before repair, 10 after
   * - setup at slow, func, extraction
     - +0.10 ns
     - 
     - +0.363 ns
   * - hold at fast, extraction
     - 0
     - 
     - +0.022 ns
   * - densest band, routed layout
     - 72%
     - 
     - middle 72.1%, west 71.0%
   * - insertion core_clk, extraction
     - 50 ps
     - 
     - 1.857, 1.184, 0.798 ns
   * - insertion rx_clk, extraction
     - 50 ps
     - 
     - 1.579, 1.031, 0.713 ns
   * - hold buffers
     - 8%
     - 
     - 3.66%

Every criterion at placement and global route but one overflowing edge. On the routed layout the middle band came
to 72.1%: 11,400 um2 of clock buffers, 3,500 of hold buffers, 2,700 of fan-out buffers, 2,400 of spares and 2,400
more repair buffers joined it after placement. core_clk came 50 ps and rx_clk 51 ps late at slow. The remaining
overflow stood on the west side of the window fence, where 512 wires from the stream pairs ran into it.
