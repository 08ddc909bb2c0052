signoff_11: release 2.1 with the mends, laid out on mend_trial_3's floorplan
============================================================================

One ``make signoff SIGNOFF_FLAGS=--record`` in the working tree of ``26290fe``, started at 03:02 with 2.0's layout
already built (``mend_1``) and 2.1's synthesis of the mended RTL: the layout and its ECO on ``mend_trial_3``'s
floorplan (until 03:17), the whole sign-off of ``harrisite_tap-125mhz`` (until 03:40) and of
``harrisite_tap-125mhz-at-115`` (until 04:07), then the own checks and the views (until 05:03), at ``58196d2`` from
04:07 on, which adds the extra bench's ``settings_race`` alone. It exited with an error, since two own checks failed
(below). This is no clean checkout: CI's clean clone runs only CI's part. The layout before the ECO is ``mend_trial_3``'s
byte for byte (the same ``6_cts.def``).

.. image:: signoff_11/final.png

Sign-off
--------

::

    harrisite_tap-125mhz
    PASS  slack        42 of 42 items passed, 254 s
    OPEN  mutants      1 of 2 items passed, 440 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1365 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF OPEN harrisite_tap-125mhz (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

    harrisite_tap-125mhz-at-115
    OPEN  mutants      1 of 2 items passed, 435 s
    SIGNOFF OPEN harrisite_tap-125mhz-at-115 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Both configurations pass every check but the mutant bar. The mends renumbered the draw: the five survivors are
9, 21, 28, 30 and 31, which are 8, 20, 25, 27 and 28 of the draw before them, and two mutants were proved equivalent,
among them 20, the drain's new port reset in the logic of a gather flag, which clears by itself. In control logic
17 of 20 were caught; survivor 94, new, inverts the load of stream 1's waiting offset (``settings_race``). Sign-off's
set-aside proof of mutant 9 began from a model that neither of the two models of the earlier RTL was, in all three
runs on the mended RTL, and stopped at its limit each time (``spread9_runs.txt``). The rows in ``signoff/pending``
were rewritten with the new numbers after the run, so the lines in ``checks_125mhz.txt`` and ``checks_115mhz.txt``
still quote the old row.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_9`` (2.1 before the mends)
     - this run, 125 MHz
     - this run, 115 MHz
   * - setup at slow, ``func``
     - +0.312 ns
     - +0.467 ns (stream 1's FIFO read select into its writer's stamp entry)
     - +0.706 ns (``pps_in`` into its synchronizer)
   * - hold at fast, ``func`` / ``shift``
     - +0.082 / +0.050 ns
     - +0.056 ns (the register bank's read data into ``s_axi_rdata``) / +0.092 ns
     - as at 125 MHz
   * - workload power, typical
     - 84.7 mW
     - 86.1 mW (clock 27.1, registers 51.1, logic 5.5, SRAMs 2.5)
     - 82.6 mW
   * - static drop, worse rail
     - 0.138%
     - 0.131% (1.57 mV)
     - 0.125%
   * - placed cells, cell area
     - 74,639; 1,417,712 um2
     - 75,248; 1,447,599 um2, 71.2% of the core
     -
   * - registers in the chains
     - 13,024
     - 13,227
     -

Own checks
----------

``own_checks.txt`` holds their lines. These passed, each failing case failing as it must: the cell list; 2.1's
bench at both periods and the internal bench, with 1.3's RTL caught by the ID alone; the extra bench (12 runs), its
read case, ``extra-bench-race-case``, ``extra-bench-unmended`` (each test of the mends fails without them, by its own
check), both simulators and random starts; the proofs of the five survivors and of the filter's latency, with
their cases; the stamp sweep (0 to +8 ns at 125 MHz, -8.304 to +1.348 ns at 115 MHz, 1.3's offset failing at
+12 ns); the capture window (late edge +1.083 ns, stream 4 bit 1 at slow, early edge +0.142 ns at fast) and the load
at 1PPS (+2.000 ns at 125 MHz, -0.130 to -0.087 ns at 115 MHz); the synthesized and the final netlist equal to the
patched RTL; the four-state reset run; scan shift through 16 chains of 13,227 registers; the densities
(``floorplan_place.txt``, ``floorplan_final.txt``); 6,807 hold buffers, 5.20% of the cell area; nothing on TopMetal2;
utilization 71.23%; the clock rules (309 nets on ``clock_trunk``, the ``core_clk`` port buffer's net taken out); the
insertion bounds (``insertion_bounds.txt``); final timing on the flow's corner extraction equal to sign-off's in all
12 figures (``final_corner_timing_125mhz.txt``), and at 115 MHz; current density, worst segment at 0.223 of its
limit; the views' LEF, SDC, pins and pin edges.

These failed:

- ``speed-spare-report-case``: the case takes ``spare_middle_0``'s line out of the chain list, and in this layout
  that flip-flop follows ``spare_middle_1`` in its chain, so the report also failed ``spare_middle_1`` and the case
  judged the failure as more than the missing flip-flop. The case now takes out ``spare_middle_2``, which stands
  between two registers here, and passes: the report fails on it alone.
- ``check-views`` (Liberty, both modes): three hold arcs at slow exceed the check's 10 ps, ``s_axi_wdata[24]`` fall
  by 10.4 ps, ``s_axi_wdata[28]`` fall by 10.2 ps and ``s_axi_wvalid`` rise by 10.1 ps, the model asking for more
  hold than the block needs. Every other arc is within 10 ps (setup 8.4 ps, late 7.1 ps at worst). It stays open.
