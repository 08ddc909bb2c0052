speed_before: release 2.1's netlist on release 2.0's floorplan
==============================================================

The before figure of release 2.1: the 125 MHz netlist (``build/speed/synth/harrisite_tap.v``, 54,286 cells) and
constraints at 8.0 ns, laid out with 2.0's settings alone (``make speed-before``, then ``make speed-trial-final`` and
``make speed-trial-timing`` with ``SPEED_FLOW_DIR=build/speed/before SPEED_OVERRIDES=flow/compact.tcl``), from the
working tree after ``987a822``. The pins come from 2.0's final DEF. The detailed route and the final stage ran too,
so that the trial could be timed on the corner extraction at sign-off's factors.

.. list-table::
   :header-rows: 1

   * - figure
     - criterion (the plan, section Release 2.1)
     - this trial
   * - gcell edges over the adjusted capacity, global route
     - 9 (2.0's)
     - 48 before repair, 38 (41 tracks) after
   * - worst setup at slow, global route, before its repair
     -
     - -1.486 ns, 160 endpoints failing, TNS -42.342 ns
   * - worst setup at slow, global route, after its repair
     - +0.40 ns
     - +0.035 ns, none failing
   * - worst setup at slow, func, corner extraction of the routed layout
     - +0.10 ns by class
     - +0.211 ns (stream 2's read pointer into its SRAM address)
   * - hold at fast, corner extraction
     - 0
     - +0.020 ns
   * - ingress bands after placement
     - 68%
     - 65.9 and 65.9%
   * - channels and north band after placement
     - 63%
     - 51.4 to 52.1%, 57.9%
   * - every band and channel, routed layout
     - 72%
     - channel of column 0's lower pair 72.2%
   * - hold buffers
     - 8% of the cell area
     - 6.57% (9,484)

Failing endpoints and total negative slack by class at slow, on the same global route before the router's repair
(``grt_classes_before_repair.txt``; classes are start and end register groups with stream and bit numbers taken
out):

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - failing
     - TNS (ns)
   * - drain arbitration: ``u_drain.pair_key`` to ``owed``, ``take``, ``active``, ``reading``, a gate
     - -1.486
     - 20
     - -12.889
   * - writers' head stamps to the drain's keys: ``u_writer.entry_ns`` to ``u_drain.pair_key``
     - -0.975
     - 47
     - -11.567
   * - counters of the register unit
     - -0.668
     - 29
     - -8.968
   * - time accumulator
     - -0.369
     - 21
     - -5.820
   * - time unit's increment, load, servo and stamp seconds
     - -0.254
     - 39
     - -2.647
   * - decisions and reset bridges into the writers' pointers
     - -0.254
     - 4
     - -0.451
   * - window select into ``u_filter.window_q`` (2.0's worst path)
     - +0.160 (from stream 1's read select)
     - 0
     - 0
   * - ``drain_ready`` fan-out to the east-edge registers
     - +0.269
     - 0
     - 0

After the repair nothing fails on the global route, and the classes under the acceptance bar of +0.40 ns are the
read ports of streams 2 and 3 into their writers' stamp entries and pointers (+0.035 ns), writer 2's frame number
into its SRAM address and data (+0.041 ns), the drain's ``reading`` (+0.288 ns) and the ``drain_ready`` fan-out
(+0.347 ns, 42 endpoints). The window select reads +1.014 ns there. On the corner extraction of the routed layout (``extraction_classes.txt``) the worst
classes are stream 2's read pointer into its SRAM address (+0.211 ns), the window select (+0.285 ns, from stream 5's
read select into ``u_filter.window_q[44]``) and ``drain_ready`` (+0.397 ns).

Two causes stood out. The global route read one clock net 0.8 ns slower than the tree was built for: the leaf
buffer ``clkbuf_leaf_0_core_clk`` stood in column 0's upper channel and drove a buffer in the lower channel, and
since Metal1 to Metal4 are blocked over the SRAMs and Metal5 runs east-west, the net went round through a band, 2.4
mm against 1.6 mm in 2.0. The registers behind it came 0.9 ns late, and 37,800 um2 of hold buffers in that channel
took it to 72.2%. And the overflow stood in rows at the SRAM pin edges (y 504 to 511 and 900 to 907 um) and in the
east band beside the drain pins, where the hold buffers on the SRAM inputs and the detours meet.

Fixes in the next trials: clock buffers with loads on both sides of an SRAM go into the band beside the column
(``speed_trial_1``), and the SRAM clock branch gets a buffer for each column (``speed_trial_2``).

``5_place.png`` and ``7_grt.png`` are the layout after placement and at global route, ``grt_overflow.txt`` the
overflowing edges, ``densities.txt`` the density check after placement and on the routed layout, and
``final_corner_timing.txt`` the corner extraction's worst paths by mode and corner.
