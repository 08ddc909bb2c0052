signoff_8: release 2.1 from a clean checkout
============================================

A fresh clone of ``9c71240`` with an empty build folder and an empty HOME ran one ``make signoff
SIGNOFF_FLAGS=--record``, started at 08:02. It built release 2.0's layout first (1.3's patched RTL, its
resynthesis, the compact flow and its ECO), since 2.1's frozen check compares with 2.0's final DEF; then 2.1's
patched RTL, its synthesis at 125 MHz, the layout, the sign-off run of the routed layout for the ECO's parasitics
and the ECO stages; then the whole sign-off of ``harrisite_tap-125mhz`` and of ``harrisite_tap-125mhz-at-115``, one
after the other, the own checks and the views. The builds took until 08:38, the sign-off at 125 MHz until 09:01 and
the one at 115 MHz until 09:24; the own checks ended at 09:53 (111 minutes in all). The target exited with an error
because three own checks failed (below). The views did not run: the own-check target ran its view step only once
all its other checks had passed. They were run by hand in the same clone after the target had ended (``make
HANDOFF_RELEASE=2.1 handoff check-views check-views-case check-lef-pins check-lef-pins-case check-pin-edges
check-pin-edges-case``), and the view step is now a target of its own that ``make -k`` reaches whatever the other
checks give. The final DEF and GDS equal those of ``speed_1`` in the
working tree (GDS sha256 ``dc95e15a...``), and 2.0's equal ``release_6``'s (``rebuild_2``).

.. image:: speed_1/final.png

Sign-off
--------

::

    harrisite_tap-125mhz
    PASS  slack        42 of 42 items passed, 318 s
    OPEN  mutants      1 of 2 items passed, 546 s
    PASS  frozen       4 of 4 items passed, 572 s
    PASS  power        5 of 5 items passed, 659 s
    PASS  ir           2 of 2 items passed, 922 s
    PASS  drc          3 of 3 items passed, 1380 s
    PASS  lvs          10 of 10 items passed, 1394 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF OPEN harrisite_tap-125mhz (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

    harrisite_tap-125mhz-at-115
    OPEN  mutants      1 of 2 items passed, 432 s
    SIGNOFF OPEN harrisite_tap-125mhz-at-115 (not signed off): 28 passed; open: mutants; not applicable: lock, rebuilt, levels, faults, record

Both configurations pass every check but the mutant bar, which stands open in ``signoff/pending``: 25 of 30
caught against 26 (at 125 MHz with the bench's short and order runs at 8.695 ns as an extra bench). Mutant 8 stays
a survivor on 2.1's RTL where sign-off set it aside on 2.0's; the pending row gives the cause. The lock check was
not applicable in the clone, which had no locked files beside it; the working tree's lock runs (CI's ``ci-signoff``
and ``release_7``) pass. ``checks_125mhz.txt`` and ``checks_115mhz.txt`` hold every line.

Own checks
----------

Every own check of 2.1 ran in the clone. These passed, each with its failing case failing as required:

- the patched bench, all twelve runs at 8.0 and at 8.695 ns on the patched RTL, and the internal bench; 1.3's RTL
  fails it on the ID alone (``speed-bench``, ``speed-bench-cases``);
- the stamp sweep: 0 to +8 ns at 125 MHz with a 1 ns window, -8.304 to +1.348 ns at 115 MHz, and 1.3's offset
  +4 to +12 ns at 125 MHz, which fails the 9 ns bound as it must (``speed-stamp-sweep``, ``speed-stamp-sweep-1.3``);
- the capture window, at slow and fast on this run's parasitics, late edge 1.096 ns (``speed-capture-window``);
- the load at 1PPS: a lead of +2.000 ns at 125 MHz and -0.087 ns at 115 MHz (``speed-pps-load`` and its case);
- the synthesized and the final netlist equal to the patched RTL (``speed-synth-equiv``, ``speed-equiv``);
- the four-state reset run, and scan shift through all 16 chains, 13,024 registers;
- floorplan and densities: placement 67.8 / 67.2 / 44.4 / 58.0%, channels 45.4 to 52.9%; final 71.6 / 71.4 /
  48.8 / 67.7%, channels 53.6 to 59.5%; 303 pins in place;
- hold buffers 6,735, 66,162 um2, 4.67% of the cell area; nothing on TopMetal2; utilization 70.4%;
- the spare report (50 groups, 50 flip-flops), the clock rules (250 nets on ``clock_trunk``, the one more being
  the ECO's buffer at the ``rx_clk`` port), the insertion report;
- final timing on sign-off's corner extraction at both grades, equal to sign-off within 0.0 ps at every mode and
  corner (``final_corner_timing_125mhz.txt``);
- current density on the supply grids of 2.1 and 2.0: worst segment at 0.191 of its limit on 2.1.

These failed:

- ``speed-insertion-bounds``: core_clk +60.2 ps at slow, rx_clk +195.1 / +112.0 / +68.9 ps, against 50 ps. The row
  stands in ``signoff/pending`` after three attempts.
- ``speed-capture-window-case``: its renamed-stage case read the parasitics of 2.0's release run, which a clean
  build does not make. The case now reads 2.1's own layout and parasitics (commit ``34583ac``).
- ``speed-spare-report-case``: the case took out ``spare_west_0``, which lies next to ``spare_west_1`` in its chain,
  so the report failed on more than the missing flip-flop. The case now takes out ``spare_middle_0``, which stands
  between two registers (commit ``34583ac``).

Both cases were rerun in the working tree on the same layout after the fix and behaved as required. The views, run
by hand afterwards in the clone, are recorded in ``rebuild_2``.

Release 2.1 against 2.0 and the before trial
--------------------------------------------

2.0's figures are ``signoff_7``'s at 115 MHz. The before trial (``speed_before``) is 2.1's netlist on 2.0's
settings, timed on the corner extraction of its routed layout at 125 MHz before any ECO. 2.1's are this run's, at
125 MHz unless the 115 MHz column gives them.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (115 MHz)
     - before trial (125 MHz)
     - 2.1 at 125 MHz
     - 2.1 at 115 MHz
   * - setup, ``func``, slow / typical / fast
     - +0.422 / +1.360 / +1.587 ns
     - +0.211 / +1.008 / +1.362 ns
     - +0.312 / +1.017 / +1.373 ns
     - +0.920 / +1.331 / +1.571 ns
   * - hold, ``func``, slow / typical / fast
     - +0.362 / +0.202 / +0.054 ns
     - +0.306 / +0.179 / +0.020 ns
     - +0.354 / +0.186 / +0.047 ns
     - as at 125 MHz
   * - setup, ``shift``, slow / typical / fast
     - +22.422 / +24.793 / +26.176 ns
     - +21.662 / +24.348 / +25.895 ns
     - +22.409 / +24.792 / +26.156 ns
     - as at 125 MHz
   * - hold, ``shift``, slow / typical / fast
     - +0.362 / +0.202 / +0.104 ns
     - +0.306 / +0.179 / +0.104 ns
     - +0.226 / +0.116 / +0.042 ns
     - as at 125 MHz
   * - worst setup path at slow, ``func``
     - stream 5's read select into ``u_filter.window_q[32]``
     - stream 2's read pointer into ``u_writer.sram_addr[4]``
     - stream 6's read select into ``u_writer.entry_ns[18]``
     -
   * - window select class at slow
     - +0.422 ns
     - +0.285 ns
     - +0.814 ns (the flow's constraints on sign-off's parasitics, ``final_classes.txt``)
     -
   * - ``drain_ready`` class at slow
     - +0.694 ns (global route)
     - +0.397 ns
     - +0.396 ns (sign-off)
     -
   * - density after placement, west / middle / east / north
     - 66.1 / 66.4 / 44.3 / 57.9%
     - 65.9 / 65.9 / 44.4 / 57.9%
     - 67.8 / 67.2 / 44.4 / 58.0%
     -
   * - density after placement, channels 0 to 3
     - 51.4 to 52.3%
     - 51.4 to 52.1%
     - 45.4 / 52.7 / 51.5 / 52.9%
     -
   * - density on the final layout, west / middle / east / north
     - 70.0 / 70.0 / 48.4 / 66.9%
     - 70.4 / 69.8 / 49.4 / 66.8% (before an ECO)
     - 71.6 / 71.4 / 48.8 / 67.7%
     -
   * - density on the final layout, channels 0 to 3
     - 59.9 / 60.9 / 56.9 / 58.6%
     - 58.2 / 72.2 / 59.3 / 58.8%
     - 53.6 / 59.5 / 57.3 / 58.2%
     -
   * - standard cells placed, cell area
     - 74,522, 1,416,894 um2
     - 77,387, 1,445,008 um2
     - 74,533, 1,416,738 um2
     -
   * - hold buffers
     - 6,781, 66,373 um2, 4.68%
     - 9,484, 94,960 um2, 6.57%
     - 6,735, 66,162 um2, 4.67%
     -
   * - insertion ``core_clk``, slow / typical / fast
     - 1.807 / 1.169 / 0.800 ns
     - not measured
     - 1.867 / 1.194 / 0.813 ns
     - the same
   * - insertion ``rx_clk``
     - 1.528 / 1.003 / 0.697 ns
     - not measured
     - 1.723 / 1.115 / 0.766 ns
     - the same
   * - insertion ``axi_clk``
     - 1.744 / 1.091 / 0.743 ns
     - not measured
     - 1.790 / 1.118 / 0.761 ns
     - the same
   * - workload power: total, clock, registers, logic, SRAMs
     - 81.0, 25.4, 48.0, 5.1, 2.6 mW
     -
     - 84.7, 26.3, 50.0, 5.9, 2.5 mW
     - 81.2, 25.0, 47.8, 5.8, 2.6 mW
   * - static drop, worse rail
     - 0.111%
     -
     - 0.138% (1.66 mV)
     - 0.138%
   * - supply current density, worst segment against its limit
     - 0.182 (Metal1 cell pins), mouth rails 0.102
     -
     - 0.191 (Metal1 cell pins), mouth rails 0.146
     -
   * - total wire length
     - 6.744 m
     -
     - 6.621 m
     -
   * - gcell edges over the adjusted capacity, global route
     - 9
     - 38
     - 7
     -
   * - stamp error over the whole phase
     - not measured (12 ns offset: +4 to +12 ns at 125 MHz by ``speed-stamp-sweep-1.3``)
     -
     - 0 to +8 ns (-8 to +8 ns in the RTL sweep, see below)
     - -8.3 to +1.35 ns

The stamp error comes from ``make speed-stamp-sweep`` (RTL, core at 8.003 and 8.698 ns, the window stood in by a
delay of 0 and 1 ns on ``rx_clk``), with the capture window of ``make speed-capture-window`` on this run's
parasitics; at 115 MHz the window's late edge must stay under 1.39 ns at slow. At 8.003 ns with no delay the sweep
gives -8 ns on 2 of 1,600 frames: with the core period 3 ps over 8 ns, a start within 6 ps after a core edge is
taken a cycle early, which needs an early window edge under 6 ps; the layout's is +0.092 ns.
