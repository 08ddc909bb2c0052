speed_1: the layout of release 2.1 and its ECO
==============================================

``make speed-final`` in the working tree at ``d2e2a03``: 2.1's synthesis at 8.0 ns, the flow on
``speed_trial_15``'s settings (which it repeats stage for stage), the sign-off run of the routed layout before the
ECO (``build/speed/signoff_before``, timing and electrical only) and the ECO's four stages on the routed database.
The same commands run in the clean rebuild (``signoff_8``).

The patches on 1.3's copies are ``eco/speed/rtl.patch`` (ID and stamp offset), and these two, which change the
expected ID and nothing else. The bench reads the ID from the model's package, so it has no patch of its own.

.. code-block:: diff

   --- a/model/tap_model_pkg.sv
   +++ b/model/tap_model_pkg.sv
   @@ -10,7 +10,7 @@
      localparam longint unsigned NS_PER_SEC = 64'd1_000_000_000;
      localparam longint unsigned SUB_PER_SEC = 64'd1_000_000_000 << 32;
      localparam longint unsigned INCR_RESET = {8'd8, 32'hB21642C8};
   -  localparam bit [31:0] ID_VALUE = 32'h48540002;
   +  localparam bit [31:0] ID_VALUE = 32'h48540003;

   --- a/tests/internal/internal_tb.sv
   +++ b/tests/internal/internal_tb.sv
   @@ -628,7 +628,7 @@
        axi_read(12'h000, data);
   -    expect_value("ID", data, 32'h48540002);
   +    expect_value("ID", data, 32'h48540003);

.. list-table::
   :header-rows: 1

   * - figure
     - criterion
     - before the ECO
     - after the ECO
   * - gcell edges over the adjusted capacity, global route
     - 9
     - 8 before repair, 7 after
     -
   * - setup at slow, global route
     - +0.40 ns
     - +0.410 ns
     -
   * - setup at slow, ``func`` (sign-off's timing before, corner extraction after)
     - +0.10 ns
     - +0.051 ns
     - +0.312 ns
   * - hold at fast, ``func`` and ``shift``
     - 0
     - +0.029 and +0.104 ns
     - +0.047 and +0.042 ns
   * - insertion at slow, ``core_clk``, ``rx_clk``, ``axi_clk`` (2.0: 1.807, 1.528, 1.744)
     - 50 ps
     - 1.902, 1.433, 1.789 ns
     - 1.862, 1.532, 1.789 ns (the ECO's timing on sign-off's parasitics)
   * - capture window's late edge at slow (G1)
     - 1.39 ns
     - 1.617 to 1.833 ns
     - 0.886 to 1.096 ns
   * - densest band after placement, on the final layout
     - 68% (ingress), 72%
     - 67.8% (west)
     - 71.6% (west)
   * - hold buffers
     - 8%
     -
     - 6,735, 4.67% of the cell area

The ECO's setup stage resized two inverters on the drain's arbitration (``u_drain.take``, +0.051 ns) and then
did two things that 2.1 adds (``eco_setup.txt``). The 16 first stages of the frame-number synchronizers took the
net of ``frame_gray_q``: the hold buffers that the flow's shift-mode repair had put on that net for the scan hop
beside them also delayed the functional branch by 0.7 to 0.9 ns, and 103 buffers were left without a load and
taken out. And the buffers at the clock ports took the size whose timing on sign-off's parasitics came nearest to
2.0's insertion at slow: ``core_clk``'s buffer went from buf_4 to buf_8 (1.862 ns, the nearest of the four sizes,
55 ps over), ``rx_clk``, 95 ps short, got a buf_16 at its port (1.532 ns), and ``axi_clk``'s ten buf_4 stayed. The
hold stage added 39 buffers. Shift hold on the synchronizer paths stays at +0.042 ns at fast.

``5_place.png`` and ``final.png`` are the layout after placement and the final layout; ``final_corner_timing.txt``
is the corner extraction by mode and corner after the ECO, ``capture_window.txt`` the window by stream and corner
(``make speed-capture-window`` on that extraction), ``eco_setup.txt`` the ECO's setup stage, and the density and
overflow files the checks' lines.

The core_clk figure is 5 ps beyond the 50 ps at slow on the ECO's timing; sign-off's own figure decides
(``signoff_8``). The trees of equal settings came out up to 110 ps apart from one floorplan to the next
(``speed_trial_10`` to ``speed_trial_15``), and buf_8 is the fastest buffer at the port that keeps its delay.
