speed_trial_14: the servo fence with the middle band's room back to the west band
=================================================================================

``speed_trial_13`` with bands of 305.28, 336.32 and 150.24 um. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_14`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges, global route
     - 9
     - 55
     - 29 before repair, 23 after
   * - setup at slow, global route
     - +0.40 ns
     - -0.233 ns
     - -0.456 ns (drain_ready)
   * - core_clk mean at global route, slow
     - 
     - 
     - 2.600 ns (2.256 in speed_trial_12)

The drain_ready class failed: the port budgets count from core_clk's mean arrival, which the late trunks raised to
3.06 ns when the stage read its constraints, while the east-edge registers took their clock at 1.97 ns. The servo
fence was dropped, and the next trial went back to ``speed_trial_10``'s floorplan.
