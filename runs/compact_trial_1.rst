compact_trial_1: the first trial floorplan of release 2.0
=========================================================

Release 1.3's netlist (1.3's resynthesis, ``build/metal/synth/harrisite_tap.v``) laid out through global route on
the compact outline (``make compact-grt``), from the working tree after ``370d6a9``. The die fills the chip's slot
of 2,460 x 1,540 um. The north band is 100 um, and the three bands beside the SRAM columns shared 791.84 um in
proportion to 1.2's final cell area in each: west 320.16, middle 363.36 and east 108.32 um. The SRAM pairs stood
40 um apart, as in 1.x, and the TopMetal1 straps kept 1.x's offset. The axi_clk tree had no insertion target.

.. list-table::
   :header-rows: 1

   * - figure (router, global route)
     - this trial
     - criterion
   * - gcell edges over the adjusted capacity
     - 491 (558 tracks), all with free tracks
     - 14 (1.x's routed layout)
   * - worst setup at slow, core_clk
     - +0.695 ns
     - +0.10 ns
   * - hold buffers at the tree stage
     - 2,800
     -

Two thirds of the overflow lay in the east band and its halo, on the vertical layers: 205 gcells in the band and
57 in the halo beside column 1. The densest spot was at (2332.8, 892.8) um. The drain's wires run north and south
in the band between the channels of column 1 and the drain pins at mid-height, and at 108 um the band has 450
tracks on Metal2 and Metal4. The placed density of the bands was 62% after placement, so the band was short of
tracks, not of sites. The next 45 lay at the west mouth of column 1's lower channel.

The axi_clk registers' clock arrived 1.33 ns before core_clk's (0.64 against 1.97 ns at slow), although the two
clocks are timed as synchronous. That cost hold buffers on the AXI paths into the register unit.

Fix in the next trial: the east band gets 150 um, taken from the west and middle bands, which then sit near 70% of
1.2's final area. The axi_clk tree gets buffers at its port up to 1.90 ns at slow, near core_clk's mean.

``7_grt.png`` is the layout at global route, ``7_grt_timing.txt`` and ``floorplan.txt`` the stage's reports.
