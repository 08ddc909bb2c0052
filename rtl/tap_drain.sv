// Drain merger. The eight head timestamps are compared in two registered stages every cycle, and the oldest head
// is taken as soon as the record before it has issued its last SRAM read, so that the next record follows without
// a gap. The chosen writer sends its two header words and then the data words that the drain asks for, through a
// two-stage OR gather. A credit count keeps every word in flight within the output buffer at the east edge, where
// drain_ready only steers the port registers and the buffer pointers.
module tap_drain (
  input  logic         core_clk,
  input  logic         core_reset_n,

  // from the eight ring writers, stream s in slice s
  input  logic [7:0]   head_valid,
  input  logic [7:0]   head_pending,
  input  logic [383:0] head_sec,
  input  logic [239:0] head_ns,
  input  logic [63:0]  head_words,
  output logic [7:0]   take,
  output logic [7:0]   read_request,
  input  logic [7:0]   read_done,
  input  logic [7:0]   emit_valid,
  input  logic [7:0]   emit_first,
  input  logic [7:0]   emit_last,
  input  logic [511:0] emit_data,

  output logic [63:0]  drain_data,
  output logic         drain_valid,
  output logic         drain_first,
  output logic         drain_last,
  input  logic         drain_ready
);

  // Credits cover the eight cycles from a request to the return of its credit after the word has left the port.
  localparam int CREDITS = 8;
  localparam int DEPTH   = CREDITS - 1;

  // Arbitration keys
  logic [77:0] head_key [8];

  for (genvar s = 0; s < 8; s++) begin : g_key
    assign head_key[s] = {head_sec[48*s +: 48], head_ns[30*s +: 30]};
  end

  // Stage 1 within each pair of streams, the lower stream winning a tie
  logic [3:0]  pair_odd_next;
  logic [3:0]  pair_valid;
  logic [3:0]  pair_odd;
  logic [77:0] pair_key [4];
  logic        pending_any;

  for (genvar p = 0; p < 4; p++) begin : g_pair
    assign pair_odd_next[p] = head_valid[2*p+1] & (~head_valid[2*p] | (head_key[2*p+1] < head_key[2*p]));
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pair_valid  <= '0;
      pair_odd    <= '0;
      pending_any <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_valid[p] <= head_valid[2*p] | head_valid[2*p+1];
      end
      pair_odd    <= pair_odd_next;
      pending_any <= |head_pending;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < 4; p++) begin
      pair_key[p] <= pair_odd_next[p] ? head_key[2*p+1] : head_key[2*p];
    end
  end

  // Stage 2 between the pair winners, all against all, so that only one compare lies on the path
  logic [3:0] later_older [4];
  logic [3:0] pair_win;
  logic [7:0] winner;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        later_older[p][q] = (q > p) && (pair_key[q] < pair_key[p]);
      end
    end

    for (int p = 0; p < 4; p++) begin
      pair_win[p] = pair_valid[p];
      for (int q = 0; q < 4; q++) begin
        if (q > p) begin
          pair_win[p] = pair_win[p] & ~(pair_valid[q] & later_older[p][q]);
        end else if (q < p) begin
          pair_win[p] = pair_win[p] & ~(pair_valid[q] & ~later_older[q][p]);
        end
      end
    end

    for (int p = 0; p < 4; p++) begin
      winner[2*p]   = pair_win[p] & ~pair_odd[p];
      winner[2*p+1] = pair_win[p] & pair_odd[p];
    end
  end

  // Take and read requests
  logic [7:0] active;
  logic       reading;
  logic       taken_before;
  logic [7:0] read_done_q;
  logic [7:0] read_left;
  logic [3:0] owed;
  logic       returned;

  // A new choice waits two cycles after a take, until the head registers show it, and while any ring still loads
  // a committed header, which might be older than every head shown.
  logic       stale;
  logic       done_now;
  logic       can_take;
  logic [3:0] credits_free;
  logic       fire;

  assign stale        = (|take) | taken_before;
  assign done_now     = |(read_done_q & active);
  assign can_take     = ~reading | done_now;
  assign credits_free = 4'(CREDITS) - owed + 4'(returned);
  assign fire         = (|winner) & ~pending_any & ~stale & can_take & (credits_free >= 4'd3);

  // A take brings both header words and the first data word. The others are asked for one by one.
  logic [7:0] taken_words;
  logic [7:0] remaining;
  logic       issue;

  always_comb begin
    taken_words = '0;
    for (int s = 0; s < 8; s++) begin
      taken_words = taken_words | (head_words[8*s +: 8] & {8{take[s]}});
    end
  end

  assign remaining = (|take) ? taken_words - 8'd1 : read_left;
  assign issue     = (remaining != 8'd0) & (credits_free != 4'd0);

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      take         <= '0;
      taken_before <= 1'b0;
      active       <= '0;
      reading      <= 1'b0;
      read_done_q  <= '0;
      read_left    <= '0;
      read_request <= '0;
      owed         <= '0;
      returned     <= 1'b0;
    end else begin
      take         <= winner & {8{fire}};
      taken_before <= |take;
      if (fire) begin
        active <= winner;
      end
      reading      <= fire | (reading & ~done_now);
      read_done_q  <= read_done;
      read_left    <= remaining - 8'(issue);
      read_request <= active & {8{issue}};
      owed         <= owed + (fire ? 4'd3 : 4'd0) + 4'(issue) - 4'(returned);
      returned     <= drain_valid & drain_ready;
    end
  end

  // Gather, stage 1 within each column of four macros and stage 2 between the columns. A writer drives zeros while
  // it sends nothing, so an OR does.
  logic [1:0]  column_valid;
  logic [1:0]  column_first;
  logic [1:0]  column_last;
  logic [63:0] column_data [2];
  logic        gather_valid;
  logic        gather_first;
  logic        gather_last;
  logic [63:0] gather_data;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      column_valid <= '0;
      column_first <= '0;
      column_last  <= '0;
      gather_valid <= 1'b0;
      gather_first <= 1'b0;
      gather_last  <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        column_valid[c] <= |emit_valid[4*c +: 4];
        column_first[c] <= |emit_first[4*c +: 4];
        column_last[c]  <= |emit_last[4*c +: 4];
      end
      gather_valid <= |column_valid;
      gather_first <= |column_first;
      gather_last  <= |column_last;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int c = 0; c < 2; c++) begin
      column_data[c] <= emit_data[256*c +: 64] | emit_data[256*c+64 +: 64] | emit_data[256*c+128 +: 64]
                      | emit_data[256*c+192 +: 64];
    end
    gather_data <= column_data[0] | column_data[1];
  end

  // Output buffer
  logic [65:0]      buffer [DEPTH];
  logic [DEPTH-1:0] buffer_write;
  logic [DEPTH-1:0] buffer_read;
  logic [2:0]       buffer_count;
  logic [65:0]      buffer_head;
  logic             buffer_empty;
  logic             buffer_filled;
  logic             stalled;

  assign buffer_empty  = buffer_count == 3'd0;
  assign buffer_filled = ~buffer_empty;

  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      buffer_head = buffer_head | (buffer[i] & {66{buffer_read[i]}});
    end
  end

  // The word is stored at the write pointer whether or not it passes straight to the port registers.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (gather_valid && buffer_write[i]) begin
        buffer[i] <= {gather_first, gather_last, gather_data};
      end
    end
  end

  // Both outcomes are formed from registers, and drain_ready only picks one in front of the flip-flops, since it
  // arrives late in the cycle.
  logic             moving_push;
  logic [2:0]       moving_count;
  logic [2:0]       stalled_count;
  logic [DEPTH-1:0] write_turned;
  logic [DEPTH-1:0] read_turned;

  assign stalled       = drain_valid & ~drain_ready;
  assign moving_push   = gather_valid & buffer_filled;
  assign moving_count  = buffer_count + 3'(moving_push) - 3'(buffer_filled);
  assign stalled_count = buffer_count + 3'(gather_valid);
  assign write_turned  = {buffer_write[DEPTH-2:0], buffer_write[DEPTH-1]};
  assign read_turned   = {buffer_read[DEPTH-2:0], buffer_read[DEPTH-1]};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      buffer_write <= DEPTH'(1);
      buffer_read  <= DEPTH'(1);
      buffer_count <= '0;
    end else if (stalled) begin
      if (gather_valid) begin
        buffer_write <= write_turned;
      end
      buffer_count <= stalled_count;
    end else begin
      if (moving_push) begin
        buffer_write <= write_turned;
      end
      if (buffer_filled) begin
        buffer_read <= read_turned;
      end
      buffer_count <= moving_count;
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      drain_valid <= 1'b0;
      drain_first <= 1'b0;
      drain_last  <= 1'b0;
      drain_data  <= '0;
    end else if (!stalled) begin
      drain_valid <= buffer_filled | gather_valid;
      if (buffer_empty) begin
        drain_first <= gather_first;
        drain_last  <= gather_last;
        drain_data  <= gather_data;
      end else begin
        drain_first <= buffer_head[65];
        drain_last  <= buffer_head[64];
        drain_data  <= buffer_head[63:0];
      end
    end
  end

  // Checks
  logic first_word;
  logic idle_commit;
  logic waiting;

  assign first_word  = drain_valid & drain_first;
  assign waiting     = (|head_valid) & ~(|head_pending);

  // A single new head while nothing else is held, asked for or on its way. pair_valid still shows the heads of the
  // cycle before.
  assign idle_commit = pair_valid == 4'd0 && head_pending == 8'd0 && !pending_any && !reading && take == 8'd0
                    && !taken_before && owed == 4'd0 && !drain_valid;

  // The checks wait until the core reset has been seen low at a clock edge, because a random start leaves the
  // reset synchronizer released for the first edges. The flag is written only in an assertion's pass action, so
  // synthesis drops it with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge core_clk) 1'b1) begin if (!$sampled(core_reset_n)) reset_seen = 1'b1; end

  a_commit_latency: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    $past(idle_commit && $onehot(head_valid), 7) |-> first_word || $past(first_word, 1) || $past(first_word, 2) || $past(first_word, 3)
                             || $past(first_word, 4) || $past(first_word, 5) || $past(first_word, 6))
    else $error("drain: first word more than 7 cycles after a commit");

  // With a head shown five cycles before a record's last word, the next record follows with at most one idle cycle.
  a_turnaround: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    $past(drain_valid && drain_ready && drain_last, 2) && $past(waiting, 7) |-> first_word || $past(first_word, 1))
    else $error("drain: more than one idle cycle between records");

  a_gather_onehot: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    $onehot0(emit_valid))
    else $error("drain: two writers send at once");

  a_take_or_issue: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    !(fire && issue))
    else $error("drain: take and read request together");

  a_buffer_room: assert property (@(posedge core_clk) disable iff (!core_reset_n || !reset_seen)
    !(gather_valid && buffer_count == 3'(DEPTH)) && owed <= 4'(CREDITS))
    else $error("drain: output buffer overflow");

endmodule
