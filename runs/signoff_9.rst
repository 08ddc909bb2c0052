signoff_9: release 2.1 from a clean checkout, with the ECO that brings the insertion within bounds
==================================================================================================

A fresh clone of ``7375785`` in ``/work``, beside the locked files, with an empty build folder and an empty HOME,
ran one ``make signoff SIGNOFF_FLAGS=--record``, started at 13:48. ``7375785`` carries the ECO changes of
``speed_insertion_1``: the buffer added at a short tree's root, a single port buffer that may come out, and a hold
stage in scan shift. The target built release 2.0's layout (until 14:02), then 2.1's patched RTL, its synthesis at
125 MHz, the layout, the before-run for the ECO's parasitics and the ECO stages (until about 14:15); then the whole
sign-off of ``harrisite_tap-125mhz`` (until 14:38) and of ``harrisite_tap-125mhz-at-115`` (until 14:57), the own
checks (until 15:18) and the views (until 15:28), 100 minutes in all. It exited with an error because one own
check and its case failed (below).

The layouts: 2.0's final GDS equals ``release_6``'s manifest (sha256 ``dea6bef4...``), with the same DEF as
``signoff_8`` (``44b21280...``); 2.1's final GDS is new (``c13d831f...``, DEF ``de355c73...``) and equals the
layout of ``speed_insertion_1``'s kept pass and of the working tree at the same commit.

.. image:: speed_insertion_1/final.png

Sign-off
--------

::

    harrisite_tap-125mhz
    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        42 of 42 items passed, 263 s
    OPEN  mutants      1 of 2 items passed, 448 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    PASS  clocks       22 of 22 items passed, 619 s
    PASS  power        5 of 5 items passed, 563 s
    PASS  ir           2 of 2 items passed, 807 s
    PASS  drc          3 of 3 items passed, 1250 s
    PASS  lvs          10 of 10 items passed, 1254 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF OPEN harrisite_tap-125mhz (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

    harrisite_tap-125mhz-at-115
    OPEN  mutants      1 of 2 items passed, 430 s
    SIGNOFF OPEN harrisite_tap-125mhz-at-115 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Both configurations pass every check but the mutant bar, which stays open in ``signoff/pending`` with its 'tool:'
reason: the same five survivors, 8, 20, 25, 27 and 28 (``mutant_probe_1``). The lock check ran and passed, since
the clone stood beside the locked files; in ``signoff_8`` it was not applicable. ``checks_125mhz.txt`` and
``checks_115mhz.txt`` hold every line.

Own checks
----------

Every own check of 2.1 ran in the clone, and the views after them. These passed, each failing case failing as
required:

- the patched bench, all twelve runs at 8.0 and 8.695 ns on the patched RTL, and the internal bench; 1.3's RTL
  fails it on the ID alone; the extra bench and its case (``read_done_kept`` caught);
- the stamp sweep, 0 to +8 ns at 125 MHz and -8.304 to +1.348 ns at 115 MHz, and 1.3's offset +4 to +12 ns at
  125 MHz, which fails the 9 ns bound as it must;
- the capture window at slow and fast on this run's parasitics: early edge +0.100 ns, late edge +1.106 ns
  (stream 4 bit 1 at slow) against the 1.390 ns that keeps a stamp within 9 ns at 115 MHz;
- the load at 1PPS: a lead of +2.000 ns at 125 MHz and -0.130 to -0.087 ns at 115 MHz;
- the synthesized and the final netlist equal to the patched RTL; the four-state reset run; scan shift through all
  16 chains, 13,024 registers;
- floorplan and densities: placement 67.8 / 67.2 / 44.4 / 58.0%, channels 45.4 to 52.9%; final 71.6 / 71.5 /
  48.8 / 67.8%, channels 53.6 / 59.5 / 57.4 / 58.3%; 303 pins in place (``floorplan_place.txt``,
  ``floorplan_final.txt``);
- hold buffers 6,842, 67,160 um2, 4.74% of the cell area, 24 of them from the shift hold stage
  (``hold_buffers.txt``, ``hold_report.txt``); nothing on TopMetal2; utilization 70.43%;
- the spare report (50 groups, 50 flip-flops), the insertion report, and the insertion bounds: every clock within
  50 ps of 2.0's at every corner (``clock_insertion.txt``);
- final timing on the flow's corner extraction at both grades, equal to sign-off within 0.0 ps at every mode and
  corner (``final_corner_timing_125mhz.txt``);
- current density on the supply grids of 2.1 and 2.0: worst segment at 0.191 of its limit on 2.1 (Metal1 cell
  pins), the rails across the channel mouths at 0.146;
- the views of 2.1 (``make speed-views``, ``views.txt``): ``check-views`` in both modes, the LEF's pins equal to
  2.0's abstract, and every pin on its planned edge, each with its cases.

These failed:

- ``speed-clock-rules`` and ``speed-clock-rules-case``: the routing stage's list of trunk nets still named
  ``core_clk_insertion018878``, the net of the ``core_clk`` port buffer that the ECO now takes out, and the check
  failed on it as not in the DEF. The ECO now writes the clock nets that it takes out, and the check wants each of
  them gone; a new case that names a net still routed fails (``1fcbf17``). In the clone, after a pull to
  ``1fcbf17``, the ECO stages were run again (the final DEF and GDS came out byte for byte the same) and the three
  targets ran: 249 nets take ``clock_trunk``, none of the 248 expected left without it, and both cases failed as
  they must (``clock_rules.txt``).

Release 2.1 against 2.0 and the before trial
--------------------------------------------

2.0's figures are ``signoff_7``'s at 115 MHz. The before trial (``speed_before``) is 2.1's netlist on 2.0's
settings, timed on the corner extraction of its routed layout at 125 MHz before any ECO. 2.1's are this run's, at
125 MHz unless the 115 MHz column gives them; ``signoff_8``'s layout, before this ECO, is in its own record.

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
     - +0.312 / +1.022 / +1.377 ns
     - +0.920 / +1.331 / +1.571 ns
   * - hold, ``func``, slow / typical / fast
     - +0.362 / +0.202 / +0.054 ns
     - +0.306 / +0.179 / +0.020 ns
     - +0.355 / +0.203 / +0.082 ns
     - as at 125 MHz
   * - setup, ``shift``, slow / typical / fast
     - +22.422 / +24.793 / +26.176 ns
     - +21.662 / +24.348 / +25.895 ns
     - +22.419 / +24.796 / +26.159 ns
     - as at 125 MHz
   * - hold, ``shift``, slow / typical / fast
     - +0.362 / +0.202 / +0.104 ns
     - +0.306 / +0.179 / +0.104 ns
     - +0.237 / +0.119 / +0.050 ns
     - as at 125 MHz
   * - worst setup path at slow, ``func``
     - stream 5's read select into ``u_filter.window_q[32]``
     - stream 2's read pointer into ``u_writer.sram_addr[4]``
     - stream 6's read select into ``u_writer.entry_ns[18]``
     - ``pps_in`` into its synchronizer
   * - ``drain_ready`` class at slow
     - +0.694 ns (global route)
     - +0.397 ns
     - +0.408 ns (sign-off's worst path from ``drain_ready``)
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
     - 71.6 / 71.5 / 48.8 / 67.8%
     -
   * - density on the final layout, channels 0 to 3
     - 59.9 / 60.9 / 56.9 / 58.6%
     - 58.2 / 72.2 / 59.3 / 58.8%
     - 53.6 / 59.5 / 57.4 / 58.3%
     -
   * - standard cells placed, cell area
     - 74,522, 1,416,894 um2
     - 77,387, 1,445,008 um2
     - 74,639, 1,417,712 um2
     -
   * - hold buffers
     - 6,781, 66,373 um2, 4.68%
     - 9,484, 94,960 um2, 6.57%
     - 6,842, 67,160 um2, 4.74%
     -
   * - insertion ``core_clk``, slow / typical / fast
     - 1.807 / 1.169 / 0.800 ns
     - not measured
     - 1.782 / 1.140 / 0.776 ns (-25 / -29 / -24 ps)
     - the same
   * - insertion ``rx_clk``
     - 1.528 / 1.003 / 0.697 ns
     - not measured
     - 1.532 / 0.989 / 0.678 ns (+4 / -14 / -19 ps)
     - the same
   * - insertion ``axi_clk``
     - 1.744 / 1.091 / 0.743 ns
     - not measured
     - 1.790 / 1.118 / 0.761 ns (+46 / +27 / +18 ps)
     - the same
   * - workload power: total, clock, registers, logic, SRAMs
     - 81.0, 25.4, 48.0, 5.1, 2.6 mW
     -
     - 84.7, 26.2, 50.0, 5.9, 2.5 mW
     - 81.2, 24.9, 47.8, 5.8, 2.6 mW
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
     - 6.622 m
     -
   * - gcell edges over the adjusted capacity, global route
     - 9
     - 38
     - 7 (the routed database is ``speed_1``'s)
     -
   * - stamp error over the whole phase
     -
     -
     - 0 to +8 ns
     - -8.304 to +1.348 ns (RTL sweep); -8.304 to +1.391 ns from the capture window
