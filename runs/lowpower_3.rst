lowpower_3: buf_4 at the sink clusters, and a whole sign-off
============================================================

The third layout of release 1.2, from commit ``a75f49e``: ``buf_4`` drives the tree's sink clusters of eight
(``-sink_clustering_buffer``) with ``buf_8`` and ``buf_16`` above them, the buffer at every port is kept from
repairs, and the delay at the ``rx_clk`` and ``axi_clk`` ports stops at the count whose mean arrival, by the
placement's estimate, lies nearest its target. One whole ``signoff run`` without ``--record`` judged it
(``lp_try4``, 21 minutes).

Sign-off
--------

30 checks passed, among them ``frozen`` (ports, pins, pin order and outline as the 1.0 final DEF), ``gatesim`` (the
bench on the synthesized and final netlists from three random starts and from all ones), ``equiv``, ``rtl``,
``drc``, ``lvs``, ``electrical``, ``clocks`` and ``goals`` (9 of 9: the locked power and setup goals among them).
The one failure was ``record``: ``runs/signoff.csv`` had no row for the configuration, which only a run with
``--record`` writes (``lowpower_3/checks.txt``).

::

  figures: power_mw=78.92 period_ns=8.695 setup_slack_ns=0.60754 hold_slack_ns=0.033664
  SIGNOFF FAIL harrisite_tap-lowpower (not signed off): 30 passed; failed: record

Insertion against 1.1
---------------------

.. list-table::
   :header-rows: 1

   * - clock (sign-off's mean arrival at all registers)
     - 1.1 slow / typ / fast
     - this attempt
     - difference
   * - ``core_clk``
     - 1.750 / 1.119 / 0.757 ns
     - 1.821 / 1.185 / 0.817 ns
     - +71 / +66 / +60 ps
   * - ``rx_clk``
     - 2.034 / 1.303 / 0.879 ns
     - 1.923 / 1.251 / 0.864 ns
     - -111 / -52 / -15 ps
   * - ``axi_clk``
     - 1.518 / 0.971 / 0.670 ns
     - 1.499 / 0.937 / 0.639 ns
     - -19 / -34 / -31 ps

The placement's estimate, which the delay steps go by, read ``rx_clk`` 0.24 ns later than sign-off on this tree and
0.14 ns on that of ``lowpower_2``: it cannot set a delay to within 50 ps. ``make lowpower-insertion-early`` now
extracts the routed DEF as the hand-off does and gives the table above at slow and typical to the picosecond; at
fast it reads 26 to 34 ps earlier than sign-off.

What followed
-------------

Smaller sink clusters, for a faster ``core_clk`` tree, and the port delays set from the extracted table of the
routed layout (``lowpower_4``). The own checks ran on this layout: hold buffers 4.45% (6,131, of which 208 on scan
hops alone), gate outputs within fanout 8 and 86.5 ps of slew after the tree, nothing on TopMetal2, utilization
57.42%.

The layout of this attempt was built over by the next one, and no picture of it was kept; ``signoff_4`` has
the picture of the layout that was signed off.
