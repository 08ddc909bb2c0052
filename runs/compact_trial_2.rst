compact_trial_2: the east band at 150 um
========================================

``compact_trial_1`` with the east band at 150.24 um (west 300.00, middle 341.60 um) and axi_clk brought to
core_clk's mean arrival by buffers at its port (10 buffers, 1.935 ns against the aim of 1.900 ns at slow).

.. list-table::
   :header-rows: 1

   * - figure (router, global route)
     - ``compact_trial_1``
     - this trial
   * - gcell edges over the adjusted capacity
     - 491
     - 85 (96 tracks)
   * - worst setup at slow, core_clk
     - +0.695 ns
     - +0.684 ns

The east band's vertical overflow is gone. Of the 57 items in the congestion report, 41 lay in one column of gcells
(x 1497.6 to 1504.8 um) along the west mouth of column 1's lower channel, each short by one or two tracks
(capacity 27, where gcells nearby have 31 to 33). The
741 nets through those gcells run between the middle band and the channel: 352 are driven in ingress 5 to 7, and
about 150 more reach the writers of streams 5 to 7 and the drain through the unit-less cells between them. The channel is 298.6 um high between the SRAM pin edges, against
340.2 um in 1.x.

Fix in the next trial: the pairs of SRAMs stand 10 um apart at their plain edges, where 1.x kept their two halos,
so that each channel gains 15 um (``floorplan(pair_gap)``, which ``flow/floorplan.tcl`` reads where it is set).
