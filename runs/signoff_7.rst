signoff_7: release 2.0 from a clean checkout
============================================

A fresh clone of ``0b9881d`` with an empty build folder and an empty HOME ran one ``make signoff
SIGNOFF_FLAGS=--record``. It patched the RTL, synthesized it with 1.2's settings, laid it out on the compact
outline, ran sign-off on the routed layout for the ECO's parasitics (``timing`` and ``electrical`` alone), ran the
ECO stages, then the whole sign-off of ``harrisite_tap-compact``, the own checks and the views. It built no 1.x
layout. The whole command took 72 minutes (4,344 s) and ended with exit 0, side by side with ``rebuild_1`` and the
extra DRC run. The final DEF and GDS equal those of ``compact_1`` in the working tree (sha256 ``44b21280...`` and
``dea6bef4...``), and the record it wrote equals ``compact_1``'s.

.. image:: signoff_7/final.png

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 306 s
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed, 958 s
    PASS  routing      6 of 6 items passed, 1335 s
    PASS  lvs          10 of 10 items passed, 1343 s
    PASS  drc          3 of 3 items passed, 1368 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS harrisite_tap-compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

All lines are in ``checks.txt``. ``signoff/pending`` is empty. The goals are the slot (width, height, area,
aspect), the workload power and setup at slow in both modes, with the bench's frame loss and line rate.

Own checks
----------

Every own check passed, and every failing case failed for its reason (``own_checks.txt`` has their closing lines):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - patched bench and its cases (``metal-bench``, ``-cases``, ``-path-cases``)
     - pass; every case fails on a rule or ID mismatch
   * - synthesis against the patched RTL (``metal-synth-equiv``), final netlist against it (``compact-equiv``)
     - EQUIVALENT, both
   * - four-state reset (``metal-reset-x``) and its bad case
     - pass; the bad case fails
   * - scan shift through every chain (``compact-scan-shift``)
     - 16 chains of 13,024 registers, the 50 spare flip-flops among them; the crossed and cut chains fail
   * - density of every band and channel (``compact-check-floorplan``, ``floorplan_place.txt``,
       ``floorplan_final.txt``)
     - at most 66.4% after placement and 70.0% on the final layout, against 72%; the turned SRAM case fails
   * - hold buffers (``compact-check-hold-buffers``, ``compact-hold-report``)
     - 6,781 buffers, 66,373 um2, 4.68% of 1,416,894 um2; by endpoint class and stage in ``hold_report.txt``
   * - TopMetal2, utilization
     - nothing on TopMetal2; 70.4%; both bad cases fail
   * - spare report (``spares.txt``)
     - 50 groups, 50 flip-flops, 570 cells in 8 areas; each flip-flop on an ungated leaf of its clock, in a chain of
       it, on its domain's synchronized reset, with D tied low; the missing chain case fails
   * - clock-rule report (``clock_rules.txt``)
     - 296 nets on ``clock_trunk``, 96.4 mm of wire (Metal4 45.0%, Metal5 49.2%); the unruled net case fails
   * - insertion on sign-off's parasitics (``clock_insertion.txt``)
     - equal to sign-off's means at every corner
   * - final timing on the corner extraction (``final_corner_timing.txt``)
     - every mode, corner and check within 0.5 ps of sign-off's
   * - views (``handoff``, ``check-views``, ``check-pin-edges``) and their cases
     - pass in both modes within 9.8 ps; 303 signal pins on their planned edges and in the pin table

Release 2.0 against 1.2 and 1.3
-------------------------------

1.2's figures are those of ``signoff_4``, 1.3's those of ``signoff_6``; 1.3 keeps 1.2's cells and places, so its
densities, cells and hold buffers are 1.2's. The band densities of 1.2 were measured in this session on its final
DEF with the same check, and its global-route overflow read from its flow's log.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3
     - 2.0
   * - die
     - 2,716.80 x 1,701.00 um, 4.621 mm2
     - as 1.2
     - 2,460.00 x 1,540.00 um, 3.788 mm2
   * - core
     - 2,697.60 x 1,685.88 um, 4.548 mm2
     - as 1.2
     - 2,440.80 x 1,523.34 um, 3.718 mm2
   * - utilization (cells and SRAMs in the core)
     - 57.7%
     - 57.7%
     - 70.4%
   * - density, west / middle / east / north band
     - 48.7 / 51.5 / 34.8 / 33.7%
     - as 1.2
     - 70.0 / 70.0 / 48.4 / 66.9%
   * - density, channels 0 to 3
     - 52.3 / 54.1 / 53.9 / 55.6%
     - as 1.2
     - 59.9 / 60.9 / 56.9 / 58.6%
   * - standard cells placed
     - 75,342
     - 75,342
     - 74,522
   * - standard-cell area
     - 1,421,831 um2
     - 1,421,831 um2
     - 1,416,894 um2
   * - hold buffers
     - 7,439, 71,030 um2, 5.00%
     - as 1.2
     - 6,781, 66,373 um2, 4.68%
   * - setup, ``func``, slow / typical / fast
     - +0.803 / +1.385 / +1.598 ns
     - +0.156 / +1.385 / +1.598 ns
     - +0.422 / +1.360 / +1.587 ns
   * - hold, ``func``, slow / typical / fast
     - +0.372 / +0.210 / +0.023 ns
     - +0.371 / +0.210 / +0.040 ns
     - +0.362 / +0.202 / +0.054 ns
   * - setup, ``shift``, slow / typical / fast
     - +22.233 / +24.625 / +26.010 ns
     - +22.200 / +24.605 / +25.998 ns
     - +22.422 / +24.793 / +26.176 ns
   * - hold, ``shift``, slow / typical / fast
     - +0.365 / +0.210 / +0.114 ns
     - +0.366 / +0.210 / +0.115 ns
     - +0.362 / +0.202 / +0.104 ns
   * - worst setup path at slow, ``func``
     - not recorded for ``signoff_4``'s layout (``lowpower_6``'s: ``u_filter.window_q[49]``)
     - stream 5's read select to ``entry_rule[2]``, through the spare cells
     - stream 5's read select to ``u_filter.window_q[32]``
   * - worst hold path at fast, ``func``
     - not recorded for ``signoff_4``'s layout (``lowpower_6``'s: ``u_axi.s_axi_rresp[1]``)
     - ``u_regs.bus_write_error`` to ``u_axi.s_axi_bresp[1]``
     - ``u_regs.bus_read_data[9]`` to ``u_axi.s_axi_rdata[9]``
   * - insertion ``core_clk``, slow / typical / fast
     - 1.772 / 1.138 / 0.775 ns
     - 1.802 / 1.162 / 0.793 ns
     - 1.807 / 1.169 / 0.800 ns
   * - insertion ``rx_clk``
     - 2.003 / 1.305 / 0.907 ns
     - 2.004 / 1.306 / 0.907 ns
     - 1.528 / 1.003 / 0.697 ns
   * - insertion ``axi_clk``
     - 1.512 / 0.945 / 0.643 ns
     - 1.512 / 0.945 / 0.643 ns
     - 1.744 / 1.091 / 0.743 ns
   * - workload power
     - 81.098 mW
     - 81.159 mW
     - 81.005 mW
   * - clock network / registers / logic / SRAMs
     - 25.626 / 47.669 / 5.184 / 2.620 mW
     - 25.673 / 47.670 / 5.196 / 2.620 mW
     - 25.377 / 47.956 / 5.051 / 2.620 mW
   * - static drop, worst rail
     - 0.125%
     - 0.125%
     - 0.111%
   * - wire length
     - 7.147 m
     - 7.219 m
     - 6.744 m
   * - overflowing gcell edges at global route
     - 3
     - none routed globally (a metal-only change)
     - 9

The die is 18% smaller and the cells are as many, so the bands and channels run 15 to 33 points denser. Wire
length fell by 6% and the clock network's power by 1%. The worst setup class is the filter window's, as it was in
1.0 and in 1.2's attempts, now at +0.422 ns. ``rx_clk`` arrives 0.48 ns earlier at slow because 2.0 adds no delay at its port to
meet 1.1's insertion, and ``axi_clk`` is brought to ``core_clk``'s mean.

Not run in this clone: ``signoff-1.3`` and its own checks (1.3's GDS was rebuilt in ``rebuild_1``), and the extra
DRC rules (``signoff_extra_3``).
