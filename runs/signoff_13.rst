signoff_13: release 2.1 with core_clk's trunk shared out, from a clean checkout
================================================================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``379f405``, with an empty ``build``
folder, started at 18:50: 2.0's synthesis and layout, 2.1's synthesis, its layout with ``core_clk``'s trunk shared
out (``speed_trunk_1``) and its ECO, the whole sign-off of ``harrisite_tap-125mhz`` and of
``harrisite_tap-125mhz-at-115``, then the own checks and the views (until 20:25). It exited 0: every own check
passed. 2.0's GDS has the sha256 of ``release_6``'s manifest; 2.1's GDS has the sha256 ``68ad090c...``.

The RTL, the netlist (54,645 cells at sign-off's count, 13,176 registers) and the placement are ``signoff_12``'s;
the layout is new from the tree on. In the tree's build the buffer below the ``core_clk`` port's own buffer keeps
its nearest load and four copies of it beside it drive the other four; ``core_clk`` has no target for port buffers
in the tree's build any more. The ECO found the tree 70 ps short of 2.0's 1.807 ns at slow and put an ``sg13g2_buf_8``
at its root, 6.5 um from where it was set; it sized ``axi_clk``'s port buffers to ``sg13g2_buf_4`` and left
``rx_clk``'s tree as it was.

.. image:: signoff_13/final.png

Sign-off
--------

::

    harrisite_tap-125mhz
    PASS  slack        42 of 42 items passed, 194 s
    OPEN  mutants      1 of 2 items passed, 344 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: control: set aside by rule, without proof, and redrawn: 100.
            note: survivor 94 (control): tap_settings_cdc.sv:125 ... take inverted
            note: survivor 105 (control): tap_ring_writer.sv:135: gen_stream[4].u_writer.in_frame stuck at 1
    PASS  drc          3 of 3 items passed, 828 s
    SIGNOFF OPEN harrisite_tap-125mhz (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

    harrisite_tap-125mhz-at-115
    OPEN  mutants      1 of 2 items passed, 356 s
    SIGNOFF OPEN harrisite_tap-125mhz-at-115 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Both configurations pass every check but the mutant bar, as in ``signoff_12``, on the same draw: survivors 9, 21,
28, 30 and 31, control survivors 94 and 105, mutant 100 set aside. Sign-off's set-aside proof of mutant 9 began from
the same fourth model as in ``signoff_12`` and stopped at its limit in both configurations (``spread9_runs.txt``).
``checks_125mhz.txt`` and ``checks_115mhz.txt`` hold each configuration's lines.

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_12``
     - this run, 125 MHz
     - this run, 115 MHz
   * - ``core_clk`` mean insertion, slow / typical / fast
     - 1.912 / 1.246 / 0.861 ns
     - 1.801 / 1.184 / 0.830 ns: -6, +15 and +30 ps against 2.0's
     -
   * - setup at slow, ``func``
     - +0.278 ns
     - +0.148 ns (writer 1's ``capture[32]`` into its ``header_ptr[9]``)
     - +0.823 ns
   * - hold at fast, ``func`` / ``shift``
     - +0.053 / +0.052 ns
     - +0.054 ns (the register bank's read data into ``s_axi_rdata``) / +0.053 ns (stream 4's ``frame_gray_q[0]``
       into its synchronizer's first stage)
     - as at 125 MHz
   * - workload power, typical
     - 85.9 mW
     - 86.2 mW (clock 27.0, registers 51.1, logic 5.6, SRAMs 2.5)
     - 82.7 mW
   * - static drop, worse rail
     - 0.184% (2.21 mV)
     - 0.160% (1.92 mV)
     - 0.152%
   * - placed cells, cell area
     - 74,589; 1,429,800 um2
     - 74,167; 1,429,756 um2, 70.75% of the core
     -
   * - gcell edges over capacity, first global route
     - 9
     - 9 (9 tracks), 1 after repair
     -

The worst setup path moved from ``drain_ready`` into the drain's clock gate to a path inside writer 1; its
clock paths were not read in this record, so what moved it is not known.

Own checks
----------

``own_checks.txt`` holds their result lines, with the lines that name a team tool left out. All passed, and each
failing case failed as it must. The two that failed in ``signoff_12`` now pass:

- ``speed-insertion-bounds``: every clock within 50 ps of 2.0's at every corner (``insertion_bounds.txt``):
  ``core_clk`` -5.8, +15.3 and +29.7 ps; ``rx_clk`` +34.1, +12.2 and +0.6 ps; ``axi_clk`` -36.7, -23.2 and
  -16.8 ps at slow, typical and fast.
- ``check-views-liberty``: every arc within the 10 ps tolerance. The worst hold arc is +8.3 ps (``core_rst_n``
  in ``shift`` at slow); in ``func`` the hold arcs lie within -1.4 to +0.8 ps. The models are written with the
  router's views hook (the inputs of a gate that carry one signal timed one by one).

Beside them: the capture window's late edge 1.250 ns at slow (stream 0 bit 1) against 1.39 ns, its early edge
+0.103 ns at fast; 5,684 hold buffers, 4.08% of the cell area (``hold_buffers.txt``); the densities after placement
(``signoff_12``'s placement) and at the end (``floorplan_place.txt``, ``floorplan_final.txt``: 70.9% and 70.8% in
the ingress bands, 67.9% in the north band, 55.0 to 64.1% in the channels); current density at 0.231 of its limit
at worst; the scan shift through all 16 chains of 13,227 registers (chain 5 of 933); the trunk rule on 297 nets;
final timing on the corner extraction (``final_corner_timing_125mhz.txt``), within 0.1 ps of sign-off's at both
grades.

The kit's extra DRC rules ran on this GDS beside this run (``signoff_extra_8``: no marker). Not run in this record:
``make release``, the releases before 2.0, and the stricter antenna deck.
