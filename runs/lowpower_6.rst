lowpower_6: the layout of release 1.2
=====================================

``lowpower_5`` with the two mends that its failing path asked for, from the working tree after ``2952a5b``
(committed as ``51e5735``): the FIFO read select's flip-flops and inverters keep the sizes that they get after
placement, and the stages after the tree price global routes as sign-off extracts (12% more capacitance at slow,
12% less at fast, the technology LEF's via resistance). A sign-off run with ``--only
frozen,slack,clocks,electrical,power,structure`` judged it (``lp_try6``, ``lowpower_6/checks.txt``).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``lowpower_5``
     - this attempt
   * - setup at slow, ``func``
     - -0.099 ns
     - +0.719 ns
   * - hold at fast, ``func``
     - +0.048 ns
     - +0.044 ns
   * - workload power
     - 80.886 mW
     - 81.140 mW
   * - insertion ``core_clk`` slow / typ / fast, against 1.1
     - -30 / -5 / +9 ps
     - +21 / +17 / +16 ps
   * - insertion ``rx_clk``
     - +34 / +41 / +46 ps
     - -26 / +7 / +32 ps
   * - insertion ``axi_clk``
     - -24 / -37 / -33 ps
     - -7 / -27 / -27 ps

All six checks passed. The worst setup endpoint is now ``u_filter.window_q[49]`` at +0.719 ns on the bound of the
FIFO entries' crossing, and the read select path of ``lowpower_5`` has +0.949 ns (the filter window class).

On this layout the own checks found one more fault. Scan hops that the new chains no longer take had left a kept
read-select inverter (``rebuffer5747``) driving nothing, which the stitching stage had not taken out because
repairs had to keep it; the hand-off SPEF then had a driver without parasitics, and ``make check-views`` failed on
it. The stitching stage now takes out such cells as well (``4cba092``), which is the layout that the clean rebuild
signed off (``signoff_4``).

The layout of this attempt was built over by the next one, and no picture of it was kept; ``signoff_4`` has
the picture of the layout that was signed off.
