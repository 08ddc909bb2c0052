lowpower_1: clock gating on the 1.0 flow's clock tree
=====================================================

The first layout of release 1.2, built by ``make lowpower-gds`` at commit ``b782411`` and judged by sign-off runs
with ``--only`` (``lp_try1`` and ``lp_try2``, the second after a name clash in the netlist was mended). It
decided two things: clock gating alone, with the 1.0 flow's clock buffers, leaves the workload 1.7 mW over the goal,
and the drop-in needs the 1.0 layout's pin places copied, not placed again.

What was built
--------------

Synthesis gated 3,135 registers behind 409 inferred ``sg13g2_slgcp_1`` gates (``build/lowpower/synth/gating.txt``)
and removed their hold multiplexers: 54,174 cells against 1.1's 60,620. ``make lowpower-equiv`` proved the netlist
equal to the RTL. The layout kept every 1.0 setting and added the stages of release 1.2: each inferred gate moved
among its registers before the tree, the fences lifted while the tree was built, delay buffers at the ``rx_clk``
and ``axi_clk`` ports up to the 1.0 tree's mean arrival by the placement's estimate, the chains stitched again by
clock gate (hops between gate groups 2,930 before, 425 after) and 352 spare cells. The tree used ``buf_8`` and
``buf_16``, as in 1.0.

The first tree, with the fences in place, ran the gated branches of ``u_regs`` through buffers 270 um from their
registers (slew 0.9 ns at the buffer, 0.57 ns at the registers), and every register of ``core_clk`` was balanced
to those branches: mean arrival 2.118 ns against 1.0's 1.776 ns by the placement's estimate. Lifting the fences
for the tree put the buffers beside their registers (worst slew 0.109 ns) and the mean at 1.805 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - figure (sign-off, ``lp_try2``)
     - 1.1
     - 1.2, this attempt
   * - workload power
     - 105.615 mW
     - 86.667 mW (goal 85.0)
   * - clock network / registers / logic / SRAMs
     - 35.670 / 61.760 / 5.565 / 2.620 mW
     - 31.070 / 47.849 / 5.128 / 2.620 mW
   * - setup at slow, ``func``
     - +0.250 ns
     - +0.284 ns
   * - hold at fast, ``shift``
     - +0.081 ns
     - +0.075 ns
   * - insertion ``core_clk`` slow / typ / fast
     - 1.750 / 1.119 / 0.757 ns
     - 1.722 / 1.119 / 0.771 ns
   * - insertion ``rx_clk``
     - 2.034 / 1.303 / 0.879 ns
     - 1.931 / 1.257 / 0.871 ns (103 ps early at slow)
   * - insertion ``axi_clk``
     - 1.518 / 0.971 / 0.670 ns
     - 1.542 / 0.964 / 0.658 ns

Sign-off's ``frozen`` check failed on 233 pins and 173 places in the pin order: the pin placer follows the netlist,
so the gated netlist got other places. ``electrical`` failed on three pins: a scan data pin at 2.545 ns of slew
(limit 2.507) and two outputs at 319 and 312 fF (limit 300), each on a Q net that a new scan hop had lengthened.
``structure``, ``equiv``, ``rtl``, ``slack``, ``clocks``, ``power`` and ``ir`` passed (``lowpower_1/checks.txt``).

What followed
-------------

The floorplan of release 1.2 now sets every signal pin from the 1.0 final DEF (``flow/pins_from_def.tcl``), and the
stitching stage repairs the slew and load of the new hops. The clock buffers, which hold 31 mW, are the next place
to save power (``lowpower_2``). Not run here: ``drc``, ``lvs``, ``gatesim``, ``mutants`` and the own checks.

The layout of this attempt was built over by the next one, and no picture of it was kept; ``signoff_4`` has
the picture of the layout that was signed off.
