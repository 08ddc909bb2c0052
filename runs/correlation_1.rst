correlation_1: the router's timing against sign-off's on the same parasitics
=============================================================================

Release 1.1 was repaired in the router's timing and judged in sign-off's, and its run records left two differences
between the two unexplained. In :doc:`eco_2` the router read sign-off's resolved constraints and found -21.6 ns of
setup slack where sign-off finds +0.027 ns. In :doc:`eco_1` it read the ``drain_ready`` paths 0.08 ns better than
sign-off. This run finds the cause of both, adds a table that sets the router's slack beside sign-off's at the
worst endpoint of every class, and tests it on the 1.1 layout and on the 1.0 layout.

Both layouts were timed in the router with the flow's libraries (the kit's installed Liberty at slow and fast)
and sign-off's own parasitics of them: the ECO's final DEF with the parasitics of its whole sign-off
(``build/signoff/eco``, :doc:`eco_3`) and the 1.0 final DEF with those of the before-run (``build/signoff/before``,
:doc:`eco_before_1`, run again before this record with the same figures).

What was run
------------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
     - wall time
   * - ``make -f Makefile -f scripts/correlation.mk correlation``
     - the table on 1.1, ``func`` and ``shift``, constraints read before the parasitics as the flow reads them
     - 14 to 18 s (router 7 to 9 s for ``func``, 4 to 6 s for ``shift``)
   * - the same with ``CORR_ORDER=spef-first``
     - the constraints read after the parasitics, as sign-off reads them
     - 17 to 20 s
   * - the same with ``CORR_MODES=flow``
     - the layout stages' own constraints (``constraints/harrisite_tap.sdc``) against sign-off's ``func``
     - 9 to 12 s
   * - the same with ``CORR_DEF=build/pnr/final.def CORR_RUN=build/signoff/before``, both orders
     - the table on the 1.0 layout, which the ECO started from
     - 14 to 22 s
   * - the same with ``CORR_REFERENCE=1``, and ``CORR_SDC_func`` and ``CORR_SDC_shift`` set to a patched copy of
       the constraints in ``build/corr``
     - the budgets counted from sign-off's own reference registers
     - 11 s
   * - ``make -f Makefile -f scripts/correlation.mk correlation-bad``
     - the check's three bad cases, each of which must fail for its own reason
     - 18 s
   * - ``signoff run`` of a copy of the ECO's configuration whose modes read the proposed constraints, ``--only
       timing --out build/corr/signoff_patched``
     - sign-off's reading of the proposed constraints
     - 422 s
   * - one-off router and openroad sessions (``correlation_1/sessions.txt``)
     - the path reports and latencies quoted below
     - 2 to 9 s each in the router, 72 s in openroad

``scripts/correlation.tcl`` loads the DEF into the router with the kit's LEFs and libraries at two corners, reads
the mode's constraints and sign-off's SPEF of each corner with ``read_spef -corner``, and lists the worst path of
every endpoint at slow (setup) and at fast (hold) with its class. The classes are read out of
``scripts/timing_paths.tcl`` itself. ``scripts/correlation.py`` joins each endpoint with sign-off's slack from the
run's ``sta.tsv`` files, and checks first that the DEF is byte for byte the one that sign-off's run read. For each
class it gives the worst endpoint by either side, and the endpoint that differs most where any differs by more than
20 ps. It fails where an input is missing, a section of either report is missing or cut short, or a line cannot be
parsed. ``correlation-bad`` shows it failing on a run without parasitics, on sign-off's facts of the fast corner
without their hold section and on a router report with a garbled line (``correlation_1/correlation_bad.txt``).

The table on 1.1
----------------

The correlation target on the ECO's layout, mode ``func`` (``correlation_1/table_1.1.txt`` holds both modes).
Slack is in ns, the router's first and sign-off's second. The worst endpoint of a class is the same on both sides
except where two are named. The last column is the endpoint of the class that differs most, where one differs by
more than 20 ps.

.. list-table::
   :header-rows: 1

   * - class
     - setup at slow
     - worst setup endpoint
     - hold at fast
     - worst hold endpoint
     - most apart, router less sign-off
   * - all endpoints
     - +0.248 / +0.250
     - ``u_drain.pair_key[0][47]``
     - +0.062 / +0.062
     - ``u_axi.s_axi_rdata[20]``
     - setup -0.218 ``scan_out[12]``, hold -0.088 ``scan_out[2]``
   * - drain to the east port
     - +0.248 / +0.250
     - ``u_drain.pair_key[0][47]``
     - +0.171 / +0.171
     - ``u_drain.read_done_q[7]``
     - setup -0.217 ``drain_data[6]``, hold -0.069 ``u_drain.buffer_read[0]``
   * - filter window
     - +0.658 / +0.656
     - ``u_filter.window_q[40]``
     - +0.107 / +0.107
     - ``u_filter.dec_valid_q[4]``
     -
   * - time loop
     - +0.932 / +0.931
     - ``u_time.correction[21]``
     - +0.118 / +0.118
     - ``u_time.stamp_early_sec[2]``
     - hold -0.032 ``u_time.stamp_ns[4]``
   * - register to register
     - +0.900 / +0.901
     - ``entry_ns[4]`` of stream 5
     - +0.088 / +0.088
     - ``idle_left_q[7]`` of stream 6
     - hold -0.020 ``read_gray_q[0]`` of stream 1
   * - between clocks
     - +1.047 / +1.050
     - ``u_axi.u_core_reset_sync.stage1_q``
     - +0.062 / +0.062
     - ``u_axi.s_axi_rdata[20]``
     -
   * - crossing bound
     - +1.004 / +1.008
     - ``entry_sec[8]`` of stream 1
     - (no hold check)
     -
     -
   * - reset recovery
     - +1.013 / +1.013
     - ``u_regs.cfg_busy_sample[4]``
     - +0.182 / +0.182
     - ``entry_q[264]`` of stream 4's FIFO
     -
   * - SRAM read
     - +1.777 / +1.777
     - ``capture[3]`` of stream 2
     - +1.806 / +1.806
     - ``capture[32]`` of stream 5
     -
   * - SRAM write
     - +5.690 / +5.692
     - stream 3's ``A_REN``
     - +0.144 / +0.144
     - stream 1's ``A_WEN``
     -
   * - port budget
     - **+2.563 / +2.527**
     - ``pin_valid_q`` of stream 5
     - +0.111 / +0.118 and +0.111 / +0.117
     - ``u_axi.bus_read_address[6]`` by the router, ``u_axi.bus_write_data[28]`` by sign-off
     - setup -0.063 and hold -0.025 ``s_axi_wready``
   * - scan
     - **+1.756 / +1.909**
     - ``scan_out[11]``
     - +0.088 / +0.088
     - ``u_drain.buffer[1][57]``, its scan input
     - setup -0.218 ``scan_out[12]``, hold -0.088 ``scan_out[2]``

The bold pairs differ by more than 20 ps at the class's worst endpoint. Both sides time the same 35,277 setup and
35,155 hold endpoints. The table's own summary by kind of path says where the differences lie:

.. list-table::
   :header-rows: 1

   * - ``func``, 1.1 layout
     - from input ports
     - to output ports
     - between registers
   * - setup at slow, endpoints over 20 ps, largest difference
     - 188 of 271, +0.074 ns
     - 119 of 124, -0.218 ns
     - 0 of 34,882, -0.013 ns
   * - hold at fast
     - 13 of 174, -0.069 ns
     - 7 of 124, -0.088 ns
     - 7 of 34,857, -0.032 ns

Register paths agree to 13 ps at setup, so the router's delay calculation on sign-off's SPEF is sound. Every
larger difference is on a path through a port, with seven register endpoints at hold as the exception. In
``shift`` the ports carry the resets too, and there the router reads the block's worst endpoint,
``u_regs.cfg_busy_sample[4]`` (recovery from ``core_rst_n``), at +21.229 ns against sign-off's +21.157 ns, with
8,554 of the 8,598 recovery endpoints 0.07 ns better than sign-off. On the 1.0 layout the table flags the fault
of :doc:`eco_1` directly: the drain class's worst endpoint ``u_drain.drain_data[30]`` from ``drain_ready`` reads
+0.184 ns in the router and +0.107 ns in sign-off.

Sign-off's resolved constraints in the router
---------------------------------------------

Sign-off's timing script sets the command units to ns, fF and kohm (``set_cmd_units -time ns -capacitance fF
-resistance kohm``) before it writes ``effective.sdc``, and the file carries no ``set_units`` line. Its 303 port
loads are therefore written as ``set_load -pin_load 10.000000``. The router reads an SDC in the library's units,
which are pF for the kit's cells, and so put 10 pF on every port instead of 10 fF
(``correlation_1/effective_sdc.txt``). On the 1.0 layout with the effective file of the before-run, the output
buffer of ``drain_data[51]`` then drives 10.0053 pF with a slew of 31.3 ns and a delay of 22.8 ns, which gives the
-21.611 ns of :doc:`eco_2` at that same port, with 395 failing setup endpoints where :doc:`eco_2` counted 396. The
clock ports carry the same load, but their delay falls on launch and capture alike.

With ``set_cmd_units -capacitance fF`` before ``read_sdc`` the same session reads a worst setup slack of +0.0297 ns
(sign-off +0.0273 ns) and ``drain_ready`` to ``drain_data[30]`` at +0.1072 ns (sign-off +0.1073 ns). Setting the
units back to pF after ``read_sdc`` keeps the loads right, and the reports then print pF again (+0.248 ns on the
ECO's layout against sign-off's +0.250 ns). With the units right, the worst slack and the drain path agree to 2.4
and 0.1 ps, so the file's reference pins, derates and case analysis were read as sign-off meant them.

The ``drain_ready`` paths
-------------------------

:doc:`eco_1` put the difference down to the router's copy of the port budgets' procedure, which picked another
reference register. The register is indeed another, ``sram_wdata[20]`` of stream 0 at a late arrival of 1.783 ns
against sign-off's ``stamp_ns_q[0][29]`` of stream 6 at 1.860 ns, the two figures of that record. But the router's
copy of ``at_mean_arrival`` in ``/opt/signoff/sdc.tcl`` finds a register at the mean once it is given the
parasitics. The fault is when it runs. Every stage after the clock tree, and each stage of the ECO, reads its
constraints in ``load_design`` right after the database, before any parasitics, and the ECO read sign-off's SPEF
only after that. ``at_mean_arrival`` measures the
tree at that moment, with pin loads and no wires, and takes the register nearest that unloaded mean
(``correlation_1/reference_register.txt``):

.. list-table::
   :header-rows: 1

   * - core_clk, 1.0 layout, slow
     - mean of 8,414 registers
     - ``sram_wdata[20]`` of stream 0
     - ``stamp_ns_q[0][29]`` of stream 6 (sign-off's)
   * - before the SPEF
     - 0.9863 ns
     - 0.9856 ns, the nearest
     - 1.0245 ns
   * - with sign-off's SPEF
     - 1.7502 ns
     - 1.6797 ns, 0.0705 ns early
     - 1.7509 ns

The register that the router took sits 0.07 ns early on the loaded tree, so every input of ``core_clk`` arrives
that much early and reads that much better. The outputs count from the same register and read worse. In sessions
that read the SPEF first, the router's copy takes ``capture[55]`` of stream 2, at the loaded mean, when slow is
timed alone, and ``drain_ready`` to ``drain_data[30]`` then reads +0.1116 ns at slow alone and +0.1091 ns with both
corners, against sign-off's +0.1073 ns. The few ps left come from the choice among registers that lie within a
picosecond of the mean. Sign-off's helper averages over its own set of sinks, and sign-off times each corner in a
session of its own with a register for each, while the router's session takes one register for both corners.
Reading the constraints again once the SPEF is in, as ``flow/cts.tcl`` does after the tree, gives the same +0.1091
ns. The reference register of ``rx_clk`` moved the same way, which is the +0.035 ns on ``pin_valid_q`` in the
table.

``scripts/timing_paths.tcl`` (``make timing-paths`` and ``make eco-paths-after``) also reads the constraints before
the SPEF, in openroad. That is why the setup margin record (:doc:`margins_1`, section "Setup by class") saw up to
0.05 ns more slack in sign-off on input paths, and why :doc:`eco_3` lists +0.272 ns beside sign-off's +0.323 ns at
``drain_data[30]``.

Output ports
------------

The largest differences left are on the 124 output ports, whose budgets also count from a reference register. With
both tools counting from the same register, the one that sign-off chose, the router still reads
``drain_data[6]`` 0.117 ns worse at setup and ``drain_data[16]`` 0.055 ns worse at hold
(``correlation_1/output_reference.txt``). Sign-off's timer takes the register's clock arrival on the same side as
the data path, late for setup (1.855 ns) and early for hold, with no reconvergence credit. The router takes it
as a capture clock, early for setup (1.645 ns) and late for hold, and gives a credit for the tree that the
register shares with the launching one (0.094 ns at setup). No constraint changes how a tool reads a reference
pin. Even with sign-off's registers the router reads 116 of the 124 output ports more than 20 ps worse at slow,
0.117 ns on the median port and 0.192 ns at most, and at fast 0.059 ns on the median port and 0.105 ns at most.
That is on the safe side, and it costs repair on those paths.

Early edges of a22oi_1
----------------------

Seven register endpoints differ by 20 to 32 ps at hold, the router being the worse: six bits of ``u_time.stamp_ns``
and ``read_gray_q[0]`` of stream 1. On the two that were looked at, the clock paths agree to 0.1 ps and the
difference lies in one ``sg13g2_a22oi_1``, whose early edge the router reads in 0.049 ns against sign-off's 0.067
ns (``correlation_1/early_edge.txt``). The cell's Liberty has arcs for each state of the other inputs, and we take
it that the two tools choose among them differently. This was not followed further.

Before and after
----------------

``func`` on the 1.1 layout, endpoints whose slack differs by more than 20 ps and the largest difference, from the
summary lines of each table. The third row reads the proposed constraints (below) with sign-off's reference
registers of the slow corner.

.. list-table::
   :header-rows: 1

   * - how the router reads the budgets
     - setup, from input ports
     - setup, to output ports
     - hold, from input ports
     - hold, to output ports
   * - constraints before the parasitics, as the flow does now
     - 188, +0.074 ns
     - 119, -0.218 ns
     - 13, -0.069 ns
     - 7, -0.088 ns
   * - constraints after the parasitics
     - 0, +0.003 ns
     - 116, -0.193 ns
     - 0, -0.016 ns
     - 116, -0.097 ns
   * - sign-off's reference registers (``port_reference``)
     - 0, +0.002 ns
     - 116, -0.192 ns
     - 0, +0.012 ns
     - 116, -0.105 ns

In ``shift`` the first change takes the 8,744 input endpoints over 20 ps at setup to none. The unloaded choice had
hidden part of the output difference at hold, where its early register happened to offset the router's reading.
Sign-off, run with the proposed constraints, read them exactly as the present ones: all eight timing checks pass,
and every slack, worst-slack and reference-register line of its six mode and corner sessions equals that of the
ECO's whole sign-off (``setup_slack_ns=0.24958 hold_slack_ns=0.061707``).

What the 1.2 flow should change
-------------------------------

- Read the constraints once parasitics are in place. Stages that build on a built tree and time on estimated,
  extracted or sign-off's parasitics (global and detailed route, shift, finish, and any ECO stage) should read
  the SDC after those parasitics, or read it again then, as the clock tree stage already does. Release 1.2 lays
  out its netlist with the same ``load_design``, so its layout stages carry the same fault now.
  ``scripts/timing_paths.tcl`` should read its SPEF before its SDC as well.
- Take sign-off's reference register where it is known. The proposed constraint change adds
  ``constraints/port_budgets.sdc``, which sources ``/opt/signoff/sdc.tcl`` and defines ``port_outside CLOCK``.
  That returns ``-clock CLOCK -reference_pin PIN`` for the pin in ``port_reference(CLOCK)`` where a stage has set
  one, refuses a name that matches no single pin, and otherwise returns ``at_mean_arrival CLOCK`` as now.
  ``constraints/functional.sdc`` and ``constraints/shift.sdc`` source it in place of the helper and call
  ``port_outside`` wherever they called ``at_mean_arrival``. Sign-off sets no ``port_reference``, so its reading is
  unchanged, as the run above showed. A stage that times a layout that sign-off has already judged, as the ECO
  did, sets ``port_reference`` from the ``nearest`` lines of that run's ``sta.tsv`` at slow before it reads the
  constraints. The correlation target does the same with ``CORR_REFERENCE=1``.
- Read sign-off's effective SDC, where a stage needs it, with ``set_cmd_units -time ns -capacitance fF
  -resistance kohm`` before ``read_sdc`` and the library's units after it.
- Drop the ECO's allowance for port paths. The 0.30 ns setup margin of ``eco/settings.tcl`` partly stands for
  the 0.08 ns by which the router read inputs better. With the order mended, inputs agree to a few ps and outputs
  read worse in the router, so no allowance is needed for either.
- Run the correlation target on 1.2's final DEF and its sign-off run (``CORR_DEF``, ``CORR_RUN``), with ``include
  scripts/correlation.mk`` in the Makefile. Once the first two changes are in, every row left flagged should be an
  output port or one of the early edges above.

What was not checked
--------------------

The proposed constraints were not read by synthesis. They only add a sourced file, as ``functional.sdc`` already
is. Sign-off read them at the timing checks alone, not in a whole run. No layout stage was run in the new order,
and no ECO was made again with it, so what the order costs or saves in repair is not known. The flow's own
constraints (``CORR_MODES=flow``) were compared with sign-off's ``func`` only as a side view. They free the test
controls, so the router also times 12,990 scan-enable endpoints and the resets through their test bypass, which
sign-off's ``func`` holds off. Under them it also leaves out 11 clock-gating checks that sign-off makes, the least
of which has +5.319 ns. The typical corner was not compared.
