// Filter rules and their compare, shared by the eight streams.
// A round-robin arbiter takes one waiting window a cycle, the next stage selects it, and the last stage
// compares it with every rule and reports the lowest-numbered match, or 15 when none matches.
// A stream stays masked from its grant until its decision is out, so each request gets exactly one.
module tap_filter #(
  parameter int RULES = 8
) (
  input  logic         core_clk,
  input  logic         core_reset_n,

  input  logic         rule_apply,
  input  logic [3:0]   rule_index,
  input  logic         rule_enable,
  input  logic [63:0]  rule_value,
  input  logic [63:0]  rule_mask,
  output logic [11:0]  rule_enabled,

  input  logic [7:0]   req_valid,
  input  logic [511:0] req_window,
  input  logic [31:0]  req_count,
  output logic [7:0]   dec_valid,
  output logic [3:0]   dec_rule
);

  logic [RULES-1:0]       rule_enable_q;
  logic [RULES-1:0][63:0] rule_value_q;
  logic [RULES-1:0][63:0] rule_mask_q;

  logic [7:0]  candidate;
  logic [7:0]  above_last;
  logic [7:0]  candidate_above;
  logic [7:0]  grant;
  logic [7:0]  last_q;
  logic [7:0]  busy_q;
  logic [7:0]  grant_q;

  logic [63:0] window_select;
  logic        complete_select;
  logic [63:0] window_q;
  logic        complete_q;
  logic [7:0]  stream_q;

  logic [RULES-1:0] match;
  logic [3:0]  decision;
  logic [7:0]  dec_valid_q;
  logic [3:0]  dec_rule_q;

  // Rule store
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      rule_enable_q <= '0;
      rule_value_q <= '0;
      rule_mask_q <= '0;
    end else begin
      for (int r = 0; r < RULES; r++) begin
        if (rule_apply && rule_index == 4'(r)) begin
          rule_enable_q[r] <= rule_enable;
          rule_value_q[r] <= rule_value;
          rule_mask_q[r] <= rule_mask;
        end
      end
    end
  end

  assign rule_enabled = 12'(rule_enable_q);

  // Round robin, starting above the last grant
  assign candidate = req_valid & ~busy_q;
  assign above_last = ~(last_q - 8'd1) & ~last_q;
  assign candidate_above = candidate & above_last;
  assign grant = (candidate_above != 8'd0) ? (candidate_above & (~candidate_above + 8'd1))
                                           : (candidate & (~candidate + 8'd1));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      last_q <= 8'b1000_0000;
      busy_q <= 8'd0;
      grant_q <= 8'd0;
    end else begin
      if (grant != 8'd0) begin
        last_q <= grant;
      end
      busy_q <= (busy_q | grant) & ~dec_valid_q;
      grant_q <= grant;
    end
  end

  // Window select as one-hot AND-OR
  always_comb begin
    window_select = 64'd0;
    complete_select = 1'b0;
    for (int s = 0; s < 8; s++) begin
      window_select = window_select | (req_window[64*s +: 64] & {64{grant_q[s]}});
      complete_select = complete_select | (grant_q[s] & (req_count[4*s +: 4] == 4'd8));
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      window_q <= 64'd0;
      complete_q <= 1'b0;
      stream_q <= 8'd0;
    end else begin
      window_q <= window_select;
      complete_q <= complete_select;
      stream_q <= grant_q;
    end
  end

  // Compare and decide
  // Each rule is read in one cycle and written in one cycle, so a decision sees it whole.
  always_comb begin
    for (int r = 0; r < RULES; r++) begin
      match[r] = rule_enable_q[r] & complete_q & (((window_q ^ rule_value_q[r]) & rule_mask_q[r]) == 64'd0);
    end
  end

  always_comb begin
    decision = 4'd15;
    for (int r = RULES - 1; r >= 0; r--) begin
      if (match[r]) begin
        decision = 4'(r);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dec_valid_q <= 8'd0;
      dec_rule_q <= 4'd15;
    end else begin
      dec_valid_q <= stream_q;
      dec_rule_q <= decision;
    end
  end

  assign dec_valid = dec_valid_q;
  assign dec_rule = dec_rule_q;

endmodule
