signoff_3: clean rebuild of releases 1.0 and 1.1, both whole sign-offs SIGNOFF PASS
====================================================================================

A fresh clone of commit ``530e5f9``, with ``build/`` an empty folder, ran one command as a new user would, in an
environment with an empty ``HOME``: ``make signoff SIGNOFF_FLAGS=--record``. It built the cell list, synthesis and
every layout stage of 1.0 to GDS and ran the whole sign-off of the 1.0 configuration as released
(``signoff/harrisite_tap.toml``, sign-off's default Liberty, revision 0.1.3). Then ``make eco`` ran the before-run
on the kit's library and the ECO's four stages, the whole sign-off of the ECO's configuration
(``signoff/harrisite_tap_eco.toml``, the kit's installed Liberty, revision 0.1.4, and the SRAM's kit views) ran on
the ECO's layout, and every own check ran on that layout with its failing case, the hand-off views and their check
included.

The 1.0 final DEF is byte-identical to that of ``signoff_2`` and ``route_1``, and the ECO's final DEF is
byte-identical to that of ``eco_3``, so the picture of ``eco_3`` stands for this run.

.. image:: eco_3/final.png

Sign-off
--------

The 1.0 configuration, last lines::

    PASS  lvs          10 of 10 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 1544 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_frames_lost=0 bench_line_rate_gbps=4.4 bench_cycles=40129 synth_cells=60620 die_area_um2=4.6213e+06
      core_area_um2=4.5478e+06 cell_area_um2=1.4918e+06 wire_length_um=7.3014e+06 power_mw=104.79 period_ns=8.695
      setup_slack_ns=0.10821 hold_slack_ns=0.094521 timed_endpoints=70543 exceptions=26 excepted_endpoints=5254
      max_delays_ns=10 die_aspect=1.5972
    SIGNOFF PASS harrisite_tap: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's configuration, last lines::

    PASS  frozen       8 of 8 items passed, 559 s
    PASS  lvs          10 of 10 items passed, 1434 s
    PASS  drc          3 of 3 items passed, 1488 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: bench_frames_lost=0 bench_line_rate_gbps=4.4 bench_cycles=40129 synth_cells=60620 die_area_um2=4.6213e+06
      core_area_um2=4.5478e+06 cell_area_um2=1.4918e+06 wire_length_um=7.3006e+06 power_mw=105.62 period_ns=8.695
      setup_slack_ns=0.24958 hold_slack_ns=0.061707 timed_endpoints=70543 exceptions=26 excepted_endpoints=5254
      max_delays_ns=10 die_aspect=1.5972
    SIGNOFF PASS harrisite_tap-eco: 31 passed; not applicable: levels, faults, record

The ECO's goals passed: setup +0.250 ns in ``func`` and +21.157 ns in ``shift`` at slow, against at least +0.10 ns.
Its ``frozen`` check gave cells_added 0, cells_removed 2, cells_resized 6, cells_moved 3 and nets_rerouted 564,
and its ``rebuilt`` check found the committed ``[frozen]`` table equal to the one built from the ECO's list. The
record of each configuration went to its own rows of ``runs/signoff.csv``; both came out equal to the committed
rows, so the file did not change. Every item of both runs is in ``signoff_3/checks_1.0.txt`` and
``signoff_3/checks_eco.txt`` (``scripts/report_items.py``).

Before and after
----------------

Both columns are sign-off's figures of this run. The 1.0 column is on revision 0.1.3 of the Liberty, the ECO's on
the kit's installed revision 0.1.4; the 1.0 layout on 0.1.4 is in :doc:`eco_before_1` (+0.027 ns setup, +0.064 ns
hold). No endpoint fails in any column, so the total negative slack is 0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, revision 0.1.3
     - release 1.1, revision 0.1.4
   * - setup ``func``, slow / typical / fast
     - +0.108 / +1.175 / +1.674 ns
     - +0.250 / +1.243 / +1.671 ns
   * - hold ``func``, slow / typical / fast
     - +0.360 / +0.211 / +0.095 ns
     - +0.334 / +0.178 / +0.062 ns
   * - setup ``shift``, slow / typical / fast
     - +21.216 / +24.219 / +25.897 ns
     - +21.157 / +24.170 / +25.857 ns
   * - hold ``shift``, slow / typical / fast
     - +0.361 / +0.211 / +0.102 ns
     - +0.334 / +0.178 / +0.081 ns
   * - cells added, removed, resized, moved
     - (the start)
     - 0, 2, 6, 3
   * - hold buffers, own check
     - 6.52%, 9,364 buffers
     - 6.52%, 9,362 buffers, 97,317 of 1,491,829 um2
   * - power, ``test=workload``, typical
     - 104.79 mW
     - 105.62 mW
   * - static drop ``VDD`` / ``VSS``
     - 0.113% / 0.103%
     - 0.115% / 0.105%
   * - mutants over all modules / control logic
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - DRC (590 rules, extra rules off), LVS, antennas, routing
     - clean
     - clean

The hold figures of 1.1 are lower than 1.0's because of the library, not the ECO: the 1.0 layout reads +0.064 ns
at fast on revision 0.1.4 (``eco_before_1``), and the ECO left +0.062 ns.

Own checks
----------

Every own check passed on the ECO's layout and every failing case failed as it must (the log lines of this run).
The whole command took 5,214 s, 87 minutes: the 1.0 sign-off about 26 minutes, the before-run 8, the ECO 1.5,
the ECO's sign-off 25 and the own checks with the views about 20.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - cell list at every stage
     - all instances approved, synthesis to the 1.0 final and through the ECO's four stages; the check's own tests
       (``test-cells``): 2 passed, 0 failed
   * - four-state reset (``reset-x``)
     - pass; its bad case fails
   * - drain latency
     - 6 cycles; the late-port case fails
   * - scan shift of the ECO's netlist
     - 16 chains, 12,974 flip-flops, 0 errors; the crossed case fails chains 6 and 7, the cut one chain 3
   * - hold buffers
     - 9,362 buffers (prefixes ``hold`` and ``eco_hold``), 97,317 um2, 6.52% of 1,491,829 um2; the heavy case fails
   * - TopMetal2
     - nothing on TopMetal2 or TopVia2 in the ECO's DEF and GDS; both bad cases fail
   * - utilization
     - 59.21% routed; the DEF without rows fails
   * - reset sweep
     - both seeded faults fail the sweep
   * - planted assertion
     - Verilator and the simulator both fail by ``a_stamp_number``
   * - random starts
     - Verilator 48 of 48 runs (all ones and three random starts), the simulator 44 of 44; the old checks put back
       fail from all ones and from random start 3
   * - internal bench
     - passes in both simulators (worst filter decision 10 core cycles after its request); each of mutants 8, 20,
       25, 27 and 28 fails it in both
   * - hand-off views
     - built from the ECO's database; the LEF matches the ECO's DEF and both netlists; each Liberty of ``func`` and
       of ``shift`` lies within +7.9 ps (slow), +5.1 ps (typical) and +3.1 ps (fast) of the block's own timing in
       its mode on the same SPEF, against 10 ps; both SDC files read back without the sign-off helper; all bad
       views fail for their reason, the Liberty one in each mode

Not checked in this run
-----------------------

The kit's extra DRC rules (run on the 1.0 GDS in ``signoff_extra_1``, not on the ECO's), its density rules, the
stricter antenna deck, and flat timing inside a chip.
