// The filter's decision latency, for the proofs of mutants 25 and 27 in tests/mutants/mutant_proofs.mk: each of the
// eight streams raises its request when it likes and holds it until its decision comes, as a ring writer does
// (request falls on the edge that takes the decision, and a core reset clears it). The output late rises if a
// request is still waiting on the DEC_WITHIN-th clock edge after it rose with no decision there; the proof shows
// that it never does, from a start of zeros and under any inputs, with all eight streams asking at once.
module filter_latency #(
  parameter int RULES = 4,
  parameter int DEC_WITHIN = 12
) (
  input  logic         core_clk,
  input  logic         core_reset_n,
  input  logic         rule_apply,
  input  logic [3:0]   rule_index,
  input  logic         rule_enable,
  input  logic [63:0]  rule_value,
  input  logic [63:0]  rule_mask,
  input  logic [7:0]   request_start,
  input  logic [511:0] req_window,
  input  logic [31:0]  req_count,
  output logic         late
);

  logic [7:0]  request_q;
  logic [7:0]  dec_valid;
  logic [3:0]  dec_rule;
  logic [11:0] rule_enabled;
  logic [7:0]  wait_q [8];
  logic [7:0]  late_now;

  tap_filter #(.RULES(RULES)) u_filter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .rule_apply   (rule_apply),
    .rule_index   (rule_index),
    .rule_enable  (rule_enable),
    .rule_value   (rule_value),
    .rule_mask    (rule_mask),
    .rule_enabled (rule_enabled),
    .req_valid    (request_q),
    .req_window   (req_window),
    .req_count    (req_count),
    .dec_valid    (dec_valid),
    .dec_rule     (dec_rule)
  );

  for (genvar s = 0; s < 8; s++) begin : gen_stream
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) begin
        request_q[s] <= 1'b0;
        wait_q[s]    <= 8'd0;
      end else begin
        request_q[s] <= dec_valid[s] ? 1'b0 : (request_q[s] | request_start[s]);
        wait_q[s]    <= (request_q[s] && !dec_valid[s]) ? wait_q[s] + 8'd1 : 8'd0;
      end
    end
    // The writer side's bound: a decision at the latest when wait_q reaches DEC_WITHIN - 1
    assign late_now[s] = request_q[s] & ~dec_valid[s] & (wait_q[s] >= 8'(DEC_WITHIN - 1));
  end

  assign late = |late_now;

endmodule
