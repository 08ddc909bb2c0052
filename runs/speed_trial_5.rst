speed_trial_5: the east band's width to the ingress bands
=========================================================

``speed_trial_3`` with bands of 306.24, 347.36 and 138.24 um: 12 um from the east band, at 44.8%, to the ingress
bands. Run with ``make speed-trial-final SPEED_FLOW_DIR=build/speed/trial_5`` and, where timed, ``make speed-trial-timing`` (corner extraction at sign-off's factors), on the 2.0 outline and pins.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - trial before
     - this trial
   * - gcell edges, global route
     - 9
     - 3
     - 115 before repair, 77 after

The east band's vertical layers overflowed beside the drain pins and at the corners of column 1's channels: the
drain's wires run north and south there, and 138 um leave too few tracks. The trial was not routed further.
