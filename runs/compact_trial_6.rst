compact_trial_6: the floorplan of release 2.0
=============================================

``compact_trial_5`` with a margin of 20 um for the vias over the channel mouths and the drain pins over 400 um. This
trial decided the floorplan, and the full flow ran on it (``compact_1``).

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - ``compact_trial_5``
     - this trial
   * - gcell edges over the adjusted capacity, global route
     - 14
     - 34
     - 9 (9 tracks), all with free tracks
   * - worst setup at slow, core_clk, global route
     - +0.10 ns
     - +0.862 ns
     - +0.697 ns
   * - west band, placed density after placement
     - 72%
     -
     - 66.1%
   * - middle band
     - 72%
     -
     - 66.4%
   * - east band
     - 72%
     -
     - 44.3%
   * - north band
     - 72%
     -
     - 57.9%
   * - channels 0 to 3
     - 72%
     -
     - 51.4, 52.3, 51.4, 51.5%

The densities are those of ``make compact-check-floorplan`` on the placement stage's DEF (global placement, port
buffers, repair and legalization). The nine overflowing gcells lie at the SRAM corners (x 1108.8, 2275.2, 2282.4,
2332.8, 2383.2 and 2404.8 um), one track each. The stage took out 292 vias of each kind and 292 fill shapes on each
supply over the eight mouths.

The long feeds between units (``make compact-feeds`` on the floorplan, ``make compact-feeds-placed`` on the global
route) are in ``feeds.txt`` and ``feeds_placed.txt``. Placed lengths came within about 20% of the estimate but for
the time stamps to writers 2, 3, 6 and 7 (1.6 to 1.7 mm against 0.95 mm, as the time unit sits high in the middle
band) and the rules, which the fence centres overestimate. The worst slack by class at slow on the placement's
estimate: read ports +2.007 ns, decisions +1.515 ns, writers' heads +1.247 ns, SRAM reads +3.345 ns, time stamps
+3.867 ns and rules +5.719 ns. The model prices good repeaters, and on the read ports of streams 4 to 7 and the
decisions to column 1 the placement used weaker drivers and hold buffers. On the global route of one of the earlier
trials, stream 4's read port took about 2.7 ns from the read multiplexer's ``nand2_2``
into 148 fF and two ``inv_1`` repeaters, against about 0.5 ns in the model.
