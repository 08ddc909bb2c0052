lowpower_2: the smallest clock buffers throughout the tree
==========================================================

The second layout of release 1.2, from the working tree after ``b782411`` with the mends that ``lowpower_1`` asked
for (the 1.0 pin places, the new scan hops repaired) and ``sg13g2_buf_4`` added to the tree's buffers, judged by
``signoff run ... --only frozen,structure,slack,clocks,electrical,power,ir`` (``lp_try3``). It met the power goal
and showed that the tree's buffers, not the gates, set how late each clock arrives.

Cause and change
----------------

``lowpower_before_1`` put 35.7 mW of release 1.1 in the clock network, 17.3 mW of it in the buffers' own power. The
tree drives eight register clock pins from each leaf buffer, a load at which ``buf_4`` keeps the slew at a register
under 95 ps at typical against the limit of 150. With ``buf_4`` allowed the tree builder took it at most places.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``lowpower_1``
     - this attempt
   * - workload power
     - 86.667 mW
     - 78.282 mW
   * - clock network / registers
     - 31.070 / 47.849 mW
     - 22.974 / 47.547 mW
   * - setup at slow / hold at fast
     - +0.284 / +0.075 ns
     - +0.431 / +0.072 ns
   * - worst clock slew at typical
     - 82.8 ps
     - 94.2 ps
   * - insertion ``core_clk`` slow / typ / fast
     - 1.722 / 1.119 / 0.771 ns
     - 1.843 / 1.183 / 0.805 ns
   * - insertion ``rx_clk``
     - 1.931 / 1.257 / 0.871 ns
     - 2.136 / 1.364 / 0.933 ns
   * - insertion ``axi_clk``
     - 1.542 / 0.964 / 0.658 ns
     - 1.595 / 0.999 / 0.682 ns

``frozen`` passed. ``electrical`` failed on one item: timing repair on global routes had taken out the buffer of
``core_rst_n``, so the port met its reset logic directly (``lowpower_2/checks.txt``). Every clock now arrived 48 to
102 ps later than 1.1's at slow, against the drop-in's 50 ps.

What followed
-------------

The buffer at each port is kept from repairs. ``buf_4`` drives only the sink clusters, with ``buf_8`` and ``buf_16``
above them, and the delay at the ``rx_clk`` and ``axi_clk`` ports stops at the count nearest its target
(``lowpower_3``). Not run here: ``equiv``, ``rtl``, ``drc``, ``lvs``, ``gatesim``, ``mutants`` and the own checks.

The layout of this attempt was built over by the next one, and no picture of it was kept; ``signoff_4`` has
the picture of the layout that was signed off.
