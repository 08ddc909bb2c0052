speed_trial_11: the window select's last level alone
====================================================

``speed_trial_10`` with one level of filter logic in the window fence: the window registers and the gates that
drive them, so that the stream pairs' gates stand where the placer puts them. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_11`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges, global route
     - 9
     - 10
     - 18 before repair, 15 after

The overflow moved to other edges and grew, and the west band came to 68.2% after placement.
