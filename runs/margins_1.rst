margins_1: setup margin by class, and hold buffers by endpoint
===============================================================

Commit ``888a9ba`` rebuilt the layout from synthesis with the outline fixed in the floorplan settings. Its final
DEF and netlist are byte-identical to those of ``e8c2b61``, which had the whole sign-off of :doc:`route_1`, so this
record reads that sign-off's parasitics and timing facts for the same layout.

Setup by class
--------------

``make timing-paths`` times the final DEF at the slow corner (1.08 V, 125 C) with sign-off's extracted SPEF (maximum
RC) and the same Liberty that sign-off reads, one mode at a time, and sorts the ten worst endpoints of each capturing
clock into classes by their pins' names. Beside each slack it prints sign-off's own worst slack at that endpoint,
from sign-off's timing facts. The two agree to the picosecond on register paths. On paths from an input port,
sign-off reads up to 0.05 ns more slack than ``make timing-paths``, and we give sign-off's figure below.

The worst endpoints of ``func`` at the slow corner, sign-off's slack:

.. list-table::
   :header-rows: 1

   * - capturing clock
     - worst ten
     - class of the worst ten
   * - ``core_clk``
     - +0.108, then +0.194 to +0.233 ns
     - one filter window bit, then nine ``drain_ready`` to ``drain_data`` registers
   * - ``rx_clk``
     - +2.566 to +2.736 ns
     - receive inputs against their 3.2 ns budget
   * - ``axi_clk``
     - +1.102, then +3.803 to +3.901 ns
     - the reset bridge into the AXI domain, then read data from ``core_clk``
   * - recovery
     - +1.051 to +1.483 ns
     - ``core_clk`` reset tree to ``u_regs``

The worst endpoint of each class in ``func`` (slow, sign-off's slack at the endpoint):

.. list-table::
   :header-rows: 1

   * - class
     - slack
     - endpoint
   * - filter window gather
     - +0.108 ns
     - ``u_filter.window_q[25]`` from stream 4's FIFO read select
   * - drain to the east port
     - +0.194 ns
     - ``u_drain.drain_data[30]`` from ``drain_ready``
   * - crossing bound (``set_max_delay``)
     - +0.405 ns
     - ``u_filter.window_q[40]``
   * - time loop
     - +1.143 ns
     - ``u_time.incr_eff_ns[5]`` from the increment register
   * - SRAM read
     - +1.806 ns
     - stream 2's ``A_DOUT[3]`` to its capture flip-flop
   * - SRAM write
     - +5.724 ns
     - stream 3's ``A_REN``
   * - reset recovery
     - +1.051 ns
     - ``u_regs.cfg_busy_sample[4]``
   * - scan (``func``, 40% tester budget)
     - +8.185 ns
     - ``scan_in[0]``
   * - shift mode, worst of all
     - +25.533 ns
     - ``u_time.stamp_ns[1]`` to ``scan_out[11]`` (period 50 ns)

Named paths in ``func`` at slow: the accumulator's add-and-wrap loop (``u_time.accumulator`` to itself) has
+1.544 ns in ``make timing-paths``, and sign-off's worst slack at its endpoint ``u_time.accumulator[47]`` is +1.487 ns. The
drain reaches its ``drain_data`` registers with +0.194 ns and its ``drain_valid`` register with +0.650 ns, both from
``drain_ready``, and the registers reach the ports ``drain_data`` and ``drain_valid`` with +1.620 and +1.886 ns
against the 5.65 ns output budget.

No class stays under 0.1 ns at slow in sign-off, so nothing was changed for margin. The worst path is long for a
known reason: stream 4's FIFO read multiplexer stands in the middle band, and its bit crosses SRAM column 0 to the
filter in the west band through an ``sg13g2_a22oi_1`` that drives 130 fF (1.68 ns at a 1.69 ns slew) and two
inverter pairs. Two weaknesses stay listed. First, the flow times with the kit's Liberty (revision 0.1.4), which
reads the same two paths at +0.027 and +0.059 ns, while sign-off reads the platform's copy (revision 0.1.3). The
same report with the kit's Liberty is in ``build/pnr/reports`` when ``PATHS_LIBS`` names it. Second, the window path
has 1.2% of the period to spare, and a larger driver on that multiplexer would be the first ECO if the margin is
wanted.

Hold buffers
------------

``make hold-classes`` follows every hold buffer (``hold*``) of the final layout through any further hold buffers
to the pin that it delays, and takes the stage that inserted it from the first stage DEF that holds it:

.. include:: margins_1/hold_classes.txt
   :literal:

The SRAM inputs take 4,294 of the 9,364 buffers (46,195 um2, 3.1% of the standard-cell area), and the functional
registers 3,281. Mask inputs need none, since every write is a whole word and the RTL ties them high. Scan inputs
take 1,695, most of them from global-route repair, where shift paths are timed with the enable left free. Crossing
endpoints take 93.

The plan asked for the SRAM clock to lead its launching registers by about 1 ns at slow. The final tree gives 0.74
to 0.87 ns at slow and 0.20 to 0.33 ns at fast (``9_final_tree.txt``): the SRAM branch, a ``buf_16`` at the port
and one per channel, reaches the macros at 0.84 to 0.96 ns, which is about as early as the port's driver and the
channel wire allow, while the register tree reaches its sinks at 1.61 to 1.84 ns. A larger lead would need a longer
register tree. At fast, where the hold check binds (the data inputs' hold is 0.41 ns there against 1.05 ns at slow),
every 0.1 ns of slow-corner lead is worth about 0.05 ns, or one to two ``buf_2`` delays per input. The plan is
restated with the measured lead, and the buffers that cover the rest stay within the 8% limit (6.52%).

The full reports are ``margins_1/paths_func.txt``, ``margins_1/paths_shift.txt`` and
``margins_1/hold_classes.txt``, copied from ``build/pnr/reports``.

What was not run
----------------

The report comes from ``make timing-paths`` (OpenSTA), not from a sign-off check. Only the slow corner was read for setup. The class of a
path comes from its pin names, which a renamed instance would misplace.
