compact_1: the layout of release 2.0
====================================

The full flow on ``compact_trial_6``'s floorplan, from the working tree after ``a9f4633`` (``make compact-final``),
and a whole sign-off of its final layout (``compact_try1``, with ``--record``). The flow ran from 1.3's
resynthesis to the routed database in about 6 minutes of stages; the sign-off run on the routed layout that the ECO
reads (``timing`` and ``electrical`` alone) took 9 minutes, and the whole sign-off 21 minutes.

.. image:: compact_1/final.png

Routing ended with no marker and no antenna violation. The routed layout already met every limit at sign-off's
extraction: setup +0.422 ns at slow in ``func`` and hold +0.022 ns at fast, at ``u_axi.s_axi_rdata[26]``. The ECO
stages, release 1.1's, then ran on the routed database from that run's parasitics. Setup needed nothing (the aim is
+0.30 ns), and hold repair added 26 buffers (``eco_hold*``) on 41 nets of the AXI read data, to its margin of
0.05 ns. Their routes ended clean, and the final hold at fast is +0.054 ns.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - routed layout (before-run)
     - after the ECO
   * - setup at slow, ``func``
     - +0.422 ns
     - +0.422 ns
   * - hold at fast, ``func``
     - +0.022 ns
     - +0.054 ns
   * - workload power
     -
     - 81.005 mW
   * - static drop, worst rail
     -
     - 0.111%

The worst setup path is the filter window's (``gen_stream`` FIFO read to ``u_filter.window_q[32]``), the class that
bound 1.x too. The whole sign-off passed 29 checks, with frozen, rebuilt, levels and faults not applicable and the
record written. ``checks.txt`` holds its lines, ``floorplan.txt`` the floorplan report, and
``final_timing_router.txt`` the router's own timing of the final database on its nominal extraction.
