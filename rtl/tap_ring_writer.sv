// Ring writer of one stream. Frame words from the ingress go into the stream's SRAM behind two reserved header
// words, and the header is written and the record committed once the filter has decided. A frame that finds no room
// or grows past 2040 bytes is rewound and dropped whole. The read side, on the ungated clock, holds the oldest
// committed header for the drain, sends the record when the drain takes it and then loads the next header.
module tap_ring_writer #(
  parameter int STREAM = 0
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        enable,

  input  logic        hold,
  input  logic        sof_valid,
  input  logic [1:0]  sof_number,

  input  logic        fifo_valid,
  input  logic [63:0] fifo_data,
  input  logic [11:0] fifo_tag,
  output logic        fifo_pop,

  input  logic [47:0] stamp_sec,
  input  logic [29:0] stamp_ns,

  output logic        filt_req_valid,
  output logic [63:0] filt_req_window,
  output logic [3:0]  filt_req_count,
  input  logic        filt_dec_valid,
  input  logic [3:0]  filt_dec_rule,

  output logic        count_frame,
  output logic        count_drop,
  output logic        count_fcs,

  // drain side, ungated core_clk
  output logic        head_valid,
  output logic        head_pending,
  output logic [47:0] head_sec,
  output logic [29:0] head_ns,
  output logic [7:0]  head_words,
  input  logic        take,
  input  logic        read_request,
  output logic        read_done,
  output logic        emit_valid,
  output logic        emit_first,
  output logic        emit_last,
  output logic [63:0] emit_data
);

  localparam logic [2:0] STREAM_NUMBER = 3'(STREAM);

  // Read kinds along the SRAM pipeline
  localparam logic [1:0] KIND_NONE    = 2'd0;
  localparam logic [1:0] KIND_DATA    = 2'd1;
  localparam logic [1:0] KIND_HEADER0 = 2'd2;
  localparam logic [1:0] KIND_HEADER1 = 2'd3;

  // Ring pointers carry a lap bit above the 9-bit address.
  logic [9:0]  commit_ptr;
  logic [9:0]  write_ptr;
  logic [9:0]  release_ptr;
  logic [9:0]  header_ptr;
  logic [9:0]  data_ptr;

  logic        write_busy;
  logic        write_clk;

  logic        write_now;
  logic [8:0]  write_addr;
  logic [63:0] write_data;
  logic        commit_now;

  // Write clock
  tap_clock_gate u_write_gate (
    .clk       (core_clk),
    .enable    (enable | write_busy),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  // Write side
  logic        in_frame;
  logic        discard;
  logic [1:0]  frame_number;
  logic [10:0] frame_bytes;
  logic [7:0]  frame_words;
  logic        request;
  logic        request_dead;
  logic [2:0]  drops_owed;
  logic        count_frame_q;
  logic        count_fcs_q;

  logic [1:0]  stamp_valid;
  logic [1:0]  stamp_number [2];
  logic [47:0] stamp_sec_q [2];
  logic [29:0] stamp_ns_q [2];

  // Ingress tag fields
  logic        tag_data;
  logic        tag_trailer;
  logic        tag_first;
  logic [3:0]  word_bytes;
  logic [2:0]  trailer_flags;

  assign tag_data      = fifo_tag[11:10] == 2'b01;
  assign tag_trailer   = fifo_tag[11:10] == 2'b10;
  assign tag_first     = fifo_tag[9];
  assign word_bytes    = {1'b0, fifo_tag[6:4]} + 4'd1;
  assign trailer_flags = fifo_tag[2:0];

  // Room and length
  logic        room;
  logic        frame_full;
  logic [9:0]  frame_base;

  assign room       = (write_ptr - release_ptr) < 10'd512;
  assign frame_full = frame_words == 8'd255;
  assign frame_base = commit_ptr + 10'd2;

  // FIFO head decode
  // A trailer also waits for its frame's timestamp. The start of a short frame that ends by a gap of 0 or 1
  // can cross a cycle after its trailer, and the header or a drop would otherwise take the stamp slot early.
  logic stamped;
  logic live;
  logic word_start;
  logic word_write;
  logic word_overflow;
  logic trailer_open;
  logic trailer_drop;
  logic trailer_stray;

  assign live          = fifo_valid & ~hold;
  assign word_start    = live & tag_data & tag_first;
  assign word_write    = live & tag_data & (tag_first ? room : (in_frame & ~discard & room & ~frame_full));
  assign word_overflow = live & tag_data & ~tag_first & in_frame & ~discard & ~(room & ~frame_full);
  assign stamped       = stamp_valid[frame_number[0]];
  assign trailer_drop  = live & tag_trailer & discard & stamped;
  assign trailer_stray = live & tag_trailer & ~in_frame;
  assign trailer_open  = live & tag_trailer & in_frame & ~discard & ~request & stamped;
  assign commit_now    = live & tag_trailer & in_frame & ~discard & request & ~request_dead & filt_dec_valid;

  // Every entry but a waiting trailer leaves at once. Tags of no defined kind are discarded too.
  assign fifo_pop = live & (~tag_trailer | trailer_drop | trailer_stray | commit_now);

  // Header words
  logic [47:0] frame_sec;
  logic [29:0] frame_ns;
  logic [63:0] header0;
  logic [63:0] header1;

  assign frame_sec = stamp_sec_q[frame_number[0]];
  assign frame_ns  = stamp_ns_q[frame_number[0]];
  assign header0   = {frame_sec[31:0], 2'b00, frame_ns};
  assign header1   = {frame_sec[47:32], 5'b0, frame_bytes, 5'b0, STREAM_NUMBER, 4'b0, filt_dec_rule, 13'b0,
                      trailer_flags};

  // SRAM write request
  assign write_now  = word_write | trailer_open | commit_now;
  assign write_addr = trailer_open ? commit_ptr[8:0] : (commit_now ? commit_ptr[8:0] + 9'd1 : write_ptr[8:0]);
  assign write_data = trailer_open ? header0 : (commit_now ? header1 : fifo_data);

  // Filter request, held with the trailer at the FIFO head
  assign filt_req_valid  = request;
  assign filt_req_window = fifo_data;
  assign filt_req_count  = fifo_tag[6:3];

  // Frame state
  always_ff @(posedge write_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      commit_ptr   <= '0;
      write_ptr    <= 10'd2;
      in_frame     <= 1'b0;
      discard      <= 1'b0;
      frame_number <= '0;
      frame_bytes  <= '0;
      frame_words  <= '0;
    end else if (hold) begin
      write_ptr <= frame_base;
      in_frame  <= 1'b0;
      discard   <= 1'b0;
    end else begin
      if (word_start) begin
        frame_number <= fifo_tag[8:7];
        in_frame     <= 1'b1;
        discard      <= ~room;
      end

      if (word_write) begin
        write_ptr   <= write_ptr + 10'd1;
        frame_bytes <= (tag_first ? 11'd0 : frame_bytes) + 11'(word_bytes);
        frame_words <= (tag_first ? 8'd0 : frame_words) + 8'd1;
      end

      // Rewind to the frame start and skip the rest of the frame
      if (word_overflow) begin
        write_ptr <= frame_base;
        discard   <= 1'b1;
      end

      if (trailer_drop) begin
        in_frame <= 1'b0;
        discard  <= 1'b0;
      end

      if (commit_now) begin
        commit_ptr <= write_ptr;
        write_ptr  <= write_ptr + 10'd2;
        in_frame   <= 1'b0;
      end
    end
  end

  // Filter handshake. A request cut by hold still waits for its decision, which is then ignored.
  always_ff @(posedge write_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      request      <= 1'b0;
      request_dead <= 1'b0;
    end else begin
      request      <= filt_dec_valid ? 1'b0 : (request | trailer_open);
      request_dead <= request & ~filt_dec_valid & (request_dead | hold);
    end
  end

  // Timestamp queue, one entry per frame number parity
  logic [1:0] stamp_push;
  logic [1:0] stamp_pop;

  assign stamp_push = (sof_valid & ~hold) ? (2'b01 << sof_number[0]) : 2'b00;
  assign stamp_pop  = (trailer_drop | commit_now) ? (2'b01 << frame_number[0]) : 2'b00;

  always_ff @(posedge write_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stamp_valid <= '0;
    end else if (hold) begin
      stamp_valid <= '0;
    end else begin
      stamp_valid <= (stamp_valid & ~stamp_pop) | stamp_push;
    end
  end

  // stamp_number and bit 1 of the frame numbers are read only by a_stamp_number
  always_ff @(posedge write_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (stamp_push[i]) begin
        stamp_number[i] <= sof_number;
        stamp_sec_q[i]  <= stamp_sec;
        stamp_ns_q[i]   <= stamp_ns;
      end
    end
  end

  // Counter pulses. A hold can cut up to three frames at once, those of both queued stamps and a frame whose stamp
  // never came, so drops are counted out one a cycle.
  logic       unstamped;
  logic [1:0] hold_drops;
  logic [2:0] new_drops;

  assign unstamped  = in_frame & ~stamped;
  assign hold_drops = 2'(stamp_valid[0]) + 2'(stamp_valid[1]) + 2'(unstamped);
  assign new_drops  = hold ? 3'(hold_drops) : 3'(trailer_drop);

  always_ff @(posedge write_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drops_owed    <= '0;
      count_frame_q <= 1'b0;
      count_fcs_q   <= 1'b0;
    end else begin
      drops_owed    <= drops_owed + new_drops - 3'(drops_owed != 3'd0);
      count_frame_q <= commit_now;
      count_fcs_q   <= (commit_now | trailer_drop) & trailer_flags[0];
    end
  end

  assign count_frame = count_frame_q;
  assign count_fcs   = count_fcs_q;
  assign count_drop  = drops_owed != 3'd0;

  // The gate stays open while anything of a frame, a counter pulse or an ingress event is pending, and during a
  // hold, which sets write_ptr to the frame base. A run that starts with the reset already low sees no falling
  // edge, and these flops then take their reset values only from a clock edge.
  assign write_busy = in_frame | request | (|stamp_valid) | (drops_owed != 3'd0) | count_frame_q | count_fcs_q
                    | fifo_valid | sof_valid | hold;

  // Read side
  logic        entry_valid;
  logic [47:0] entry_sec;
  logic [29:0] entry_ns;
  logic [10:0] entry_bytes;
  logic [3:0]  entry_rule;
  logic [2:0]  entry_flags;
  logic [7:0]  entry_words;
  logic [9:0]  entry_start;

  logic [1:0]  header_state;
  logic [7:0]  data_left;
  logic [3:0]  read_credit;
  logic        emit_header0;
  logic        emit_header1;
  logic        read_done_q;

  localparam logic [1:0] HEADER_IDLE   = 2'd0;
  localparam logic [1:0] HEADER_SECOND = 2'd1;
  localparam logic [1:0] HEADER_WAIT   = 2'd2;

  // SRAM pipeline
  logic        sram_enable;
  logic        sram_write;
  logic [8:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [63:0] capture;
  logic [1:0]  kind_addr;
  logic [1:0]  kind_read;
  logic [1:0]  kind_capture;
  logic        last_addr;
  logic        last_read;
  logic        last_capture;

  // A commit goes straight into the head register when the ring holds no older unloaded record and the register
  // is neither full nor being sent, which is what keeps the idle drain within its latency.
  logic entry_free;
  logic bypass;

  assign entry_free = ~entry_valid & ~take & ~emit_header0;
  assign bypass     = commit_now & entry_free & (header_ptr == commit_ptr);

  // Port arbitration. Writes go first, then header loads, so that a ring with more records is soon ready for the
  // next choice, then data reads.
  logic        header_first;
  logic        header_second;
  logic        data_read;
  logic [9:0]  data_ptr_next;
  logic [7:0]  data_left_next;
  logic [3:0]  read_credit_next;

  assign header_first  = ~write_now & (header_state == HEADER_IDLE) & (~entry_valid | take)
                       & (header_ptr != commit_ptr);
  assign header_second = ~write_now & (header_state == HEADER_SECOND);

  assign data_ptr_next    = take ? entry_start : data_ptr;
  assign data_left_next   = take ? entry_words : data_left;
  assign read_credit_next = read_credit + 4'(take) + 4'(read_request);

  assign data_read = ~write_now & ~header_first & ~header_second & (read_credit_next != 4'd0)
                   & (data_left_next != 8'd0);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
      kind_addr   <= KIND_NONE;
      last_addr   <= 1'b0;
    end else begin
      sram_enable <= write_now | header_first | header_second | data_read;
      sram_write  <= write_now;
      kind_addr   <= header_first ? KIND_HEADER0 : (header_second ? KIND_HEADER1 :
                                                   (data_read ? KIND_DATA : KIND_NONE));
      last_addr   <= data_read & (data_left_next == 8'd1);
    end
  end

  always_ff @(posedge core_clk) begin
    sram_wdata <= write_data;
    if (write_now) begin
      sram_addr <= write_addr;
    end else if (header_first) begin
      sram_addr <= header_ptr[8:0];
    end else if (header_second) begin
      sram_addr <= header_ptr[8:0] + 9'd1;
    end else begin
      sram_addr <= data_ptr_next[8:0];
    end
  end

  tap_sram_512x64 u_sram (
    .clk   (core_clk),
    .enable(sram_enable),
    .write (sram_write),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // Capture flip-flops on the macro outputs, with nothing in between
  always_ff @(posedge core_clk) begin
    capture <= sram_rdata;
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      kind_read    <= KIND_NONE;
      kind_capture <= KIND_NONE;
      last_read    <= 1'b0;
      last_capture <= 1'b0;
    end else begin
      kind_read    <= kind_addr;
      kind_capture <= kind_read;
      last_read    <= last_addr;
      last_capture <= last_read;
    end
  end

  // Data reads of the record being sent. The grant comes late, behind the write decision, so it only picks
  // between counts that are formed beforehand.
  logic [9:0] data_ptr_step;
  logic [7:0] data_left_step;
  logic [3:0] read_credit_step;

  assign data_ptr_step    = data_ptr_next + 10'd1;
  assign data_left_step   = data_left_next - 8'd1;
  assign read_credit_step = read_credit_next - 4'd1;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      data_ptr    <= '0;
      data_left   <= '0;
      read_credit <= '0;
      read_done_q <= 1'b0;
    end else if (data_read) begin
      data_ptr    <= data_ptr_step;
      data_left   <= data_left_step;
      read_credit <= read_credit_step;
      read_done_q <= data_left_next == 8'd1;
    end else begin
      data_ptr    <= data_ptr_next;
      data_left   <= data_left_next;
      read_credit <= read_credit_next;
      read_done_q <= 1'b0;
    end
  end

  // Header loads from the ring
  logic [10:0] loaded_bytes;
  logic [7:0]  loaded_words;

  assign loaded_bytes = capture[42:32];
  assign loaded_words = loaded_bytes[10:3] + 8'(loaded_bytes[2:0] != 3'd0);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      header_state <= HEADER_IDLE;
      header_ptr   <= '0;
      entry_valid  <= 1'b0;
    end else begin
      if (header_first) begin
        header_state <= HEADER_SECOND;
      end else if (header_second) begin
        header_state <= HEADER_WAIT;
      end else if (kind_capture == KIND_HEADER1) begin
        header_state <= HEADER_IDLE;
      end

      if (bypass) begin
        header_ptr <= write_ptr;
      end else if (kind_capture == KIND_HEADER1) begin
        header_ptr <= header_ptr + 10'd2 + 10'(loaded_words);
      end

      if (take) begin
        entry_valid <= 1'b0;
      end else if (bypass || kind_capture == KIND_HEADER1) begin
        entry_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (bypass) begin
      entry_sec   <= frame_sec;
      entry_ns    <= frame_ns;
      entry_bytes <= frame_bytes;
      entry_rule  <= filt_dec_rule;
      entry_flags <= trailer_flags;
      entry_words <= frame_words;
      entry_start <= frame_base;
    end else if (kind_capture == KIND_HEADER0) begin
      entry_sec[31:0] <= capture[63:32];
      entry_ns        <= capture[29:0];
    end else if (kind_capture == KIND_HEADER1) begin
      entry_sec[47:32] <= capture[63:48];
      entry_bytes      <= loaded_bytes;
      entry_rule       <= capture[19:16];
      entry_flags      <= capture[2:0];
      entry_words      <= loaded_words;
      entry_start      <= header_ptr + 10'd2;
    end
  end

  // Oldest word still needed by the read side. It never moves back, so the write side may see it a cycle late.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      release_ptr <= '0;
    end else if (data_left != 8'd0) begin
      release_ptr <= data_ptr;
    end else if (entry_valid) begin
      release_ptr <= entry_start;
    end else begin
      release_ptr <= header_ptr;
    end
  end

  // Head towards the drain
  assign head_valid   = entry_valid;
  assign head_pending = ~entry_valid & (header_ptr != commit_ptr);
  assign head_sec     = entry_sec;
  assign head_ns      = entry_ns;
  assign head_words   = entry_words;
  assign read_done    = read_done_q;

  // Emission of both header words from the head register, then of the captured data words
  logic [63:0] entry_word0;
  logic [63:0] entry_word1;
  logic        emit_data_word;

  assign entry_word0 = {entry_sec[31:0], 2'b00, entry_ns};
  assign entry_word1 = {entry_sec[47:32], 5'b0, entry_bytes, 5'b0, STREAM_NUMBER, 4'b0, entry_rule, 13'b0,
                        entry_flags};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      emit_header0 <= 1'b0;
      emit_header1 <= 1'b0;
    end else begin
      emit_header0 <= take;
      emit_header1 <= emit_header0;
    end
  end

  // emit_data is zero while emit_valid is low, so the drain gathers with a plain OR.
  assign emit_data_word = kind_capture == KIND_DATA;
  assign emit_valid     = emit_header0 | emit_header1 | emit_data_word;
  assign emit_first     = emit_header0;
  assign emit_last      = emit_data_word & last_capture;
  assign emit_data      = ({64{emit_header0}} & entry_word0) | ({64{emit_header1}} & entry_word1)
                        | ({64{emit_data_word}} & capture);

  // The checks wait until the core reset has been seen low at a clock edge, because a random start leaves the
  // reset synchronizer released for the first edges. The flag is written only in an assertion's pass action, so
  // synthesis drops it with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge core_clk) 1'b1) begin if (!$sampled(core_reset_n)) reset_seen = 1'b1; end

  // Timestamp queue checks
  a_stamp_overflow: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    (|(stamp_push & stamp_valid & ~stamp_pop)) == 1'b0)
    else $error("stream %0d: timestamp queue overflow", STREAM);

  a_stamp_underflow: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    (|(stamp_pop & ~stamp_valid)) == 1'b0)
    else $error("stream %0d: timestamp queue underflow", STREAM);

  // The stamp taken at a commit or drop belongs to the frame's own start.
  a_stamp_number: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    stamp_pop == 2'b00 || stamp_number[frame_number[0]] == frame_number)
    else $error("stream %0d: timestamp of another frame", STREAM);

  // Frame order from the ingress
  a_frame_order: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    !(live & tag_data & (tag_first == in_frame)) && !(live & tag_trailer & in_frame & (fifo_tag[8:7] != frame_number)))
    else $error("stream %0d: FIFO entry out of frame order", STREAM);

  // The drain takes only a loaded head, once the last record's reads are done, and asks for no more words than the
  // record has.
  a_take_valid: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    !take || (entry_valid && data_left == 8'd0 && read_credit == 4'd0))
    else $error("stream %0d: take without a head", STREAM);

  a_read_count: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    {4'd0, read_credit_next} <= data_left_next)
    else $error("stream %0d: more read requests than words", STREAM);

  a_drops_owed: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    4'(drops_owed) + 4'(new_drops) <= 4'd7)
    else $error("stream %0d: drop pulses overflow", STREAM);

endmodule
