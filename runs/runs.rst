Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (core_clk, slow)
     - TNS
     - hold (worst, fast)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - :doc:`synth_1`
     - ``7501e03``
     - synthesis
     - +0.04 ns (estimate)
     - 0
     -
     -
     -
     - 62,908
     - 1,101,550
   * - :doc:`place_1`
     - ``a8748a7``
     - placement
     - +0.868 ns
     - 0
     - -0.278 ns (ideal clocks)
     - 34% of the die in a trial global route
     -
     - 77,708
     - 1,250,858 at the floorplan
   * - :doc:`route_1`
     - ``e8c2b61``
     - GDS and whole sign-off
     - +0.108 ns (sign-off)
     - 0
     - +0.095 ns (sign-off)
     - 14 gcell edges over adjusted capacity, all with free tracks
     - 0
     - 83,392
     - 1,491,823
   * - :doc:`margins_1`
     - ``888a9ba``
     - GDS (identical to ``route_1``), timing and hold-buffer reports
     - +0.108 ns (sign-off)
     - 0
     - +0.095 ns (sign-off)
     - as ``route_1``
     - 0
     - 83,392
     - 1,491,823
   * - :doc:`signoff_2`
     - ``182b31b``
     - clean checkout to GDS, whole sign-off: SIGNOFF PASS
     - +0.108 ns (sign-off)
     - 0
     - +0.095 ns (sign-off)
     - as ``route_1``
     - 0
     - 83,392
     - 1,491,823
   * - :doc:`signoff_extra_1`
     - ``8e94cab``
     - whole sign-off with the kit's extra DRC rules: 862 rules, 0 markers
     - +0.108 ns (sign-off)
     - 0
     - +0.095 ns (sign-off)
     - as ``route_1``
     - 0
     - 83,392
     - 1,491,823
   * - :doc:`release_1`
     - ``182b31b``
     - release bars: SIGNOFF PASS, hand-off views built
     - +0.108 ns (sign-off)
     - 0
     - +0.095 ns (sign-off)
     - as ``route_1``
     - 0
     - 83,392
     - 1,491,823
   * - :doc:`eco_before_1`
     - ``4fab321``
     - the 1.0 layout, timing and electrical on the kit's library (revision 0.1.4)
     - +0.027 ns (sign-off, kit library)
     - 0
     - +0.064 ns (sign-off, kit library)
     - as ``route_1``
     - not run
     - 83,392
     - 1,491,823
   * - :doc:`eco_1`
     - before ``4fab321``
     - ECO attempt: setup repair alone, the router's timing only
     - +0.194 ns (router)
     - 0
     - not run
     - not routed
     - not run
     - 83,392
     - not read
   * - :doc:`eco_2`
     - before ``4fab321``
     - ECO attempt on sign-off's resolved constraints: misread, stopped
     - -14.7 ns (router, misread)
     - not read
     - not run
     - not routed
     - not run
     - not kept
     - not kept
   * - :doc:`eco_3`
     - ``4fab321``
     - the ECO to GDS, whole sign-off on the kit's library: SIGNOFF PASS
     - +0.250 ns (sign-off, kit library)
     - 0
     - +0.062 ns (sign-off, kit library)
     - incremental routes only, 0 markers
     - 0
     - 83,390
     - 1,491,829
   * - :doc:`signoff_3`
     - ``530e5f9``
     - clean checkout: 1.0 and its sign-off as released, the ECO and its sign-off on the kit's library: both
       SIGNOFF PASS
     - +0.250 ns (sign-off, kit library; 1.0 +0.108 ns on 0.1.3)
     - 0
     - +0.062 ns (sign-off, kit library; 1.0 +0.095 ns on 0.1.3)
     - incremental routes only, 0 markers
     - 0
     - 83,390
     - 1,491,829
   * - :doc:`release_2`
     - ``530e5f9``
     - release bars on release 1.1: SIGNOFF PASS, hand-off views built
     - +0.250 ns (sign-off, kit library)
     - 0
     - +0.062 ns (sign-off, kit library)
     - as ``eco_3``
     - 0
     - 83,390
     - 1,491,829
   * - :doc:`lowpower_before_1`
     - on ``894b0c2``
     - 1.1's workload power by group, unit and register enable
     - +0.250 ns (sign-off, 1.1)
     - 0
     - +0.062 ns (sign-off, 1.1)
     - as ``eco_3``
     - 0
     - 83,390
     - 1,491,829
   * - :doc:`correlation_1`
     - on ``894b0c2``
     - the router against sign-off on 1.1's and 1.0's layouts; the causes of the faults of ``eco_1`` and ``eco_2``
     - +0.248 ns (router) against +0.250 ns
     - 0
     - +0.062 ns (router and sign-off)
     - as ``eco_3``
     - 0
     - 83,390
     - 1,491,829
   * - :doc:`lowpower_1`
     - ``b782411``
     - 1.2, first layout: gating alone, 86.7 mW; frozen and electrical fail
     - +0.284 ns (sign-off)
     - 0
     - +0.075 ns (sign-off)
     - not read
     - 0 (router)
     - not read
     - not read
   * - :doc:`lowpower_2`
     - after ``b782411``
     - 1.2: ``buf_4`` in the tree, 78.3 mW; one port without a buffer; every clock late
     - +0.431 ns (sign-off)
     - 0
     - +0.072 ns (sign-off)
     - not read
     - not read
     - not read
     - not read
   * - :doc:`lowpower_3`
     - ``a75f49e``
     - 1.2: ``buf_4`` at the sink clusters, whole sign-off: all but the record; insertion misses
     - +0.608 ns (sign-off)
     - 0
     - +0.034 ns (sign-off)
     - not read
     - 0 (sign-off)
     - 73,762
     - 1,410,574
   * - :doc:`lowpower_4`
     - after ``2952a5b``
     - 1.2: clusters of six, insertion table only
     - not run
     - not run
     - not run
     - not read
     - not read
     - not read
     - not read
   * - :doc:`lowpower_5`
     - after ``2952a5b``
     - 1.2: clusters of seven, insertion within 50 ps; one read select path misses
     - -0.099 ns (sign-off)
     - -0.099 ns
     - +0.048 ns (sign-off)
     - not read
     - not read
     - not read
     - not read
   * - :doc:`lowpower_6`
     - ``51e5735``
     - 1.2: read select kept at its sizes, global routes priced as sign-off extracts: six checks pass
     - +0.719 ns (sign-off)
     - 0
     - +0.044 ns (sign-off)
     - not read
     - not read
     - not read
     - not read
   * - :doc:`correlation_2`
     - ``1ef9779``
     - the router against sign-off on ``lowpower_6``
     - +0.720 ns (router) against +0.719 ns
     - 0
     - +0.044 ns (router and sign-off)
     - as ``lowpower_6``
     - as ``lowpower_6``
     - as ``lowpower_6``
     - as ``lowpower_6``
   * - :doc:`gatesim_1`
     - ``1ef9779``
     - the bench from random starts on 1.2's synthesized, placed and final netlists; the failing case on the synthesizer's own
     - not timed
     -
     -
     -
     -
     -
     -
   * - :doc:`signoff_extra_2`
     - ``530e5f9`` (1.1), ``4cba092`` (1.2)
     - the kit's extra DRC rules on the GDS of 1.1 and of 1.2
     - as ``signoff_3`` and ``signoff_4``
     - 0
     - as ``signoff_3`` and ``signoff_4``
     - as those runs
     - 0 markers of the extra rules
     - 83,390 and 75,336
     - 1,491,829 and 1,421,831
   * - :doc:`signoff_4`
     - ``29a3545``
     - clean checkout: 1.2's synthesis, layout and whole sign-off: SIGNOFF PASS; every own check
     - +0.803 ns (sign-off, kit library)
     - 0
     - +0.023 ns (sign-off, kit library)
     - 11 gcell edges over adjusted capacity, none short of tracks
     - 0
     - 75,336
     - 1,421,831
   * - :doc:`release_3`
     - ``29a3545``
     - release bars on release 1.2: SIGNOFF PASS, nothing open, hand-off views built; release 1.1's GDS rebuilt byte for byte
     - +0.803 ns (sign-off, kit library)
     - 0
     - +0.023 ns (sign-off, kit library)
     - as ``signoff_4``
     - 0
     - 75,336
     - 1,421,831
   * - :doc:`metal_1`
     - ``196189d``, ``b26933d``
     - release 1.3's metal-only ECO on 1.2's routed layout: five attempts, the fourth kept
     - -1.338, -1.996, +0.047 and +0.156 ns (corner extraction); the fifth not routed clean
     - 0
     - +0.027, then +0.040 ns (corner extraction)
     - none (only the new branches routed)
     - 1 in attempt 3 (a notch beside a via pad), 0 in attempt 4
     - 75,336 (unchanged)
     - 1,421,831 (unchanged)
   * - :doc:`signoff_5`
     - ``196189d``
     - clean checkout: 1.0 and 1.2 layouts, 1.3's patches, resynthesis, ECO and whole sign-off: SIGNOFF OPEN, five items pending
     - +0.047 ns (sign-off, kit library)
     - 0
     - +0.027 ns (sign-off, kit library)
     - none (only the new branches routed)
     - 1 (M4.b)
     - 75,336
     - 1,421,831
   * - :doc:`release_4`
     - ``6be02e9``
     - release bars on 1.3's third attempt: SIGNOFF FAIL on the five items then pending
     - +0.047 ns (sign-off, kit library)
     - 0
     - +0.027 ns (sign-off, kit library)
     - as ``signoff_5``
     - 1 (M4.b)
     - 75,336
     - 1,421,831
   * - :doc:`signoff_6`
     - ``b26933d``
     - clean checkout: 1.0 and 1.2 layouts, 1.3's patches, resynthesis, attempt 4's ECO and whole sign-off: SIGNOFF PASS; every own check
     - +0.156 ns (sign-off, kit library)
     - 0
     - +0.040 ns (sign-off, kit library)
     - none (only the new branches routed)
     - 0
     - 75,336
     - 1,421,831
   * - :doc:`release_5`
     - ``b26933d``
     - release bars on release 1.3: SIGNOFF PASS, nothing open, hand-off views built
     - +0.156 ns (sign-off, kit library)
     - 0
     - +0.040 ns (sign-off, kit library)
     - as ``signoff_6``
     - 0
     - 75,336
     - 1,421,831
   * - :doc:`compact_trial_1`
     - ``370d6a9``, working tree
     - 2.0 trial floorplan to global route: east band 108 um
     - +0.695 ns (router, global route)
     - 0
     - +0.052 ns (router, global route)
     - 491 gcell edges over adjusted capacity
     -
     -
     -
   * - :doc:`compact_trial_2`
     - ``370d6a9``, working tree
     - trial: east band 150 um, axi_clk brought to core_clk
     - +0.684 ns (router, global route)
     - 0
     - +0.055 ns (router, global route)
     - 85
     -
     -
     -
   * - :doc:`compact_trial_3`
     - ``370d6a9``, working tree
     - trial: SRAM pairs 10.5 um apart
     - +0.967 ns (router, global route)
     - 0
     - +0.057 ns (router, global route)
     - 44
     -
     -
     -
   * - :doc:`compact_trial_4`
     - ``370d6a9``, working tree
     - trial: straps moved, not kept
     - +0.667 ns (router, global route)
     - 0
     - +0.050 ns (router, global route)
     - 53
     -
     -
     -
   * - :doc:`compact_trial_5`
     - ``370d6a9``, working tree
     - trial: no supply vias in the channel mouths
     - +0.862 ns (router, global route)
     - 0
     - +0.051 ns (router, global route)
     - 34
     -
     -
     -
   * - :doc:`compact_trial_6`
     - ``370d6a9``, working tree
     - trial that decided 2.0's floorplan
     - +0.697 ns (router, global route)
     - 0
     - +0.054 ns (router, global route)
     - 9
     -
     -
     -
   * - :doc:`compact_1`
     - ``a9f4633``, working tree
     - 2.0's full flow, ECO and whole sign-off: SIGNOFF PASS
     - +0.422 ns (sign-off, kit library)
     - 0
     - +0.054 ns (sign-off, kit library)
     - 9 at global route
     - 0
     - 74,522
     - 1,416,894
   * - :doc:`rebuild_1`
     - ``ecd5bf8``
     - clean checkout: release 1.3's GDS rebuilt, equal to release_5's manifest byte for byte
     - +0.156 ns (as ``signoff_6``)
     - 0
     - +0.040 ns (as ``signoff_6``)
     - none
     - 0
     - 75,336
     - 1,421,831
   * - :doc:`signoff_7`
     - ``0b9881d``
     - clean checkout: 2.0's synthesis, layout, ECO and whole sign-off: SIGNOFF PASS; every own check
     - +0.422 ns (sign-off, kit library)
     - 0
     - +0.054 ns (sign-off, kit library)
     - 9 at global route
     - 0
     - 74,522
     - 1,416,894
   * - :doc:`release_6`
     - ``27a035c``
     - release bars on release 2.0: SIGNOFF PASS, nothing open, hand-off views built
     - +0.422 ns (sign-off, kit library)
     - 0
     - +0.054 ns (sign-off, kit library)
     - as ``signoff_7``
     - 0
     - 74,522
     - 1,416,894
   * - :doc:`signoff_extra_3`
     - ``b91ac5d``, working tree
     - the kit's extra DRC rules on 2.0's GDS: 862 rules, 0 markers
     - as ``signoff_7``
     - 0
     - as ``signoff_7``
     - as ``signoff_7``
     - 0
     - 74,522
     - 1,416,894
   * - :doc:`speed_before`
     - ``987a822``, working tree
     - 2.1's netlist on 2.0's floorplan and settings, routed and timed on the corner extraction
     - +0.211 ns (extraction); +0.035 ns (router, global route)
     - 0
     - +0.020 ns (extraction)
     - 38
     - 0
     - 77,387
     -
   * - :doc:`speed_trial_1`
     - working tree
     - clock buffers by their loads
     - +0.117 ns (extraction)
     - 0
     - +0.023 ns (extraction)
     - 39
     - 0
     -
     -
   * - :doc:`speed_trial_2`
     - working tree
     - an SRAM clock buffer for each column
     - +0.268 ns (extraction)
     - 0
     - +0.022 ns (extraction)
     - 35
     - 0
     -
     -
   * - :doc:`speed_trial_3`
     - working tree
     - read ports fenced with their FIFOs: ingress bands over 68%
     - +0.321 ns (extraction)
     - 0
     - +0.052 ns (extraction)
     - 3
     - 0
     -
     -
   * - :doc:`speed_trial_5`
     - working tree
     - 12 um of the east band to the ingress bands
     - +0.241 ns (router, global route)
     - 0
     -
     - 77
     -
     -
     -
   * - :doc:`speed_trial_6`
     - working tree
     - the placer's target density at 0.68
     - +0.375 ns (router, global route)
     - 0
     -
     - 40
     -
     -
     -
   * - :doc:`speed_trial_7`
     - working tree
     - buf_4 at the core_clk port: 100 ps late
     - +0.423 ns (extraction)
     - 0
     - +0.047 ns (extraction)
     - 49
     - 0
     -
     -
   * - :doc:`speed_trial_8`
     - working tree
     - 7.2 um of the east band, stopped at global route
     -
     -
     -
     - 101
     -
     -
     -
   * - :doc:`speed_trial_9`
     - working tree
     - the window select in column 0's upper channel
     - +0.371 ns (router, global route)
     - 0
     -
     - 13
     -
     -
     -
   * - :doc:`speed_trial_10`
     - working tree
     - 3.84 um of the west band to the middle band
     - +0.363 ns (extraction)
     - 0
     - +0.022 ns (extraction)
     - 10
     - 0
     -
     -
   * - :doc:`speed_trial_11`
     - working tree
     - the window select's last level alone
     - +0.336 ns (router, global route)
     - 0
     -
     - 15
     -
     -
     -
   * - :doc:`speed_trial_12`
     - working tree
     - buf_8 at the core_clk port
     - +0.340 ns (extraction)
     - 0
     - +0.027 ns (extraction)
     - 15
     - 0
     -
     -
   * - :doc:`speed_trial_13`
     - working tree
     - the time unit's servo in column 1's upper channel
     - -0.233 ns (router, global route)
     -
     -
     - 55
     -
     -
     -
   * - :doc:`speed_trial_14`
     - working tree
     - the servo fence with the west band widened
     - -0.456 ns (router, global route)
     -
     -
     - 23
     -
     -
     -
   * - :doc:`speed_trial_15`
     - working tree
     - the two-level window fence, bands 294.24, 347.36, 150.24 um: 2.1's floorplan
     - +0.051 ns (extraction)
     - 0
     - +0.029 ns (extraction)
     - 7
     - 0
     -
     -
   * - :doc:`speed_1`
     - ``d2e2a03``, working tree
     - 2.1's layout and ECO
     - +0.312 ns (extraction)
     - 0
     - +0.042 ns (extraction, shift)
     - 7 at global route
     - 0
     - 74,533
     - 1,416,738
   * - :doc:`signoff_8`
     - ``9c71240``
     - clean checkout: 2.0's and 2.1's layouts, 2.1's whole sign-off at 125 and 115 MHz: SIGNOFF OPEN on the mutant bar, every other check passing
     - +0.312 ns (sign-off); +0.920 ns at 115 MHz
     - 0
     - +0.042 ns (sign-off, shift)
     - 7 at global route
     - 0
     - 74,533
     - 1,416,738
   * - :doc:`release_7`
     - ``9c71240``, working tree
     - release bars on release 2.1: mutants open and no record row yet, 29 passed
     - +0.312 ns (sign-off)
     - 0
     - +0.042 ns (sign-off, shift)
     - as ``signoff_8``
     - 0
     - 74,533
     - 1,416,738
   * - :doc:`rebuild_2`
     - ``9c71240``
     - 2.0's GDS rebuilt from 2.1's checkout, equal to release_6's manifest byte for byte
     - +0.422 ns (as ``signoff_7``)
     - 0
     - +0.054 ns (as ``signoff_7``)
     - as ``signoff_7``
     - 0
     - 74,522
     - 1,416,894
   * - :doc:`signoff_extra_4`
     - ``9c71240``, working tree
     - the kit's extra DRC rules on 2.1's GDS: 862 rules, no marker, 2 h 4 min
     - as ``signoff_8``
     - 0
     - as ``signoff_8``
     - as ``signoff_8``
     - 0
     - 74,533
     - 1,416,738
   * - :doc:`mutant_probe_1`
     - ``1d44901``, working tree
     - 2.1's mutant bar tried again: ten times the patience, and new tests on sign-off's mutated netlist; still 25 of 30
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`release_8`
     - ``688ebc9``, working tree
     - ``make release`` on 2.1 after the clean rebuild: 30 passed, the mutant bar failed (24 of 30 by the bench alone)
     - +0.312 ns (sign-off)
     - 0
     - +0.042 ns (sign-off, shift)
     - 7 at global route
     - 0
     - 74,533
     - 1,416,738
   * - :doc:`speed_insertion_1`
     - ``7375785``, working tree
     - 2.1's ECO again on ``speed_1``'s routed database: the ``core_clk`` port buffer out, the ``rx_clk`` root buffer in its fence, a shift hold stage; every insertion within 50 ps of 2.0's
     - +0.312 ns (sign-off)
     - 0
     - +0.050 ns (sign-off, shift)
     - 7 at global route
     - 0
     - 74,639
     - 1,417,712
   * - :doc:`signoff_9`
     - ``7375785``
     - clean checkout beside the lock: 2.0's and 2.1's layouts, 2.1's whole sign-off at 125 and 115 MHz: SIGNOFF OPEN on the mutant bar, 29 passed in each; the trunk rule check fixed after it
     - +0.312 ns (sign-off); +0.920 ns at 115 MHz
     - 0
     - +0.050 ns (sign-off, shift)
     - 7 at global route
     - 0
     - 74,639
     - 1,417,712
   * - :doc:`signoff_extra_5`
     - ``7375785``, working tree
     - the kit's extra DRC rules on 2.1's GDS after the insertion ECO: 862 rules, no marker, 1 h 36 min
     - as ``signoff_9``
     - 0
     - as ``signoff_9``
     - as ``signoff_9``
     - 0
     - 74,639
     - 1,417,712
   * - :doc:`release_9`
     - ``e536938``, clean clone
     - ``make release`` on 2.1 after the insertion ECO: 30 passed, the mutant bar failed, 25 of 30 by the bench alone (mutant 8 set aside, 29 not caught at 8.0 ns)
     - +0.312 ns (sign-off)
     - 0
     - +0.050 ns (sign-off, shift)
     - 7 at global route
     - 0
     - 74,639
     - 1,417,712
   * - :doc:`mutant_probe_2`
     - ``9c5c250`` to ``b6d1309``, working tree
     - 2.1's mutant bar tried a third time: a bench seed that catches mutant 29 at 8.0 ns (over the twelve-run bar, taken out), the equivalence checker on mutant 8 (no answer), own proofs that the five survivors change no output, and sign-off's verdict on mutant 8 falling either way from run to run; still 25 of 30
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`release_10`
     - ``db38511``, working tree
     - ``make release`` on 2.1 with a thirteenth bench run: 29 passed; the design check failed (13 runs, at most 12) and the mutant bar (25 of 30: 29 caught, 8 not set aside)
     - +0.312 ns (sign-off)
     - 0
     - +0.050 ns (sign-off, shift)
     - 7 at global route
     - 0
     - 74,639
     - 1,417,712
   * - :doc:`signoff_10`
     - ``fe03bc9``, working tree
     - ``make signoff-2.0``: release 2.0's whole sign-off, SIGNOFF PASS with 30 passed, and its own checks, all passed
     - +0.422 ns (sign-off, kit library)
     - 0
     - +0.054 ns (sign-off, kit library)
     - 9 at global route
     - 0
     - 74,522
     - 1,416,894
   * - :doc:`release_11`
     - ``c142736``, working tree
     - ``make release-2.0``: release 2.0's release bars, SIGNOFF PASS with 30 passed; the hand-off equal to ``release_6``'s but for the SPEF files' date lines
     - +0.422 ns (sign-off, kit library)
     - 0
     - +0.054 ns (sign-off, kit library)
     - 9 at global route
     - 0
     - 74,522
     - 1,416,894
   * - :doc:`mend_1`
     - ``97e9d34``, working tree
     - 2.1's mended RTL on 2.1's floorplan, to the ECO; 2.0 rebuilt to the same GDS from the changed constraints
     - +0.448 ns (sign-off, before the ECO)
     - 0
     - +0.019 ns (sign-off, before the ECO)
     - 4 at global route
     - 0
     - 72,291
     - 1,409,081
   * - :doc:`mend_trial_1`
     - working tree
     - the settings crossing's core side in a third of each lower channel, bands 296.16, 345.44, 150.24 um
     - +0.045 ns (extraction)
     - 0
     - +0.020 ns (extraction)
     - 165
     - 0
     -
     -
   * - :doc:`mend_trial_2`
     - working tree
     - both fences in column 0's lower channel: column 1's SRAM clock 1.2 ns late, 9,421 hold buffers
     - +0.263 ns (extraction)
     - 0
     - +0.023 ns (extraction)
     - 7
     - 0
     -
     -
   * - :doc:`mend_trial_3`
     - working tree
     - narrow fences at the west ends of the lower channels: 2.1's floorplan since ``26290fe``
     - +0.467 ns (extraction)
     - 0
     - +0.061 ns (extraction)
     - 17
     - 0
     -
     -
   * - :doc:`mend_trial_4`
     - working tree
     - narrow fences at both ends of column 0's lower channel: ``rx_clk`` 320 ps later than 2.0's
     - +0.325 ns (extraction)
     - 0
     - +0.036 ns (extraction)
     - 14
     - 0
     -
     -
   * - :doc:`signoff_11`
     - ``26290fe``, ``58196d2``, working tree
     - 2.1 with the mends on ``mend_trial_3``'s floorplan: layout, ECO, whole sign-off at 125 and 115 MHz (SIGNOFF OPEN on the mutant bar, every other check passing), own checks and views
     - +0.467 ns (sign-off)
     - 0
     - +0.056 ns (sign-off)
     - 17 at global route
     - 0
     - 75,248
     - 1,447,599
   * - :doc:`signoff_extra_6`
     - ``26290fe``, working tree
     - the kit's extra DRC rules on ``signoff_11``'s GDS: 862 rules, no marker
     -
     -
     -
     -
     - 0
     -
     -
   * - :doc:`signoff_12`
     - ``814ffff``, clean checkout
     - 2.1 with the response mend on ``mend_trial_3``'s floorplan: layout, ECO, whole sign-off at 125 and 115 MHz
       (SIGNOFF OPEN on the mutant bar, every other check passing), own checks and views (insertion bound and
       views' Liberty check failing)
     - +0.278 ns (sign-off)
     - 0
     - +0.052 ns (sign-off)
     - 9 at global route
     - 0
     - 74,589
     - 1,429,800
   * - :doc:`signoff_extra_7`
     - ``814ffff``, working tree
     - the kit's extra DRC rules on ``signoff_12``'s GDS: 862 rules, no marker
     -
     -
     -
     -
     - 0
     -
     -
   * - :doc:`speed_trunk_1`
     - ``704dd1a``, working tree
     - 2.1's ``core_clk`` insertion: five ECO trials on ``signoff_12``'s routed database (inverters, the root out, a
       wider rule, one copy, a copy each), then the trunk shared out in the tree's build; every clock within 50 ps
       of 2.0's on the flow's extraction
     - +0.207 ns (sign-off, inverters trial)
     - 0
     - +0.006 ns (sign-off, inverters trial)
     - 9 at global route (tree-build trial)
     -
     -
     -
   * - :doc:`signoff_13`
     - ``379f405``, clean checkout
     - 2.1 with ``core_clk``'s trunk shared out: layout, ECO, whole sign-off at 125 and 115 MHz (SIGNOFF OPEN on the
       mutant bar, every other check passing), own checks and views all passing
     - +0.148 ns (sign-off)
     - 0
     - +0.053 ns (sign-off)
     - 9 at global route
     - 0
     - 74,167
     - 1,429,756
   * - :doc:`signoff_extra_8`
     - ``379f405``, clean clone
     - the kit's extra DRC rules on ``signoff_13``'s GDS: 862 rules, no marker
     -
     -
     -
     -
     - 0
     -
     -
