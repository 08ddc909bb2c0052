speed_trial_6: the placer's target density at the ingress bands' limit
======================================================================

``speed_trial_3`` with ``place(density)`` 0.68 in place of 0.72, so that free logic keeps out of bands that their
own fences fill. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_6`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - ingress bands after placement
     - 68%
     - 68.6 and 68.4%
     - 68.5 and 68.5%
   * - gcell edges, global route
     - 9
     - 3
     - 37 before repair, 40 after

The bands' own fenced cells, repair buffers and read multiplexers filled them to 68.5%: the target moved free
logic, and there was almost none in the bands. The placement changed enough for the overflow to move to the east
band's middle rows.
