eco_before_1: the 1.0 layout on the kit's installed library, before the ECO
============================================================================

Release 1.0 (``182b31b``) was signed off on sign-off's default copy of the standard-cell Liberty, revision 0.1.3,
while synthesis, every layout stage and the hand-off views read the kit's installed library, revision 0.1.4. This
run times the released layout, unchanged (the final DEF and GDS that ``make gds`` rebuilds byte-identical), in
sign-off on the kit's installed Liberty of the standard cells and the kit's own SRAM views, at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, in both modes, with sign-off's own extraction.
These are the "before" figures of the ECO of release 1.1.

It ran at commit ``4fab321`` as ``make eco-before``: ``signoff run signoff/harrisite_tap_eco.toml --only
timing,electrical -D layout=build/pnr/final --out build/signoff/before``. The configuration ``harrisite_tap-eco``
names the three corners with the kit's Liberty and the SRAM's kit views. Its parasitics
(``build/signoff/before/parasitics``) are the ECO's starting point.

Sign-off
--------

The lines of the run::

    PASS  parasitics   3 of 3 items passed, 193 s
    PASS  electrical   19 of 19 items passed, 193 s
    PASS  slack        42 of 42 items passed, 196 s
    PASS  corners      12 of 12 items passed, 196 s
            note: IHP_rcx_patterns.rules is nominal only: max and min RC are its capacitance times 1.12 and 0.88
    PASS  clocks       22 of 22 items passed, 457 s
    PASS  exceptions   3 of 3 items passed, 458 s
    PASS  constrained  19 of 19 items passed, 458 s
    PASS  sdc          22 of 22 items passed, 458 s
    figures: period_ns=8.695 setup_slack_ns=0.027299 hold_slack_ns=0.06359 timed_endpoints=70543 exceptions=26
      excepted_endpoints=5254 max_delays_ns=10
    SIGNOFF PARTIAL harrisite_tap-eco (not signed off): 8 passed; not run: lock, design, bench, ...

Every timing and electrical item passes on the kit's library too; what the revision takes away is margin. The
worst setup slack at slow falls from +0.108 ns (``signoff_2``, revision 0.1.3) to +0.027 ns, and the worst hold at
fast from +0.095 to +0.064 ns.

Figures
-------

Worst slack per mode and corner, from sign-off's figures (``eco/compare.py`` on ``report.json``). No endpoint fails
in any mode or corner, so the total negative slack is 0 everywhere.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - ``func``
     - slow
     - +0.027 ns
     - +0.333 ns
   * - ``func``
     - typical
     - +1.109 ns
     - +0.179 ns
   * - ``func``
     - fast
     - +1.671 ns
     - +0.064 ns
   * - ``shift``
     - slow
     - +21.153 ns
     - +0.333 ns
   * - ``shift``
     - typical
     - +24.171 ns
     - +0.179 ns
   * - ``shift``
     - fast
     - +25.857 ns
     - +0.081 ns

Electrical, at every corner and in both modes: no pin over its slew, capacitance or fanout limit. The worst slew
against its limit is an SRAM's ``A_REN`` (0.213 ns of 0.595 ns at slow), the worst load an SRAM's ``A_DOUT[59]``
(11.4 fF of 64 fF), and the worst fanout 8 of 8.

The worst endpoints per class
-----------------------------

``make eco-paths-before`` runs ``make timing-paths`` on this run's slow-corner SPEF with the kit's Liberty at slow
(the ten worst endpoints per capturing clock, and the worst of each class). The second column is sign-off's slack
at the same endpoint. The full reports are ``eco_before_1/paths_func.txt`` and ``eco_before_1/paths_shift.txt``.
The worst of each class in ``func`` at slow:

.. list-table::
   :header-rows: 1

   * - class
     - sign-off's slack
     - endpoint
   * - filter window gather
     - +0.027 ns
     - ``u_filter.window_q[25]`` from stream 4's FIFO read select
   * - drain to the east port
     - +0.107 ns, then +0.144 to +0.160 ns for nine more bits
     - ``u_drain.drain_data[30]`` from ``drain_ready``
   * - crossing bound (``set_max_delay``)
     - +0.321 ns
     - ``u_filter.window_q[40]`` from stream 4's FIFO entries
   * - time loop
     - +0.930 ns
     - ``u_time.correction[21]``
   * - reset recovery
     - +1.013 ns
     - ``u_regs.cfg_busy_sample[4]``
   * - SRAM read
     - +1.780 ns
     - stream 2's ``A_DOUT[3]`` to its capture flip-flop
   * - SRAM write
     - +5.687 ns
     - stream 3's ``A_REN``

The accumulator's add-and-wrap loop has +1.254 ns in sign-off at ``u_time.accumulator[47]`` (+1.311 ns in
``make eco-paths-before``). The drain reaches ``drain_valid`` with +0.569 ns, and the registers reach the ports ``drain_data`` and
``drain_valid`` with +1.619 and +1.871 ns. In ``shift`` every class has over 21 ns.

Two classes lie under the ECO's goal of +0.10 ns or close to it:

- The filter window (+0.027 ns). Stream 4's ``read_select_q[3]`` drives six loads (130 fF), then an
  ``sg13g2_inv_2`` and an ``sg13g2_inv_1`` that drives 151 fF at a 0.78 ns slew, into the FIFO read multiplexer, an
  ``sg13g2_a22oi_1`` that drives 130 fF across SRAM column 0 (1.68 ns at a 1.70 ns slew), an ``sg13g2_nand2_1`` on
  81 fF (1.39 ns) and two inverters to the filter in the west band. The cause is the read-select fan-out and weak
  drivers on long wires.
- The drain gather (+0.107 ns). ``drain_ready`` arrives 5.65 ns into the period and passes seven hold buffers on
  its trunk (0.78 ns at slow) and four more at each ``drain_data`` bit (0.46 ns) before the register. Sign-off's
  hold at fast leaves 0.25 to 0.41 ns of slack at those registers and the router's own timing 0.33 ns or more on
  every ``drain_ready`` endpoint. These buffers came in with 1.0's hold repair on global routes (stage ``7_grt``,
  timed on estimated wires), and on the routed layout they cost setup for hold that is no longer needed.

At fast, hold is worst on ``u_axi.s_axi_rdata[20]`` (+0.064 ns, from ``core_clk``), which no ECO change touches.

What was not run
----------------

Only the timing and electrical groups ran; nothing else of sign-off was judged on this layout with the kit's
library. Power and drop were not run at this revision; the 1.0 figures (``signoff_2``) are on revision 0.1.3.
