mend_trial_4: narrow fences at both ends of column 0's lower channel
====================================================================

``mend_trial_2``'s places with fences of 0.12 of the channel: streams 0 to 3 at the west end of column 0's lower
channel, streams 4 to 7 at its east end, beside the middle band. It was kept at ``ece7563`` and dropped again at the
next commit, for its ``rx_clk`` tree (below).

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - ``mend_1``
     - ``mend_trial_2``
     - ``mend_trial_3``
     - this trial
   * - ingress bands after placement
     - 68%
     - 69.9 and 68.9%
     - 67.5 and 67.5%
     - 67.4 and 67.5%
     - 67.3 and 67.6%
   * - densest band or channel, final layout
     - 72%
     - 73.5% (west band)
     - 79.8% (column 1's lower channel)
     - 71.0% (west band)
     - 71.4% (middle band)
   * - gcell edges over capacity, global route
     - 9
     - 4
     - 7
     - 17
     - 14 (14 tracks)
   * - setup at slow, corner extraction before the ECO
     - +0.10 ns
     - +0.448 ns
     - +0.263 ns
     - +0.467 ns
     - +0.325 ns (stream 1's commit pointer into its stamp entry)
   * - hold at fast, before the ECO
     - 0 ns
     - +0.019 ns
     - +0.023 ns
     - +0.061 ns
     - +0.036 ns
   * - hold buffers
     - 8%
     - 3,491
     - 9,421
     - 6,860
     - 4,288

Column 1's SRAM clock stayed at 0.99 to 1.00 ns at slow on the global route. The 14 edges lie where ``mend_1``'s 4
lay, at the east band's drain arbitration beside column 1's lower pair (x 2,275 to 2,369 um, y 504 to 540 um) and
two at column 0's mouths (x 324 um), each one or two tracks over, and detailed routing ended with no violation.
Across these five layouts that spot took 4 to 17 edges while its own cells did not change.

The trial was first kept, since it meets every density limit and misses only the overflow bar of a trial. Its
``rx_clk`` tree, though, came a level deeper than in ``mend_trial_3``: the root buffer at the pin drives a buffer in
column 0's lower channel (886, 378 um), which drives one more level before the leaves, and the mean arrival is
1.848, 1.207 and 0.837 ns at slow, typical and fast on sign-off's extraction, 320, 204 and 140 ps later than 2.0's.
``mend_1`` was as late (1.877 ns at slow). The ECO can only take a port buffer out or add one to a tree that came
short, so this tree would stay outside the 50 ps that the chip's port budgets allow. ``mend_trial_3``'s tree reads
1.502, 0.980 and 0.678 ns, within 26 ps of 2.0's, and ``mend_trial_3`` became 2.1's floorplan; its sign-off started
on this layout was stopped.

.. image:: mend_trial_4/9_final.png
