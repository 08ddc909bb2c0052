First placement
===============

Run at commit ``a8748a7`` on the netlist of the first synthesis (RULES = 8), with ``make place`` (8 threads, about
1.5 minutes). The core is 2,721.6 x 1,701.0 um, computed at 53.0% utilization from the netlist's area with
flip-flops counted at their scan size. Placed utilization is 56.6%.

.. image:: place_1/placement.png

The units were first placed freely, with a root-mean-square spread of 250 to 760 um, and logic in the gap between
the SRAM pairs wired straight over the macros. That run missed ``core_clk`` by 4.0 ns. Fencing each unit to its band
and closing the gap between the pairs to the two halos brought it to about -0.3 ns. Fencing the drain's first
arbitration stage of streams 0 to 3 into the middle band made the second stage cross the die (-1.5 ns), so that
stage was left free. Weak drivers on long wires cost up to 2.2 ns a stage, because the kit's slew limit of 2.5 ns
never starts a repair, so repair now works to a 1 ns slew. A setup repair before legalization then closed the rest.

.. list-table::
   :header-rows: 1

   * - clock
     - setup WNS, slow
     - setup TNS
     - hold, slow
     - hold, fast
   * - ``core_clk``
     - +0.868 ns
     - 0
     - -0.670 ns (565 ends)
     - -0.278 ns (625 ends)
   * - ``rx_clk``
     - +2.402 ns
     - 0
     - +0.310 ns
     - +0.097 ns
   * - ``axi_clk``
     - +4.315 ns
     - 0
     - +0.204 ns
     - -0.183 ns (30 ends)

Clocks are ideal at this stage. The hold misses are the SRAM input pins, which the early SRAM clock of the plan is
for, and paths between ``core_clk`` and ``axi_clk`` at the fast corner, which carry the 0.4 ns port skew.

The worst setup path runs from ingress 5's FIFO read select to writer 5's byte count, 3.25 ns of logic and 3.6 ns of
buffers and wire over 667 um from the middle band into the upper channel::

   Startpoint: gen_stream[5].u_ingress.u_fifo.read_select_q[1]$_DFFE_PP0P_
   Endpoint: gen_stream[5].u_writer.frame_bytes[10]$_DFFE_PP0P_
                                        0.868   slack (MET)

Band densities were west 48.3%, middle 51.7%, east 36.8% and north 31.0%, under the 65% limit. The SRAM read path
has +1.34 ns, with the capture flip-flops 33 to 38 um from their pins. The floorplan check passed every item and
failed the rotated-SRAM case as it must.

Open after this run: the placed design has 77,708 cells (11,327 buffers, 1,922 of them the ``scan_en`` tree,
16,092 inverters and 1,657 tie cells), above the 66,000 ceiling that the limits give for placed instances. A trial
global route outside the flow, with the stock layer adjustments, put 34% of the die over capacity (Metal2 at 112%)
and WNS at -1.33 ns. The crowding is north-south in the bands between the two channel heights, where 1,231, 1,899
and 1,141 nets cross against roughly 1,000 vertical tracks a band, and east-west at the channel mouths. The clock
tree, routing and the scan shift simulation were not run.
