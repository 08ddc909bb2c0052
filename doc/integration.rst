Integration notes
=================

These notes are for the chip team that places ``harrisite_tap``. The ports and registers are specified in the
interface page. The views are built by ``make handoff`` (see the README).

Placement and supplies
----------------------

The block is a rectangle of 1.6:1, long side east-west. Its supplies ``VDD`` and ``VSS`` are the TopMetal1 vertical
straps, which the chip joins from TopMetal2. The block draws nothing on TopMetal2, and the chip may route over it
there. Signals use Metal1 to Metal5. The static drop inside the block is held within 3% of the supply, measured with
the block's own straps fed as its pins. In a hierarchy the drops add, so the chip's grid must leave the block that
share.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
   * - west
     - ``rx_*``, ``rx_clk``, ``rx_rst_n``; streams 0, 1, 4 and 5 at the upper channel, 2, 3, 6 and 7 at the lower one
   * - east
     - ``drain_*``, at mid-height
   * - north
     - ``s_axi_*``, ``pps_in``, ``core_clk``, ``axi_clk``, ``core_rst_n``, ``axi_rst_n``
   * - south
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Clocks
------

``axi_clk`` must be the chip's divide-by-two of ``core_clk``, rising with every other rising edge of ``core_clk``.
Paths between the two clocks are timed as synchronous. The block was closed with ``axi_clk`` arriving at its port
within the skew window below of the ``core_clk`` edge that it follows. The chip must hold the two ports inside that
window at every corner, or the register bus can fail hold at any frequency.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``axi_clk`` at its port after ``core_clk``, earliest
     - -0.4 ns
   * - ``axi_clk`` at its port after ``core_clk``, latest
     - +0.4 ns

``rx_clk`` is asynchronous to both. ``pps_in`` is asynchronous and passes a two-flop synchronizer. Each of its high
and low phases must last at least three ``core_clk`` cycles (26 ns).

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - delay outside the block
   * - ``rx_*``
     - ``rx_clk``
     - 3.2 ns input
   * - ``drain_*``
     - ``core_clk``
     - 5.65 ns input and output, because the memory writer sits across the die
   * - ``s_axi_*``
     - ``axi_clk``
     - 7.8 ns input and output
   * - every port in ``shift``
     - the chain's clock at 20 MHz
     - 20 ns input and output

Every port is timed with a ``sg13g2_buf_4`` driver and a 10 fF load.

Memory writer
-------------

Records arrive oldest first among those complete at the moment of choice. Because a long frame completes late, the
timestamps on the port can step back by up to one maximum-length 100BASE-T1 frame time, about 165 us. The memory
writer must not assume rising timestamps. It may hold ``drain_ready`` low for any time. The rings then fill, and
frames that do not fit are dropped whole and counted.

Resets and test
---------------

Each reset must be held low for at least 200 ns with every clock running. In the ``shift`` mode ``test_mode`` and
``scan_en`` are 1 and all three clocks run at 20 MHz. Chain 0 is clocked by ``axi_clk``, chains 1 to 5 by
``rx_clk`` and chains 6 to 15 by ``core_clk``.
