signoff_6: clean rebuild and whole sign-off of release 1.3, attempt 4
=====================================================================

A fresh clone of commit ``b26933d`` in ``/work/clean2``, with ``build/`` empty and an empty ``HOME``, ran one
``make signoff SIGNOFF_FLAGS=--record``. It built the 1.0 layout to its final DEF, then release 1.2's synthesis and
layout, applied 1.3's patches, resynthesized the patched RTL, ran the ECO stages of ``metal_1``'s fourth attempt on
1.2's routed layout, signed 1.3 off with ``signoff/harrisite_tap_metal_eco.toml`` and ran 1.3's own checks. The
final DEF and GDS are byte-identical to the working tree's build of the same stages (DEF SHA-256 ``ca10d2b8...``,
GDS ``132e4dc9...``). ``signoff/pending`` is empty.

.. image:: signoff_6/final.png

The picture is ``make metal-picture`` on the working tree's identical DEF: the new nets in yellow, the spare cells
that they join in the west and middle bands and one in the north band.

Sign-off
--------

::

  figures: power_mw=81.159 period_ns=8.695 setup_slack_ns=0.15582 hold_slack_ns=0.039927
  SIGNOFF PASS harrisite_tap-metal-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, the locked goals among them: ``frozen`` (11 items: base_layers, placement, clock_tree, ports,
pins, pin_order, outline, and Metal5, TopMetal1, Via4 and TopVia1 unchanged against 1.2's final DEF; no cell
added, moved, removed or resized, 226 nets with changed wiring), ``equiv`` against the resynthesized netlist,
``rtl`` against the patched copies, ``bench`` (17 items, the patched bench), ``coverage``, ``mutants``,
``gatesim`` (24 of 24), ``antenna``, ``electrical`` (19 of 19, fanout among them), ``routing`` (6 of 6), ``drc``,
``lvs``, ``power``, ``ir``, ``clocks``, ``slack``, ``crossings`` and ``goals`` (9 of 9, setup at least +0.10 ns at
slow among them). ``record`` is not applicable here, since ``--record`` writes the configuration's row in
``runs/signoff.csv``. Every item is in ``signoff_6/checks.txt`` (``scripts/report_items.py``), and the spare cells
that the plan took in ``signoff_6/spares.txt``, the same 113 cells as ``signoff_5``.

Against release 1.2 and attempt 3
---------------------------------

Release 1.2's column holds the figures of its whole sign-off (``signoff_4``), attempt 3's those of ``signoff_5``,
and attempt 4's those of this run.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.2
     - 1.3, attempt 3
     - 1.3, attempt 4
   * - power (workload, typical)
     - 81.098 mW
     - 81.154 mW
     - 81.159 mW
   * - clock network / registers / logic / SRAMs
     - 25.626 / 47.669 / 5.184 / 2.620 mW
     - 25.668 / 47.670 / 5.196 / 2.620 mW
     - 25.673 / 47.670 / 5.196 / 2.620 mW
   * - setup, func, slow / typical / fast
     - +0.803 / +1.385 / +1.598 ns
     - +0.047 / +1.385 / +1.598 ns
     - +0.156 / +1.385 / +1.598 ns
   * - setup, shift, slow / typical / fast
     - +22.233 / +24.625 / +26.010 ns
     - +22.199 / +24.599 / +25.997 ns
     - +22.200 / +24.605 / +25.998 ns
   * - hold, func, slow / typical / fast
     - +0.372 / +0.210 / +0.023 ns
     - +0.372 / +0.210 / +0.027 ns
     - +0.371 / +0.210 / +0.040 ns
   * - hold at fast, ``u_axi.s_axi_bresp[1]``
     - +0.023 ns
     - +0.027 ns
     - +0.040 ns
   * - hold, shift, slow / typical / fast
     - +0.365 / +0.210 / +0.114 ns
     - +0.367 / +0.210 / +0.115 ns
     - +0.366 / +0.210 / +0.115 ns
   * - insertion, core_clk, slow / typical / fast
     - 1.772 / 1.138 / 0.775 ns
     - 1.780 / 1.144 / 0.779 ns
     - 1.802 / 1.162 / 0.793 ns (+30 / +24 / +18 ps against 1.2)
   * - insertion, rx_clk, slow / typical / fast
     - 2.003 / 1.305 / 0.907 ns
     - 2.004 / 1.306 / 0.907 ns
     - 2.004 / 1.306 / 0.907 ns
   * - insertion, axi_clk, slow / typical / fast
     - 1.512 / 0.945 / 0.643 ns
     - 1.512 / 0.945 / 0.643 ns
     - 1.512 / 0.945 / 0.643 ns
   * - static IR drop, worst rail
     - 0.125 %
     - 0.126 %
     - 0.125 % (1.505 mV)
   * - hold buffers
     - 7,439, 71,030 um2, 5.00 %
     - the same cells (none added)
     - the same cells (none added)
   * - worst new path at slow
     - (none)
     - +0.047 ns
     - +0.156 ns (stream 5, ``read_select_q[3]`` through the flags to ``entry_rule[2]``); +0.911 ns on global
       routes; the crossing bound from ``entry_q`` through the spare cells +0.370 ns
   * - damaged nets' fanout, worst
     - (none)
     - 12 (limit 8)
     - 8
   * - antenna, routing, DRC
     - clean
     - 1 antenna, 1 Metal4 notch
     - clean
   * - cells placed, standard-cell area
     - 75,336, 1,421,831 um2
     - 75,336, 1,421,831 um2
     - 75,336, 1,421,831 um2

The core clock's later arrival comes from new branches beside its root on Metal4 (``metal_1``, attempt 5, which
tried to keep them off and was not kept). The port budgets count from each clock's mean arrival, so they hold as
written; the Liberty views carry the new arrival.

Masks
-----

``make metal-mask-list`` in this clone (``signoff_6/mask_list.txt``): 7 masks change, Metal1 (+200 shapes), Via1
(+118), Metal2 (+1,391), Via2 (+615), Metal3 (+3,661), Via3 (+1,045) and Metal4 (+1,829); every other layer is equal
to 1.2's, shape for shape. Its case, 1.2 against 1.0, failed on the base layers, as it must.

Own checks
----------

``make own-checks`` followed, as part of ``make signoff``, on the same clone, and every check and failing case
behaved as required; ``make signoff`` ended without an error:

- ``test-cells`` passed; ``metal-bench`` passed its twelve runs and the internal bench in Verilator and the
  simulator; ``metal-bench-cases`` caught all seven RTL cases on a rule or ID mismatch (1.2's RTL, the ID alone,
  each single flag, the bypass alone, the SRAM path alone); ``metal-bench-path-cases`` caught both stimulus cases.
- ``metal-synth-equiv`` and ``metal-equiv-patch`` ended EQUIVALENT, and ``metal-equiv-unpatched`` NOT-EQUIVALENT, as
  it must.
- ``metal-reset-x`` passed with its failing case; ``metal-scan-shift`` shifted all 16 chains (12,974 registers),
  and its two failing cases (chains crossed, a chain cut) failed as expected.
- ``metal-check-antennas``: no antenna violation on the final DEF. The same check on attempt 3's
  ``final_check.txt`` (``signoff_5``'s clone) reads one violation and fails, and so does the GDS rule's, which
  now refuses to stream.
- ``metal-mask-list`` and its case as above.
- ``metal-final-timing``: the corner extraction agrees with sign-off on all twelve figures to the picosecond but
  one (shift setup at slow, +0.5 ps) (``signoff_6/final_corner_timing.txt``).
- ``metal-net-report``: every new net's wire delay to its farthest load is at most 0.217 ns
  (``eco13_s0_rule0_true``), and the worst new net's setup is +0.156 ns. This clone's report has no crossing-bound
  lines (commit ``c2121e8`` added them); ``signoff_6/new_nets.txt`` is the same report from the working tree,
  whose final DEF equals this clone's, with the crossing bound at +0.370 ns.
- ``handoff`` built 1.3's views; ``check-views`` passed in both modes (each Liberty within 9.8 ps of the block's
  own timing, at the hold of ``s_axi_wstrb[1]`` at slow; limit 10), with each of its five bad cases failing.
  ``check-lef-pins`` found the abstract's 305 pins (374 shapes) equal to 1.2's, with its case failing.
- ``release-1.2-gds`` found the rebuilt 1.2 GDS equal to ``release_3``'s manifest (``42a609ff...``), and a copy
  of another time failed, as it must.

Not run here: the kit's extra DRC rules and the stricter antenna deck of sign-off's closing notes.
