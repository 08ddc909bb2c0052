signoff_12: release 2.1 with the response mend, from a clean checkout
=====================================================================

One ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of ``814ffff``, with an empty ``build``
folder, started at 07:39: 2.0's synthesis and layout, 2.1's synthesis of the RTL with both mend patches, its layout
and ECO on ``mend_trial_3``'s floorplan (until 07:58), the whole sign-off of ``harrisite_tap-125mhz`` (until 08:21)
and of ``harrisite_tap-125mhz-at-115`` (until 08:45), then the own checks and the views (until 09:45). It exited with
an error, since two own checks failed (below). 2.0's GDS has the sha256 of ``release_6``'s manifest, and 2.1's GDS
(sha256 ``8e4c30d2...``) is the same file as the working tree's build of the same commit.

The response mend (``eco/speed/mend_response.patch``) changes ``tap_axi_slave`` alone. Sign-off counts 54,645
synthesized cells against 54,717 in ``signoff_11``, with 13,176 registers. The layout is new, since every placement
follows from the netlist.

.. image:: signoff_12/final.png

Sign-off
--------

::

    harrisite_tap-125mhz
    PASS  slack        42 of 42 items passed, 175 s
    OPEN  mutants      1 of 2 items passed, 394 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: set aside by rule, without proof, and redrawn: 100.
            note: survivor 94 (control): tap_settings_cdc.sv:125 ... take inverted
            note: survivor 105 (control): tap_ring_writer.sv:135: gen_stream[4].u_writer.in_frame stuck at 1 in 'in_frame & ~discard'
    PASS  drc          3 of 3 items passed, 1022 s
    SIGNOFF OPEN harrisite_tap-125mhz (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

    harrisite_tap-125mhz-at-115
    OPEN  mutants      1 of 2 items passed, 380 s
    SIGNOFF OPEN harrisite_tap-125mhz-at-115 (not signed off): 29 passed; open: mutants; not applicable: rebuilt, levels, faults, record

Both configurations pass every check but the mutant bar, as in ``signoff_11``. The draw keeps its numbers: the
five survivors are again 9, 21, 28, 30 and 31. Mutant 29, a read-data bit of the register unit, is caught by the
bench's ``axi`` test, and every one of the 25 is caught by the bench at 8.0 ns alone. The control draw catches 18 of
20. It set mutant 100 aside by rule and drew 110 (caught), and its survivors are 94, as before, and 105, which
``signoff_11`` had too. Sign-off's set-aside proof of mutant 9 began from a fourth model (``3 : 0 29 106 81``) and
stopped at its limit in both configurations (``spread9_runs.txt``).

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff_11``
     - this run, 125 MHz
     - this run, 115 MHz
   * - setup at slow, ``func``
     - +0.467 ns
     - +0.278 ns (``drain_ready`` into the drain's clock gate)
     - +0.953 ns (the same path)
   * - hold at fast, ``func`` / ``shift``
     - +0.056 / +0.092 ns
     - +0.053 ns (the register bank's read data into ``s_axi_rdata``) / +0.052 ns (a frame-number synchronizer's
       first stage)
     - as at 125 MHz
   * - workload power, typical
     - 86.1 mW
     - 85.9 mW (clock 26.8, registers 51.1, logic 5.5, SRAMs 2.5)
     - 82.4 mW
   * - static drop, worse rail
     - 0.131%
     - 0.184% (2.21 mV)
     - 0.175%
   * - placed cells, cell area
     - 75,248; 1,447,599 um2
     - 74,589; 1,429,800 um2, 70.75% of the core
     -
   * - gcell edges over capacity, first global route
     - 17
     - 9 (9 tracks), 1 after repair
     -

Own checks
----------

``own_checks.txt`` holds their result lines. These passed, each failing case failing as it must: the cell list;
2.1's bench at both periods and the internal bench, with 1.3's RTL caught by the ID alone; the response rule's two
cases (``speed-bench-response-case``); the extra bench, its cases, ``extra-bench-unmended``, both simulators; the
proofs of the five survivors and of the filter's latency, with their cases; the core reset's reach at the output
flops (``speed-port-reset``: 108 port bits pass on the RTL and on the synthesized netlist, and 2.1 without the
response mend fails on all 36 response bits, 2.0 on 106 bits); the stamp sweep (0 to +8 ns at 125 MHz, -8.304 to
+1.348 ns at 115 MHz); the capture window (late edge +1.331 ns, stream 3 bit 0 at slow, against 1.39 ns; early
edge +0.102 ns at fast); the load at 1PPS; the proofs of the synthesis and of the final netlist; the four-state
reset run; the scan shift through every chain; the densities after placement and at the end; 5,986 hold buffers,
4.05% of the cell area; TopMetal2; utilization 70.75%; the spare and clock-rule reports; final timing on the
corner extraction, within 0.1 ps of sign-off's at 125 and 115 MHz; current density (worst segment at 0.203 of
its limit); the LEF pins and edges against
2.0's.

Two failed:

- ``speed-insertion-bounds``: ``core_clk``'s mean insertion is 1.912, 1.246 and 0.861 ns at slow, typical and
  fast, 105, 77 and 61 ps over 2.0's, against the bound of 50 ps (``insertion_bounds.txt``). ``rx_clk`` (+37, +14,
  +1 ps) and ``axi_clk`` (-41, -26, -18 ps) are within it. The tree's build put no buffer at the ``core_clk`` port
  this time: its estimate after the tree was 2.075 ns against the target of 2.08, and one more buffer would have
  overshot. So the ECO, which can size or take out a port buffer, had nothing to take out, and the bare tree came
  out 64 ps longer than ``signoff_11``'s bare tree (1.848 ns there once the ECO took its port buffer out). The
  tree's top levels are already ``sg13g2_buf_16``. Sign-off's port budgets pass with this latency. No fix was tried
  in this run.
- ``check-views-liberty``: seven hold arcs of the Liberty model are over the 10 ps tolerance, all with the model
  asking for more hold than the block needs: ``drain_ready`` at +33.6, +11.9 and +14.7 ps at slow, typical and
  fast, and four AXI address bits at +10.2 to +10.9 ps at slow. ``signoff_11`` had three such arcs, at 10.1 to
  10.4 ps.
