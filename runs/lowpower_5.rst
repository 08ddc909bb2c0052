lowpower_5: sink clusters of seven
==================================

A layout of release 1.2 from the working tree after ``2952a5b``: ``lowpower_4`` with clusters of seven. The
insertion table of ``make lowpower-insertion-early`` put every clock within 50 ps of 1.1's, and a sign-off run with
``--only frozen,slack,clocks,electrical,power,structure`` (``lp_try5``) judged it.

.. list-table::
   :header-rows: 1

   * - clock (sign-off's mean at all registers)
     - 1.1 slow / typ / fast
     - this attempt
     - difference
   * - ``core_clk``
     - 1.750 / 1.119 / 0.757 ns
     - 1.720 / 1.114 / 0.766 ns
     - -30 / -5 / +9 ps
   * - ``rx_clk`` (no delay buffer)
     - 2.034 / 1.303 / 0.879 ns
     - 2.068 / 1.344 / 0.925 ns
     - +34 / +41 / +46 ps
   * - ``axi_clk`` (8 delay buffers)
     - 1.518 / 0.971 / 0.670 ns
     - 1.494 / 0.934 / 0.637 ns
     - -24 / -37 / -33 ps

The workload took 80.886 mW. ``frozen``, ``electrical``, ``clocks``, ``power`` and ``structure`` passed, and
``slack`` failed on one endpoint (``lowpower_5/checks.txt``)::

  fail setup/func/slow_1p08V_125C: -0.098545 ns (at least 0), gen_stream[6].u_ingress.u_fifo.read_select_q[3]$_DFFE_PP0P_/Q
    to u_filter.window_q[56]$_DFF_PP0_/D; 1 of 27146 endpoints miss, by 0.09854 ns in all

The flow's own final timing read the block's worst setup at +0.69 ns. On this path the read select's inverters,
sized to ``inv_4`` after placement, were back at ``inv_1`` after the clock tree's repair, and the read
multiplexer's ``a22oi_1`` drives 94 fF at 1.24 ns of slew towards the filter. Read in the router with sign-off's
SPEF the path's cell delays equal sign-off's to the picosecond, so the difference lies in the parasitics: the
router's extraction of these nets is nominal, and sign-off's slow corner has 12% more capacitance (83 against
94 fF on the multiplexer's net, 185 against 206 fF on the next), which at such slews costs over 0.7 ns on the
path. The flow also held the platform's via resistance, a tenth of the technology LEF's.

The next layout keeps the read select's cells at their sizes and prices global routes as sign-off extracts:
12% more capacitance at slow, 12% less at fast and the LEF's via resistance (``lowpower_6``).

The layout of this attempt was built over by the next one, and no picture of it was kept; ``signoff_4`` has
the picture of the layout that was signed off.
