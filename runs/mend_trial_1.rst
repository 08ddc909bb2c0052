mend_trial_1: the settings crossing's core side in the lower channels
=====================================================================

``mend_1`` with the core side of each stream's settings crossing and two levels of its logic in a fence of a third of
the lower channel beside its band: streams 0 to 3 at the west end of column 0's, streams 4 to 7 at the west end of
column 1's, and 1.92 um of the middle band given back to the west band (296.16, 345.44, 150.24 um). Run with ``make
speed-trial-final SPEED_FLOW_DIR=build/speed/mend_trial_1`` and ``make speed-trial-timing``, with these settings in
its ``overrides.tcl``.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - ``mend_1``
     - this trial
   * - ingress bands after placement
     - 68%
     - 69.9 and 68.9%
     - 67.4 and 67.7%
   * - gcell edges over capacity, global route
     - 9
     - 4
     - 165 (188 tracks)
   * - setup at slow, corner extraction before the ECO
     - +0.10 ns
     - +0.448 ns (sign-off's)
     - +0.045 ns (stream 6's FIFO read pointer into its writer's stamp entry)

The writers of column 1's lower channel, pushed east by the fence, crowded the east mouth of column 1's upper
channel beside the drain: the overflow lies at x 2,200 to 2,450 um, y 800 to 950 um. Rejected.

.. image:: mend_trial_1/9_final.png
