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
