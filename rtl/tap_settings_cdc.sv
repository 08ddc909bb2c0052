// Receive settings of one stream, copied from the core registers to the rx side.
// The core side holds a copy and toggles a request; the rx side loads the copy at a frame boundary and
// returns the toggle as acknowledge. A write during a transfer is sent after it, and a reset of either
// side sends the registers again, so the rx copy always ends up equal to them.
module tap_settings_cdc #(
  parameter int GAP_RESET = 8,
  parameter int OFFSET_RESET = 12
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        core_hold,
  input  logic        cfg_enable,
  input  logic [7:0]  cfg_gap,
  input  logic [10:0] cfg_offset,
  input  logic        cfg_update,
  output logic        cfg_busy,

  input  logic        rx_clk,
  input  logic        rx_reset_n,
  input  logic        rx_hold_n,
  input  logic        boundary,
  output logic        copy_enable,
  output logic [7:0]  copy_gap,
  output logic [10:0] copy_offset
);

  logic        want_q;
  logic        request_q;
  logic        acknowledge_at_core;
  logic        in_flight;
  logic        send;
  logic        held_enable_q;
  logic [7:0]  held_gap_q;
  logic [10:0] held_offset_q;

  logic        request_at_rx;
  logic        acknowledge_q;
  logic        load;
  logic        copy_enable_q;
  logic [7:0]  copy_gap_q;
  logic [10:0] copy_offset_q;

  // Core side
  tap_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (acknowledge_q),
    .q       (acknowledge_at_core)
  );

  assign in_flight = request_q != acknowledge_at_core;
  assign send = want_q & ~in_flight & ~core_hold;
  assign cfg_busy = want_q | in_flight;

  // Both toggles restart from zero under a hold, and the copy is sent again once it ends
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      want_q <= 1'b1;
      request_q <= 1'b0;
    end else if (core_hold) begin
      want_q <= 1'b1;
      request_q <= 1'b0;
    end else begin
      want_q <= cfg_update | (want_q & ~send);
      request_q <= request_q ^ send;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      held_enable_q <= 1'b0;
      held_gap_q <= 8'(GAP_RESET);
      held_offset_q <= 11'(OFFSET_RESET);
    end else if (send) begin
      held_enable_q <= cfg_enable;
      held_gap_q <= cfg_gap;
      held_offset_q <= cfg_offset;
    end
  end

  // Rx side
  tap_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk     (rx_clk),
    .reset_n (rx_reset_n),
    .d       (request_q),
    .q       (request_at_rx)
  );

  // The held copy is stable from the request toggle until the acknowledge returns
  assign load = (request_at_rx != acknowledge_q) & boundary;

  always_ff @(posedge rx_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      acknowledge_q <= 1'b0;
      copy_enable_q <= 1'b0;
      copy_gap_q <= 8'(GAP_RESET);
      copy_offset_q <= 11'(OFFSET_RESET);
    end else if (load) begin
      acknowledge_q <= request_at_rx;
      copy_enable_q <= held_enable_q;
      copy_gap_q <= held_gap_q;
      copy_offset_q <= held_offset_q;
    end
  end

  assign copy_enable = copy_enable_q;
  assign copy_gap = copy_gap_q;
  assign copy_offset = copy_offset_q;

endmodule
