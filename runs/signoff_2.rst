signoff_2: clean rebuild and whole sign-off, SIGNOFF PASS
==========================================================

A fresh clone of commit ``182b31b``, with ``build/`` an empty folder, ran one command as a new user would:
``make signoff SIGNOFF_FLAGS=--record``, in an environment with an empty ``HOME``. It built the cell list,
synthesis and every layout stage to GDS, ran the whole sign-off, and then every own check with its failing case and
the hand-off views with their check. The final DEF is byte-identical to those of ``route_1`` and ``margins_1``, so
the layout picture of ``route_1`` stands for this run.

.. image:: route_1/final.png

What changed since ``route_1``
------------------------------

Nothing in the netlist or the layout: the outline is now fixed in the floorplan settings with the same figures, and
the RTL changed only in its assertions. The bench gained the reset sweep in ``test=resets``, the RTL checks wait
for their module's reset, and ``signoff/pending`` is empty. In this run sign-off set mutant 8 (the write clock
gate's test pin inverted) aside by its own rule, as a change that shows only in scan mode, and its replacement,
mutant 31, was caught by ``test=short``. In ``route_1`` the same mutant stayed a survivor.

Sign-off
--------

The last lines of the run::

    PASS  mutants      2 of 2 items passed, 368 s
    PASS  lvs          10 of 10 items passed, 1301 s
    PASS  drc          3 of 3 items passed, 1375 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_frames_lost=0 bench_line_rate_gbps=4.4 bench_cycles=40129 synth_cells=60620
      die_area_um2=4.6213e+06 core_area_um2=4.5478e+06 cell_area_um2=1.4918e+06 wire_length_um=7.3014e+06
      power_mw=104.79 period_ns=8.695 setup_slack_ns=0.10821 hold_slack_ns=0.094521 timed_endpoints=70543
      exceptions=26 excepted_endpoints=5254 max_delays_ns=10 die_aspect=1.5972
    SIGNOFF PASS harrisite_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``route_1`` (``e8c2b61``)
     - ``signoff_2`` (``182b31b``)
   * - verdict
     - SIGNOFF OPEN (mutants pending)
     - SIGNOFF PASS
   * - mutants over all modules / control logic
     - 25 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - setup, ``func`` slow
     - +0.108 ns
     - +0.108 ns
   * - hold, ``func`` fast
     - +0.095 ns
     - +0.095 ns
   * - static drop ``VDD`` / ``VSS``
     - 0.113% / 0.103%
     - 0.113% / 0.103%
   * - power, ``test=workload``, typical
     - 104.8 mW
     - 104.8 mW
   * - die, aspect
     - 2,716.8 x 1,701.0 um
     - 4,621,277 um2, 1.597 (goals pass)
   * - cells synthesized / placed
     - 60,620 / 83,392
     - 60,620 / 83,392
   * - DRC (590 rules, extra rules off), LVS
     - clean
     - clean

Every item of the run, with the text of the timing, layout, deck and logic items, is in ``signoff_2/checks.txt``,
copied from its ``report.json``.

Own checks
----------

Every own check passed and every failing case failed as it must (the log lines of this run). The whole command
took 2,873 s, 48 minutes, of which the sign-off took 23.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell list at every stage
     - all instances approved, synthesis to final
   * - four-state reset (``reset-x``)
     - pass; its bad case fails
   * - drain latency
     - 6 cycles over 24 commits; the late-port case fails
   * - scan shift
     - 16 chains, 12,974 flip-flops, 0 errors; the cut chain fails
   * - hold buffers
     - 9,364 buffers, 97,335 um2, 6.52% of 1,491,823 um2; the heavy case fails
   * - TopMetal2
     - nothing on TopMetal2 or TopVia2 in the DEF and GDS; both bad cases fail
   * - utilization
     - 59.21% routed; the DEF without rows fails
   * - reset sweep
     - both seeded faults fail the sweep
   * - planted assertion
     - Verilator and the simulator both fail by ``a_stamp_number``
   * - random starts
     - Verilator 48 of 48 runs (all ones and three random starts), the simulator 44 of 44; the old checks put back fail from all ones and from random start 3
   * - internal bench
     - passes in both simulators (worst filter decision 10 core cycles after its request); each of mutants 8, 20, 25, 27 and 28 fails it in both
   * - hand-off views
     - built in 80 s; the LEF matches the DEF and both netlists (303 signal pins); each Liberty's port figures lie within +7.9 ps (slow), +5.1 ps (typical) and +3.1 ps (fast) of the block's own timing on the same SPEF, against 10 ps; both SDC files read back without the sign-off helper; all four bad views fail for their reason

Not checked in this run
-----------------------

The kit's extra DRC rules (run ``signoff_extra_1``), its density rules, the stricter antenna deck, and flat timing
inside a chip.
