mend_trial_2: both fences in column 0's lower channel
=====================================================

``mend_trial_1`` with both fences in column 0's lower channel, which both ingress bands border: streams 0 to 3 in
the west 0.30 of it, streams 4 to 7 in the east 0.30. Column 1 is left as in ``mend_1``.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - ``mend_trial_1``
     - this trial
   * - ingress bands after placement
     - 68%
     - 67.4 and 67.7%
     - 67.5 and 67.5%
   * - channels, final layout
     - 72%
     -
     - 53.8, 48.0, 79.8 and 77.4% (column 1's two channels over)
   * - gcell edges over capacity, global route
     - 9
     - 165
     - 7 (7 tracks)
   * - hold buffers
     - 8%
     - 4,960
     - 9,421 before the ECO
   * - setup at slow, corner extraction before the ECO
     - +0.10 ns
     - +0.045 ns
     - +0.263 ns (``drain_ready`` into the port registers)

The fences took column 0's lower channel, and its writers spread into column 1 (11,700 and 9,900 um2 of writers 2
and 3 in column 1's lower channel). On the global route the clock of column 1's SRAMs came 1.2 ns later than after
the tree (2.02 to 2.18 ns against 0.84 ns at slow), so writers 4 to 7's SRAM write data missed hold by up to
0.925 ns at 303 endpoints at slow and 553 at fast. The global route's hold repair put in 7,169 buffers, about 1,000
on each of those writers' write data, and they filled column 1's channels. Rejected.

.. image:: mend_trial_2/9_final.png
