// The side of the writer proofs of tests/mutants/mutant_proofs.mk: a ring writer (STREAM, 0 for writer 0) with its
// scan_en input tied to SCAN_EN. The proof of mutant 8 reads it twice, as writer0_gated with SCAN_EN at 0, as the
// design runs the writer outside scan, and as writer0_open with SCAN_EN at 1, which is sign-off's mutant 8 (scan_en
// inverted at the SCE pin of the write gate, the writer's only use of that input) under the same hold of scan_en at 0.
// The proofs of mutants 28, 25, 27 and 105 read it with the RTL's writer and with the mutated one. Every other port is
// shared.
//
// DEC_WITHIN and HOLD_AT_LEAST give the writer the environment that the design gives it, for mutants 25 and 27; at
// 0 the inputs reach the writer as they are. With DEC_WITHIN above 0, the filter's decision reaches the writer only
// while its request is out, and at the latest on the DEC_WITHIN-th clock edge after the request rose, as
// tests/mutants/filter_latency.sv proves of the filter. With HOLD_AT_LEAST above 0, a hold, once up at a clock edge,
// stays up for at least that many edges, as the interface page's reset rules give. Within those bounds the inputs
// filt_dec_valid and hold choose the timing freely. Each side derives this from its own request output, which the
// miter compares, so the two sides see the same environment until an output differs.
//
// FRAME_ORDER at 1 gives the writer's FIFO head the frame order of the ingress, for mutant 105: a frame is open from
// the pop of its first word until the pop of its trailer or a hold, and a data word that comes while none is open is a
// first word. The side tracks this from its own fifo_pop and sets the first bit of such a word. The order rests on the
// ingress and is not proved here. The ingress writes each frame as a first word, further words and one trailer, and its
// FIFO keeps that order. A hold flushes the FIFO, and the ingress starts no frame before the settings copy that is sent
// once the hold has ended. No entry may be lost or mislabelled at a full FIFO, which the ingress's a_write_full and
// a_held_start checks and the writer's a_frame_order check watch in every bench run.
module writer0_side #(
  parameter bit SCAN_EN = 1'b0,
  parameter int STREAM = 0,
  parameter int DEC_WITHIN = 0,
  parameter int HOLD_AT_LEAST = 0,
  parameter bit FRAME_ORDER = 1'b0
) (
  input logic core_clk,
  input logic core_reset_n,
  input logic test_mode,
  input logic enable,
  input logic hold,
  input logic sof_valid,
  input logic [1:0] sof_number,
  input logic fifo_valid,
  input logic [63:0] fifo_data,
  input logic [11:0] fifo_tag,
  output logic fifo_pop,
  input logic [47:0] stamp_sec,
  input logic [29:0] stamp_ns,
  output logic filt_req_valid,
  output logic [63:0] filt_req_window,
  output logic [3:0] filt_req_count,
  input logic filt_dec_valid,
  input logic [3:0] filt_dec_rule,
  output logic count_frame,
  output logic count_drop,
  output logic count_fcs,
  output logic head_valid,
  output logic head_pending,
  output logic [47:0] head_sec,
  output logic [29:0] head_ns,
  output logic [7:0] head_words,
  input logic take,
  input logic read_request,
  output logic read_done,
  output logic emit_valid,
  output logic emit_first,
  output logic emit_last,
  output logic [63:0] emit_data
);
  logic writer_dec_valid;
  logic writer_hold;

  if (DEC_WITHIN > 0) begin : gen_decision
    // Clock edges since the request rose without a decision
    logic [7:0] wait_q;
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) wait_q <= '0;
      else wait_q <= (filt_req_valid && !writer_dec_valid) ? wait_q + 8'd1 : 8'd0;
    end
    assign writer_dec_valid = filt_req_valid & (filt_dec_valid | (wait_q >= 8'(DEC_WITHIN - 1)));
  end else begin : gen_decision_free
    assign writer_dec_valid = filt_dec_valid;
  end

  if (HOLD_AT_LEAST > 0) begin : gen_hold
    // Clock edges at which the hold has been up, counted to HOLD_AT_LEAST
    logic [7:0] up_q;
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) up_q <= '0;
      else if (!writer_hold) up_q <= '0;
      else if (up_q < 8'(HOLD_AT_LEAST)) up_q <= up_q + 8'd1;
    end
    assign writer_hold = hold | ((up_q != 8'd0) & (up_q < 8'(HOLD_AT_LEAST)));
  end else begin : gen_hold_free
    assign writer_hold = hold;
  end

  logic [11:0] writer_tag;

  if (FRAME_ORDER) begin : gen_frame_order
    logic open_q;
    always_ff @(posedge core_clk or negedge core_reset_n) begin
      if (!core_reset_n) open_q <= 1'b0;
      else if (writer_hold) open_q <= 1'b0;
      else if (fifo_pop && writer_tag[11:10] == 2'b01 && writer_tag[9]) open_q <= 1'b1;
      else if (fifo_pop && writer_tag[11:10] == 2'b10) open_q <= 1'b0;
    end
    assign writer_tag = {fifo_tag[11:10], fifo_tag[9] | (fifo_tag[11:10] == 2'b01 && !open_q), fifo_tag[8:0]};
  end else begin : gen_frame_order_free
    assign writer_tag = fifo_tag;
  end

  tap_ring_writer #(.STREAM(STREAM)) u_writer (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(SCAN_EN),
    .enable(enable),
    .hold(writer_hold),
    .sof_valid(sof_valid),
    .sof_number(sof_number),
    .fifo_valid(fifo_valid),
    .fifo_data(fifo_data),
    .fifo_tag(writer_tag),
    .fifo_pop(fifo_pop),
    .stamp_sec(stamp_sec),
    .stamp_ns(stamp_ns),
    .filt_req_valid(filt_req_valid),
    .filt_req_window(filt_req_window),
    .filt_req_count(filt_req_count),
    .filt_dec_valid(writer_dec_valid),
    .filt_dec_rule(filt_dec_rule),
    .count_frame(count_frame),
    .count_drop(count_drop),
    .count_fcs(count_fcs),
    .head_valid(head_valid),
    .head_pending(head_pending),
    .head_sec(head_sec),
    .head_ns(head_ns),
    .head_words(head_words),
    .take(take),
    .read_request(read_request),
    .read_done(read_done),
    .emit_valid(emit_valid),
    .emit_first(emit_first),
    .emit_last(emit_last),
    .emit_data(emit_data)
  );
endmodule
