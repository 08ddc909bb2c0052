signoff_5: clean rebuild and whole sign-off of release 1.3
==========================================================

A fresh clone of commit ``196189d`` in ``/work/clean``, with ``build/`` empty and an empty ``HOME``, ran one ``make
signoff SIGNOFF_FLAGS=--record``. It built the 1.0 layout to its final DEF, then release 1.2's synthesis and
layout. Their final DEFs are byte-identical to the working tree's, and 1.2's GDS equals release 1.2's manifest.
It then applied 1.3's patches, resynthesized the patched RTL and ran the ECO on 1.2's routed layout. It signed
1.3 off with ``signoff/harrisite_tap_metal_eco.toml`` and ran 1.3's own checks. A first clean run at ``334b7fb``
had the same layout and figures. It ended SIGNOFF FAIL on ``electrical``, ``routing`` and ``drc``, which were then
listed in the pending file.

.. image:: signoff_5/final.png

Sign-off
--------

::

  figures: power_mw=81.154 period_ns=8.695 setup_slack_ns=0.046795 hold_slack_ns=0.026629
  SIGNOFF OPEN harrisite_tap-metal-eco (not signed off): 25 passed; open: routing, antenna, drc, electrical, goals;
  not applicable: rebuilt, levels, faults, record

These checks passed: ``frozen`` (11 items: base_layers, placement, clock_tree, ports, pins, pin_order, outline, and
Metal5, TopMetal1, Via4 and TopVia1 unchanged against 1.2's final DEF; no cell added, moved, removed or resized,
226 nets with changed wiring), ``equiv`` against the resynthesized netlist, ``rtl`` against the patched copies,
``bench`` (17 items, the patched bench), ``coverage``, ``mutants``, ``gatesim`` (24 of 24), ``lvs``, ``power``,
``ir``, ``clocks``, ``slack`` and ``crossings``. These are open, each with its row in ``signoff/pending``:

::

  goals       setup_slack_func_slow_1p08V_125C_ns: 0.046795 (at least 0.1)
  antenna     net5494 on Metal3 at rebuffer5489/A (ratio 318.94, at most 200.00)
  electrical  fanout: spare_middle_13_nand2_2/Y 12, spare_middle_5_nand2_2/Y 11 (at most 8), and one more
  routing     rules/Metal_Spacing/Metal4: gen_stream[5].u_writer._0112_ at 1882.077 1030.447 um
  drc         rule/M4.b: 1 of 'Min. Metal4 space or notch: 0.21 um' at (1881.92, 1030.45)

Every item is in ``signoff_5/checks.txt`` (``scripts/report_items.py``). The spare cells that the plan took are in
``signoff_5/spares.txt``: cell, group, band and function.

Against release 1.2
-------------------

Release 1.2's column holds the figures of its whole sign-off (``signoff_4``), and 1.3's those of this run.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - release 1.3
     - change
   * - power (workload, typical)
     - 81.098 mW
     - 81.154 mW
     - +0.056
   * - clock network
     - 25.626 mW
     - 25.668 mW
     - +0.042
   * - registers
     - 47.669 mW
     - 47.670 mW
     - +0.001
   * - logic
     - 5.184 mW
     - 5.196 mW
     - +0.012
   * - SRAMs
     - 2.620 mW
     - 2.620 mW
     - 0
   * - setup, func, slow / typical / fast
     - +0.803 / +1.385 / +1.598 ns
     - +0.047 / +1.385 / +1.598 ns
     - -0.756 at slow
   * - setup, shift, slow / typical / fast
     - +22.233 / +24.625 / +26.010 ns
     - +22.199 / +24.599 / +25.997 ns
     - -0.034 at slow
   * - hold, func, slow / typical / fast
     - +0.372 / +0.210 / +0.023 ns
     - +0.372 / +0.210 / +0.027 ns
     - +0.004 at fast (``u_axi.s_axi_bresp[1]``)
   * - hold, shift, slow / typical / fast
     - +0.365 / +0.210 / +0.114 ns
     - +0.367 / +0.210 / +0.115 ns
     - +0.002 at slow, +0.001 at fast
   * - insertion, core_clk, slow / typical / fast
     - 1.772 / 1.138 / 0.775 ns
     - 1.780 / 1.144 / 0.779 ns
     - +8 / +6 / +4 ps
   * - insertion, rx_clk, slow / typical / fast
     - 2.003 / 1.305 / 0.907 ns
     - 2.004 / 1.306 / 0.907 ns
     - within 2 ps
   * - insertion, axi_clk, slow / typical / fast
     - 1.512 / 0.945 / 0.643 ns
     - 1.512 / 0.945 / 0.643 ns
     - within 1 ps
   * - static IR drop, worst rail
     - 0.125 %
     - 0.126 %
     - +0.001
   * - hold buffers
     - 7,439, 71,030 um2, 5.00 %
     - the same cells (none added)
     - 0
   * - worst new path at slow
     - (none)
     - +0.047 ns (stream 5, ``read_select_q[3]`` through the flags to ``entry_rule[2]``); +0.99 ns on global
       routes
     - 
   * - cells placed, standard-cell area
     - 75,336, 1,421,831 um2
     - 75,336, 1,421,831 um2
     - 0

The SRAM and register power are equal, and the clock network reads 0.04 mW more. The tree's cells, places and
sinks are 1.2's (``frozen``'s clock_tree), yet the core clock's mean arrival reads up to 8 ps later; the cause was
not looked into.

Own checks
----------

``make own-checks`` followed on the same clone and ran until the views' check:

- ``test-cells`` passed; ``metal-bench`` passed its twelve runs and the internal bench in Verilator and the
  simulator; ``metal-bench-cases`` caught all seven RTL cases on a rule or ID mismatch (1.2's RTL, the ID alone,
  each single flag, the bypass alone, the SRAM path alone); ``metal-bench-path-cases`` caught both stimulus cases.
- ``metal-synth-equiv`` and ``metal-equiv-patch`` ended EQUIVALENT, and ``metal-equiv-unpatched`` NOT-EQUIVALENT, as
  it must.
- ``metal-reset-x`` passed with its failing case; ``metal-scan-shift`` shifted all 16 chains (12,974 registers)
  with its two failing cases.
- ``metal-mask-list``: 7 masks change, and its case (1.2 against 1.0) failed on the base layers, as it must.
- ``metal-final-timing``: the corner extraction agrees with sign-off on all four of its headline figures
  (``signoff_5/final_corner_timing.txt``).
- ``handoff`` built 1.3's views. The view check then failed on nine drivers with no parasitics: a net that the
  change leaves with its driver alone has no wire, and the check counted the driver among its net's pins. The
  check now counts loads (``6be02e9``). The clean clone took that commit, and ``check-views`` then passed in
  both modes, with each bad case failing as it must. ``check-lef-pins`` found the abstract's 305 pins (374 shapes)
  equal to 1.2's, with its case failing; ``release-1.2-gds`` found the rebuilt 1.2 GDS equal to ``release_3``'s
  manifest (``42a609ff…``), and a copy of another time failed, as it must.

Not run here: ``make metal-check-antennas`` (it fails on the open antenna), ``make metal-net-report`` (run on the
working tree's identical layout: every new net's wire delay to its farthest load is under 0.22 ns), and the kit's
extra DRC rules.
