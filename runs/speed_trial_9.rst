speed_trial_9: the window select between the ingress bands
==========================================================

``speed_trial_7`` with 0.72 as the placer's target again, and ``floorplan(cone_fences)``: the window registers and
the two levels of filter logic that feed them (384 cells) in the middle third of column 0's upper channel, clear of
the SRAM halos by 30 um more. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_9`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - west band after placement
     - 68%
     - 68.5%
     - 66.5%
   * - middle band after placement
     - 68%
     - 68.5%
     - 68.2%
   * - gcell edges, global route
     - 9
     - 49
     - 19 before repair, 13 after

The window select left the west band, which fell 2 points. The middle band stayed 0.2 points over. A first try
with the fence up to the SRAM halo failed the placement check: two capture registers along the pin edge stood in it.
