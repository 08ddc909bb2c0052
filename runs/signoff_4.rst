signoff_4: clean rebuild and whole sign-off of release 1.2
==========================================================

A fresh clone of commit ``29a3545`` in ``/work/clean``, with ``build/`` empty and an empty ``HOME``, ran one ``make
signoff SIGNOFF_FLAGS=--record``. It built the 1.0 layout to its final DEF (byte-identical to the working tree's),
then release 1.2's synthesis and layout, whose final DEF and GDS are byte-identical to those of the working tree
(the GDS carries a fixed header time), signed 1.2 off with ``signoff/harrisite_tap_lowpower.toml`` and ran every
own check on its layout and its views.

.. image:: signoff_4/final.png

Sign-off
--------

::

  figures: power_mw=81.098 period_ns=8.695 setup_slack_ns=0.80257 hold_slack_ns=0.022776
  SIGNOFF PASS harrisite_tap-lowpower: 30 passed; not applicable: rebuilt, levels, faults, record

``goals`` passed 9 of 9, the release's three locked goals among them (power at most 85 mW, setup at least +0.10 ns
at slow in ``func`` and in ``shift``). ``frozen`` found the ports, pins, pin order and outline of the 1.0 final DEF
unchanged. ``gatesim`` passed 24 of 24, ``equiv`` and ``rtl`` proved the final netlist with ``scan_en`` held at 0,
``drc`` ran 590 rules without a marker and ``lvs`` passed. Sign-off raised nothing on the 352 spare cells:
``structure`` lists only the four unread AXI address bits that the configuration allows, and ``placement``,
``routing`` and ``lvs`` pass with them. The run wrote 17 figures into ``runs/signoff.csv`` under
``harrisite_tap-lowpower``. Every item is in ``signoff_4/checks.txt`` (``scripts/report_items.py``).

Against release 1.1
-------------------

Release 1.1's column holds the figures of its whole sign-off (``signoff_3``), 1.2's those of this run; cells and
gates are counted in each final DEF, and the hold buffers by the own check. The table is written by
``scripts/release_compare.py``.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.1
     - release 1.2
     - change
   * - power (workload, typical)
     - 105.615 mW
     - 81.098 mW
     - -24.517
   * - clock power (workload, typical)
     - 35.670 mW
     - 25.626 mW
     - -10.044
   * - sequential power (workload, typical)
     - 61.760 mW
     - 47.669 mW
     - -14.091
   * - combinational power (workload, typical)
     - 5.565 mW
     - 5.184 mW
     - -0.381
   * - macro power (workload, typical)
     - 2.620 mW
     - 2.620 mW
     - -0.000
   * - leakage power (workload, typical)
     - 0.023 mW
     - 0.022 mW
     - -0.001
   * - standard cells placed (fill, decap and diodes aside)
     - 83397
     - 75342
     - -8055
   * - flip-flops
     - 12974
     - 12974
     - +0
   * - clock gates of the RTL
     - 16
     - 16
     - +0
   * - clock gates of synthesis
     - 0
     - 409
     - +409
   * - spare cells
     - 0
     - 352
     - +352
   * - standard-cell area
     - 1491829 um2
     - 1421831 um2
     - -69998
   * - synthesized cells, buffers and ties aside
     - 56256
     - 49663
     - -6593
   * - hold buffers
     - 9362, 97317 um2, 6.52 %
     - 7439, 71030 um2, 5.00 %
     - -1.52 points
   * - setup, func, slow_1p08V_125C
     - 0.250 ns
     - 0.803 ns
     - +0.553
   * - hold, func, slow_1p08V_125C
     - 0.334 ns
     - 0.372 ns
     - +0.038
   * - setup, func, typ_1p20V_25C
     - 1.243 ns
     - 1.385 ns
     - +0.142
   * - hold, func, typ_1p20V_25C
     - 0.178 ns
     - 0.210 ns
     - +0.032
   * - setup, func, fast_1p32V_m40C
     - 1.671 ns
     - 1.598 ns
     - -0.074
   * - hold, func, fast_1p32V_m40C
     - 0.062 ns
     - 0.023 ns
     - -0.039
   * - setup, shift, slow_1p08V_125C
     - 21.157 ns
     - 22.233 ns
     - +1.077
   * - hold, shift, slow_1p08V_125C
     - 0.334 ns
     - 0.365 ns
     - +0.031
   * - setup, shift, typ_1p20V_25C
     - 24.170 ns
     - 24.625 ns
     - +0.455
   * - hold, shift, typ_1p20V_25C
     - 0.178 ns
     - 0.210 ns
     - +0.032
   * - setup, shift, fast_1p32V_m40C
     - 25.857 ns
     - 26.010 ns
     - +0.153
   * - hold, shift, fast_1p32V_m40C
     - 0.081 ns
     - 0.114 ns
     - +0.033
   * - insertion, core_clk, slow_1p08V_125C
     - 1.750 ns
     - 1.772 ns
     - +0.023
   * - insertion, core_clk, typ_1p20V_25C
     - 1.119 ns
     - 1.138 ns
     - +0.019
   * - insertion, core_clk, fast_1p32V_m40C
     - 0.757 ns
     - 0.775 ns
     - +0.018
   * - insertion, rx_clk, slow_1p08V_125C
     - 2.034 ns
     - 2.003 ns
     - -0.031
   * - insertion, rx_clk, typ_1p20V_25C
     - 1.303 ns
     - 1.305 ns
     - +0.002
   * - insertion, rx_clk, fast_1p32V_m40C
     - 0.879 ns
     - 0.907 ns
     - +0.028
   * - insertion, axi_clk, slow_1p08V_125C
     - 1.518 ns
     - 1.512 ns
     - -0.006
   * - insertion, axi_clk, typ_1p20V_25C
     - 0.971 ns
     - 0.945 ns
     - -0.026
   * - insertion, axi_clk, fast_1p32V_m40C
     - 0.670 ns
     - 0.643 ns
     - -0.026
   * - static IR drop, worst rail
     - 0.115 %
     - 0.125 %
     - +0.011

The spare cells (``reports/6_spares.txt``): 44 groups of eight, each an ``inv_4``, a ``buf_4``, a ``nand2_2``, a
``nor2_2``, an ``a21oi_2`` and a ``mux2_2`` with their inputs on two ``tielo`` cells, 17 groups in the middle band,
14 in the west, 8 in the north and 5 in the east, 352 cells for 70,379 placed instances (0.50%), 4,231 um2;
legalization moved no existing cell.

The gating report of the synthesis (``make lowpower-synth``, ``signoff_4/gating.txt``) gives 409 gates and 3,135
gated registers by unit: 156 in each writer, 484 in ``u_drain``, 524 in ``u_filter``, 459 in ``u_regs`` and 420 in
``u_time``; every gated register lost its hold multiplexer.

Own checks
----------

The whole run took 4,839 s: 6 minutes to both layouts, 21 minutes of sign-off and 53 of own checks. Every own
check passed on 1.2's layout, and every failing case failed as it must:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell list (``test-cells``), at every stage of both flows
     - 2 of 2; every stage's DEF on the list
   * - four-state reset (``reset-x``), drain latency
     - pass; 6 cycles
   * - scan shift through every chain of the final netlist (``lowpower-scan-shift``)
     - 16 chains, 12,974 registers; the two broken chains fail exactly the chains that their cases name
   * - hold buffers (``lowpower-check-hold-buffers``, ``lowpower-hold-report``)
     - 7,439 buffers, 71,030 um2, 5.00% of 1,421,831 um2 (limit 8%); 344 on scan hops, 3,858 at SRAM inputs,
       3,207 on functional data and enables
   * - gate outputs after the tree (``lowpower-gate-outputs``)
     - 425 gates; each inferred gate clocks 3 to 8 registers, at most 8 loads a net, worst slew 72.4 ps at
       typical; the bad case (a gate on 12 registers) fails
   * - insertion bounds (``lowpower-insertion-bounds``)
     - every clock within 31.1 ps of 1.1's at every corner; gated registers within 25 ps of the ungated at fast;
       the case with ``core_clk`` 0.1 ns off fails
   * - gate-level runs from random starts (``lowpower-gatesim``)
     - 16 of 16 on the synthesized netlist and on the final netlist; 12 of 16 fail on the synthesizer's own
       netlist, as they must
   * - TopMetal2, utilization
     - nothing on TopMetal2 in the DEF or the GDS; 57.67% routed
   * - bench from random starts, planted assertions, reset sweep, internal bench
     - 12 of 12 runs in Verilator and 11 of 11 in the simulator from each start; each bad case fails as it must;
       the internal bench catches mutants 8, 20, 25, 27 and 28
   * - views (``check-views``), abstract's pins (``check-lef-pins``)
     - LEF, Liberty and SDC pass in both modes, each Liberty within 9.8 ps of the block's own timing (limit 10 ps;
       the worst, the hold of ``s_axi_wstrb[1]`` at slow); 305 pins equal 1.1's; each bad case fails

Not run in this clone: the kit's extra DRC rules (``signoff_extra_2``), ``make signoff-1.1`` (1.1's two whole
sign-offs; its GDS was rebuilt and compared in this clone, see ``release_3``), and the density rules.
