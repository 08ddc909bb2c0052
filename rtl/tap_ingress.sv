// Receive front end of one stream. Bytes are registered at the pins, framed by rx_start and the idle gap,
// checked against the FCS and packed into 64-bit words, and each frame leaves as data words and one trailer
// through an asynchronous FIFO to core_clk. The frame logic runs on a gated rx clock one stage behind the pin
// registers, so it knows a cycle ahead when a frame ends and flushes the last word before the trailer.
// A start is taken only 32 or more cycles after the last one taken, and each taken start crosses to the
// core as a Gray frame number.
module tap_ingress #(
  parameter int STREAM = 0,
  parameter int GAP_RESET = 8
) (
  input  logic        rx_clk,
  input  logic        core_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        rx_reset_n,
  input  logic        core_reset_n,

  input  logic [7:0]  rx_data,
  input  logic        rx_valid,
  input  logic        rx_start,
  input  logic        rx_error,

  input  logic        cfg_enable,
  input  logic [7:0]  cfg_gap,
  input  logic [10:0] cfg_offset,
  input  logic        cfg_update,
  output logic        cfg_busy,

  output logic        sof_valid,
  output logic [1:0]  sof_number,

  output logic        fifo_valid,
  output logic [63:0] fifo_data,
  output logic [11:0] fifo_tag,
  input  logic        fifo_pop,

  output logic        hold
);

  // Residue 0xC704DD7B in the bit order of the shift-right register
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc;
    for (int i = 0; i < 8; i++) begin
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    end
    crc_byte = next;
  endfunction

  logic        core_reset_at_rx_n;
  logic        rx_hold_n;
  logic        rx_running_q;
  logic        rx_reset_at_core_n;
  logic        core_hold;

  logic [7:0]  pin_data_q;
  logic        pin_valid_q;
  logic        pin_start_q;
  logic        pin_error_q;
  logic [7:0]  byte_data_q;
  logic        byte_valid_q;
  logic        byte_start_q;
  logic        byte_error_q;
  logic        next_start;
  logic [4:0]  spacing_left_q;
  logic        start_allowed;

  logic        copy_enable;
  logic [7:0]  copy_gap;
  logic [10:0] copy_offset;
  logic        boundary;

  logic        held_q;
  logic        gate_enable;
  logic        frame_clk;

  logic        frame_active_q;
  logic [7:0]  idle_left_q;
  logic [2:0]  lane_q;
  logic        first_q;
  logic [63:0] pack_q;
  logic [31:0] crc_q;
  logic        crc_good_q;
  logic        error_q;
  logic [10:0] window_skip_q;
  logic [3:0]  window_count_q;
  logic [63:0] window_q;
  logic [1:0]  frame_gray_q;

  logic        start_now;
  logic        gap_end;
  logic        end_now;
  logic        active_next;
  logic        byte_now;
  logic [2:0]  lane;
  logic [2:0]  lane_next;
  logic [7:0]  idle_left_next;
  logic        gap_end_next;
  logic        end_next;
  logic [63:0] pack_next;
  logic [31:0] crc_next;
  logic [1:0]  frame_number;
  logic [1:0]  frame_number_next;
  logic [10:0] skip;
  logic        skip_done;
  logic [3:0]  count;
  logic        window_take;

  logic        word_due;
  logic        gap_final;
  logic        forced_word;
  logic        forced_trailer;
  logic        held_word;
  logic        held_trailer;
  logic        word_pending_q;
  logic        trailer_pending_q;
  logic        fifo_full;
  logic        word_write;
  logic        trailer_write;
  logic        trailer_select;
  logic [11:0] word_tag;
  logic [11:0] trailer_tag;
  logic        fifo_write;
  logic [75:0] fifo_write_data;

  logic [1:0]  frame_gray_at_core;
  logic [1:0]  frame_seen_q;
  logic        sof_valid_q;
  logic [1:0]  sof_number_q;

  // Reset bridges
  tap_reset_sync u_core_reset_bridge (
    .clk         (rx_clk),
    .reset_in_n  (core_reset_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_at_rx_n)
  );

  assign rx_hold_n = rx_reset_n & core_reset_at_rx_n;

  // The rx reset reaches the core through a flop, so the reset net drives reset pins only
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      rx_running_q <= 1'b0;
    end else begin
      rx_running_q <= 1'b1;
    end
  end

  tap_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_rx_reset_bridge (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (rx_running_q),
    .q       (rx_reset_at_core_n)
  );

  assign core_hold = ~rx_reset_at_core_n;
  assign hold = core_hold;

  // Pin registers and the byte stage
  always_ff @(posedge rx_clk or negedge rx_reset_n) begin
    if (!rx_reset_n) begin
      pin_data_q <= 8'h00;
      pin_valid_q <= 1'b0;
      pin_start_q <= 1'b0;
      pin_error_q <= 1'b0;
      byte_data_q <= 8'h00;
      byte_valid_q <= 1'b0;
      byte_start_q <= 1'b0;
      byte_error_q <= 1'b0;
    end else begin
      pin_data_q <= rx_data;
      pin_valid_q <= rx_valid;
      pin_start_q <= rx_start;
      pin_error_q <= rx_error;
      byte_data_q <= pin_data_q;
      byte_valid_q <= pin_valid_q;
      byte_start_q <= next_start;
      byte_error_q <= pin_valid_q & pin_error_q;
    end
  end

  assign next_start = pin_valid_q & pin_start_q & start_allowed;

  // Start spacing
  // While a taken start is in the byte stage, start_now refuses the pin byte behind it, and the count then
  // refuses the next 30. A refused start is an ordinary byte inside a frame and is discarded between frames.
  assign start_allowed = ~start_now & (spacing_left_q == 5'd0);

  always_ff @(posedge rx_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      spacing_left_q <= 5'd0;
    end else if (start_now) begin
      spacing_left_q <= 5'd30;
    end else if (spacing_left_q != 5'd0) begin
      spacing_left_q <= spacing_left_q - 5'd1;
    end
  end

  // Settings
  // A copy may load while the stream is idle and the byte stage holds no start, or when the next byte
  // is a start, since every byte after that belongs to a new frame.
  assign boundary = next_start | (~frame_active_q & ~byte_start_q);

  tap_settings_cdc #(
    .GAP_RESET    (GAP_RESET),
    .OFFSET_RESET (12)
  ) u_settings (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .core_hold    (core_hold),
    .cfg_enable   (cfg_enable),
    .cfg_gap      (cfg_gap),
    .cfg_offset   (cfg_offset),
    .cfg_update   (cfg_update),
    .cfg_busy     (cfg_busy),
    .rx_clk       (rx_clk),
    .rx_reset_n   (rx_reset_n),
    .rx_hold_n    (rx_hold_n),
    .boundary     (boundary),
    .copy_enable  (copy_enable),
    .copy_gap     (copy_gap),
    .copy_offset  (copy_offset)
  );

  // Frame clock
  // The copied enable only changes at a boundary, so the gate opens and closes between frames. The gate
  // is also open during a hold, so the frame flops take their reset values from a clock edge when
  // simulation starts with the reset already low.
  always_ff @(posedge rx_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      held_q <= 1'b1;
    end else begin
      held_q <= 1'b0;
    end
  end

  assign gate_enable = copy_enable | frame_active_q | held_q | word_pending_q | trailer_pending_q;

  tap_clock_gate u_clock_gate (
    .clk       (rx_clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  // Frame start and end
  // The idle count runs down from the gap after each byte. An idle cycle that finds it at zero is
  // the one that exceeds the gap and ends the frame.
  assign start_now = byte_start_q & copy_enable;
  assign gap_end = ~byte_valid_q & (idle_left_q == 8'd0);
  assign end_now = frame_active_q & (byte_start_q | gap_end);
  assign active_next = start_now | (frame_active_q & ~end_now);
  assign byte_now = byte_valid_q & (start_now | (frame_active_q & ~byte_start_q));

  assign lane = start_now ? 3'd0 : lane_q;
  assign lane_next = byte_now ? lane + 3'd1 : lane_q;
  assign idle_left_next = byte_valid_q ? copy_gap : idle_left_q - 8'd1;

  // End of frame one cycle ahead, from the pin stage
  assign gap_end_next = ~pin_valid_q & (byte_valid_q ? (copy_gap == 8'd0) : (idle_left_q == 8'd1));
  assign end_next = active_next & (next_start | gap_end_next);

  always_ff @(posedge frame_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      frame_active_q <= 1'b0;
      idle_left_q <= 8'd0;
      lane_q <= 3'd0;
      first_q <= 1'b0;
    end else begin
      frame_active_q <= active_next;
      idle_left_q <= active_next ? idle_left_next : 8'd0;
      lane_q <= lane_next;
      first_q <= (start_now | first_q) & ~word_write;
    end
  end

  // Byte packing
  // A byte in lane 0 clears the other lanes, so a partial word leaves with zero upper bytes.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (byte_now && lane == k[2:0]) begin
        pack_next[8*k +: 8] = byte_data_q;
      end else if (byte_now && lane == 3'd0) begin
        pack_next[8*k +: 8] = 8'h00;
      end else begin
        pack_next[8*k +: 8] = pack_q[8*k +: 8];
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      pack_q <= 64'd0;
    end else begin
      pack_q <= pack_next;
    end
  end

  // FCS check and receive error
  assign crc_next = crc_byte(start_now ? 32'hFFFFFFFF : crc_q, byte_data_q);

  always_ff @(posedge frame_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      crc_q <= 32'hFFFFFFFF;
      crc_good_q <= 1'b0;
      error_q <= 1'b0;
    end else if (byte_now) begin
      crc_q <= crc_next;
      crc_good_q <= crc_next == CRC_RESIDUE;
      error_q <= (error_q & ~start_now) | byte_error_q;
    end
  end

  // Filter window
  assign skip = start_now ? copy_offset : window_skip_q;
  assign skip_done = start_now ? (copy_offset == 11'd0) : (window_skip_q == 11'd0);
  assign count = start_now ? 4'd0 : window_count_q;
  assign window_take = byte_now & skip_done & ~count[3];

  always_ff @(posedge frame_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      window_skip_q <= 11'd0;
      window_count_q <= 4'd0;
    end else if (byte_now) begin
      window_skip_q <= skip_done ? 11'd0 : skip - 11'd1;
      window_count_q <= count + {3'd0, window_take};
    end
  end

  always_ff @(posedge frame_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      window_q <= 64'd0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (window_take && count[2:0] == k[2:0]) begin
          window_q[8*k +: 8] <= byte_data_q;
        end else if (start_now) begin
          window_q[8*k +: 8] <= 8'h00;
        end
      end
    end
  end

  // Frame number
  // Only a core reset clears the number and the FIFO pointers, so an rx reset alone never makes
  // them jump. The core side is held and flushed meanwhile.
  assign frame_number = {frame_gray_q[1], frame_gray_q[1] ^ frame_gray_q[0]};
  assign frame_number_next = frame_number + 2'd1;

  always_ff @(posedge frame_clk or negedge core_reset_at_rx_n) begin
    if (!core_reset_at_rx_n) begin
      frame_gray_q <= 2'b00;
    end else if (start_now) begin
      frame_gray_q <= frame_number_next ^ (frame_number_next >> 1);
    end
  end

  // FIFO words
  // The last word and the trailer of a frame that ends by the gap wait while the FIFO is full, or while the
  // edge carries the trailer of the frame that a start cut, and the frame flops hold them until the next
  // taken start. The FIFO is only full at the end of a short frame that closely follows the end of the one
  // before, so the wait ends well before the next start, 32 edges after this frame's own. Every other
  // entry is written on its own edge.
  assign word_due = active_next & ((byte_now & lane == 3'd7) | (end_next & lane_next != 3'd0));
  assign gap_final = end_next & ~next_start;
  assign forced_word = word_due & ~gap_final;
  assign forced_trailer = end_now & byte_start_q;
  assign held_word = word_pending_q | (word_due & gap_final);
  assign held_trailer = trailer_pending_q | (end_now & ~byte_start_q);

  assign word_write = forced_word | (held_word & ~forced_trailer & ~fifo_full);
  assign trailer_write = forced_trailer | (held_trailer & ~held_word & ~fifo_full);

  always_ff @(posedge frame_clk or negedge rx_hold_n) begin
    if (!rx_hold_n) begin
      word_pending_q <= 1'b0;
      trailer_pending_q <= 1'b0;
    end else begin
      word_pending_q <= held_word & ~word_write;
      trailer_pending_q <= held_trailer & ~trailer_write;
    end
  end

  assign word_tag = {2'b01, first_q | start_now, start_now ? frame_number_next : frame_number,
                     lane_next - 3'd1, 4'b0000};
  assign trailer_tag = {2'b10, 1'b0, frame_number, window_count_q, byte_start_q, error_q, ~crc_good_q};

  // The data select uses only the frame flops, to keep the start and full decisions off the 76 selects
  assign trailer_select = forced_trailer | ((end_now | trailer_pending_q) & ~word_pending_q);
  assign fifo_write = word_write | trailer_write;
  assign fifo_write_data = trailer_select ? {trailer_tag, window_q} : {word_tag, pack_next};

  tap_async_fifo #(
    .WIDTH (76)
  ) u_fifo (
    .write_clk     (frame_clk),
    .write_reset_n (core_reset_at_rx_n),
    .write         (fifo_write),
    .write_data    (fifo_write_data),
    .read_clk      (core_clk),
    .read_reset_n  (core_reset_n),
    .flush         (core_hold),
    .read_valid    (fifo_valid),
    .read_data     ({fifo_tag, fifo_data}),
    .read_pop      (fifo_pop),
    .write_full    (fifo_full)
  );

  // Start of frame at the core
  // The last-seen copy keeps loading during a hold, so no event appears when the hold ends.
  tap_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_frame_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (frame_gray_q),
    .q       (frame_gray_at_core)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      frame_seen_q <= 2'b00;
      sof_valid_q <= 1'b0;
      sof_number_q <= 2'b00;
    end else begin
      frame_seen_q <= frame_gray_at_core;
      sof_valid_q <= ~core_hold & (frame_gray_at_core != frame_seen_q);
      sof_number_q <= {frame_gray_at_core[1], frame_gray_at_core[1] ^ frame_gray_at_core[0]};
    end
  end

  assign sof_valid = sof_valid_q;
  assign sof_number = sof_number_q;

  // FIFO write checks
  // They wait until the hold has been seen low at a frame clock edge, because a random start leaves the reset
  // synchronizers released for the first edges. The flag is written only in an assertion's pass action, so
  // synthesis drops it with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge frame_clk) 1'b1) begin if (!$sampled(rx_hold_n)) reset_seen = 1'b1; end

  a_one_entry: assert property (@(posedge frame_clk) disable iff (!rx_hold_n || !reset_seen)
    fifo_write |-> (trailer_write != word_write) && (trailer_select == trailer_write))
    else $error("stream %0d: data word and trailer on one edge, or the wrong one selected", STREAM);

  a_held_start: assert property (@(posedge frame_clk) disable iff (!rx_hold_n || !reset_seen)
    start_now |-> !word_pending_q && !trailer_pending_q)
    else $error("stream %0d: frame start with entries of the last frame waiting", STREAM);

endmodule
