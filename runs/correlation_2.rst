correlation_2: the flow's timing against sign-off's on release 1.2
==================================================================

``make correlation`` (``scripts/correlation.mk``) times release 1.2's final DEF in the router on sign-off's own
parasitics of ``lp_try6`` (the layout of ``lowpower_6``, which the clean rebuild repeats) and sets each class's
worst endpoint beside sign-off's, setup at slow and hold at fast, in both modes. It ran twice: with the constraints
read before the parasitics (``CORR_ORDER=sdc-first``, as the 1.0 and 1.1 stages read them) and after them
(``spef-first``). The 1.2 layout stages after the tree read the constraints again on the placement's parasitics,
which brings their reference registers to those of the loaded tree. The tables are in
``correlation_2/correlation_spef_first.txt`` and ``correlation_2/correlation_sdc_first.txt``.

Worst endpoints
---------------

.. list-table::
   :header-rows: 1

   * - mode and check
     - router (spef-first)
     - sign-off
     - endpoint
   * - ``func`` setup at slow
     - +0.720 ns
     - +0.719 ns
     - ``u_filter.window_q[49]`` (crossing bound)
   * - ``func`` hold at fast
     - +0.044 ns
     - +0.044 ns
     - ``u_axi.s_axi_rresp[1]``
   * - ``shift`` setup at slow
     - +22.287 ns
     - +22.283 ns
     - ``gen_stream[7].u_writer.kind_read[1]`` recovery
   * - ``shift`` hold at fast
     - +0.107 ns
     - +0.112 ns
     - ``u_rx_reset.stage1_q`` recovery

Every class's worst endpoint agrees within 5 ps but for the scan class, whose worst is a ``scan_out`` port, and
the ports' classes. 21 of the 65 rows differ by more than 20 ps, all of them from one of two causes:

- Output ports (124 of 124 at setup, up to 0.164 ns worse in the router; 120 at hold, up to 0.078 ns). Both tools
  count from the same reference register, but the router times the reference pin as a capturing clock, with its
  early arrival at setup and the reconvergence credit, where sign-off takes its arrival on the data side. This is
  on the safe side, and no constraint reaches it (``correlation_1``).
- Eight register-to-register hold endpoints at fast, 20 to 34 ps worse in the router, on the falling input of an
  ``sg13g2_a22oi_1`` (six bits of ``u_time.stamp_ns`` among them). ``correlation_1`` traced one to that cell's
  delay alone; its cause inside the two timers was not looked into.

With the constraints read first, input ports read up to 0.050 ns better in the router (176 of 259 at ``func``
setup): the reference register is then picked on an unloaded tree, the fault of ``eco_1``. Reading the constraints
again once the parasitics are in removes it (0 of 259 over 20 ps).

The flow's own parasitics
-------------------------

The table reads both tools on the same SPEF. The flow's stages read their own: ``lowpower_5`` showed the router's
extraction, nominal, 12% under sign-off's slow corner on long wires, which on the filter window path cost 0.79 ns.
The 1.2 stages now price global routes at sign-off's corner factors and the technology LEF's via resistance, so
their setup repair sees that path as sign-off does. After routing the router still extracts at nominal: the flow's
final report (``reports/9_final_timing.txt``) reads ``core_clk`` at +1.067 ns against sign-off's +0.719 ns. That
report is a view of the router's nominal corner, not a sign-off figure.

Not run: the typical corner; the router's own extraction against sign-off's net by net.
