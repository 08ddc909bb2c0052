speed_trial_8: less of the east band's width
============================================

``speed_trial_7`` with bands of 303.36, 345.44 and 143.04 um: 7.2 um from the east band. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_8`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges, global route
     - 9
     - 
     - 99 before repair

The east band overflowed again beside the drain pins. The trial was stopped at global route, and the east band
keeps 2.0's 150.24 um from here on.
