First routed layout and first whole sign-off
============================================

Run at commit ``e8c2b61`` (RTL of ``8808915``, RULES = 4) with the flow from synthesis to GDS, 8 threads. Each
layout stage took under a minute. The whole sign-off then ran on ``build/pnr/final.def`` and ``final.gds`` in
about 18 minutes.

.. image:: route_1/final.png

Congestion
----------

The first trial global route overflowed on 45% of the die, with 19.1 M um of wire. The heat map showed north-south
overflow over the inner SRAMs and in the middle and east bands, and the nets over SRAM 5 were mostly scan wires from
a register's output to the next register's scan input, running between the upper and the lower channel. The chain
stitch sorted its serpentine with its two keys swapped, so each chain ran in x order at random heights. With the
sort fixed, placement wire length fell from 11.7 M to 6.8 M um and the global route had 14 gcell edges over their
adjusted capacity, all with free tracks. Reordering the chains after placement, without fixing the stitch, was tried
first and made it worse, because placement had already been pulled by the bad chains.

Clock tree
----------

The SRAM clock pins are taken off before the tree is built and hung on a ``buf_16`` at the port and one per channel.
The SRAM clock leads the registers that launch its inputs by 0.74 to 0.87 ns at the slow corner and 0.20 to 0.33 ns
at the fast one, short of the planned 1 ns, so hold buffers cover the rest. The tree builder left 1,656 leaf buffers
outside their registers' fences (a ``u_regs`` leaf 250 um away across SRAM 0), which put 517 clock pins over 150 ps
at the typical corner; the flow now moves each leaf buffer into the middle of its registers.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion, slow
     - spread, slow / fast
     - worst clock-pin slew, slow
   * - ``core_clk``
     - 1.607 to 1.839 ns
     - 0.232 / 0.167 ns
     - 0.090 ns
   * - ``rx_clk``
     - 1.821 to 2.286 ns
     - 0.465 / 0.241 ns
     - 0.077 ns
   * - ``axi_clk``
     - 1.386 to 1.543 ns
     - 0.157 / 0.118 ns
     - 0.057 ns

The timer sees no path from ``core_clk`` to the ``axi_clk`` port, so the builder made the ``axi_clk`` tree about
1 ns shorter; six ``buf_4`` at its port bring it within 0.1 ns of the ``core_clk`` mean. ``clock_tree.txt`` beside
this record holds the flow's tree report.

Timing
------

Sign-off read -0.298 ns at the slow corner where the flow read +0.293 ns, because sign-off times the slow corner
with maximum RC. A 0.4 ns setup margin at global route and a repair of the routed design closed it. Hold in
``shift`` failed by 0.19 ns on the rx-to-core crossings, which have hold checks only in that mode: the functional
``set_false_path -hold`` survived when the shift constraints were loaded on top, so a separate stage now loads the
shift constraints alone and repairs hold there.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slow
     - typical
     - fast
   * - setup slack, ``func``
     - +0.108 ns
     - +1.175 ns
     - +1.674 ns
   * - hold slack, ``func``
     - +0.360 ns
     - +0.211 ns
     - +0.095 ns
   * - hold slack, ``shift``
     - +0.361 ns
     - +0.211 ns
     - +0.102 ns

Hold buffers are 9,364 ``buf_2`` and ``buf_4``, 97,335 um2, 6.52% of the standard-cell area (own check).

Sign-off
--------

The first whole run passed every check but two::

   PASS  slack        42 of 42 items passed, 217 s
   PASS  clocks       22 of 22 items passed, 439 s
   PASS  rtl          6 of 6 items passed, 520 s
   PASS  ir           2 of 2 items passed, 523 s
   PASS  routing      6 of 6 items passed, 566 s
   PASS  lvs          10 of 10 items passed, 1020 s
   PASS  drc          3 of 3 items passed, 1073 s
   OPEN  mutants      1 of 2 items passed, 298 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for harrisite_tap: run once with --record, and commit it
   SIGNOFF FAIL harrisite_tap (not signed off): 28 passed; failed: record; open: mutants

The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes. The mutant shortfall is in the
pending list: the five survivors of the draw over all modules change nothing that the ports can show under the
specification (a clock gate held open, and registers that a reset of the stated length clears).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed cells (no fill)
     - 83,392
   * - standard-cell area
     - 1,491,823 um2
   * - utilization, cells and macros over the core
     - 59.2%
   * - wire length
     - 7.30 M um, nothing on TopMetal1 or TopMetal2
   * - router violations, DRC markers
     - 0, 0
   * - power on the workload (typical corner)
     - 104.8 mW
   * - static drop
     - 0.113% (1.36 mV)

Not run or not met: the kit's extra DRC rules and the density rules (left out, as at a release), the stricter
antenna deck of the closing notes, and antenna cells at the SRAM inputs. The placed count of 83,392 is above the
66,000 that the limits name as a ceiling on placed instances; no sign-off check holds that figure.
