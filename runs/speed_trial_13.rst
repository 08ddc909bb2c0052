speed_trial_13: the servo beside the middle band
================================================

``speed_trial_12`` with a second cone fence: the time unit's servo registers and six levels of their logic
(1,297 cells) in the western part of column 1's upper channel, to free the middle band. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_13`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - middle band after placement
     - 68%
     - 
     - 62.7%
   * - gcell edges, global route
     - 9
     - 15
     - 55 before repair, 55 after
   * - setup at slow, global route
     - +0.40 ns
     - 
     - -0.233 ns

The servo's wires to the register unit in the north band crossed column 1, the channel's mouth and the middle band
overflowed, and core_clk's trunks, routed round them, came late.
