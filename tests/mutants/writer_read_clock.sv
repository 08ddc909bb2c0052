// The miter of writer_read_miter.ys with core_clk toggling at every step of the model, while every other input
// still changes freely at every step
module writer_read_clock (
  input         core_reset_n,
  input         test_mode,
  input         enable,
  input         hold,
  input         sof_valid,
  input  [1:0]  sof_number,
  input         fifo_valid,
  input  [63:0] fifo_data,
  input  [11:0] fifo_tag,
  input  [47:0] stamp_sec,
  input  [29:0] stamp_ns,
  input         filt_dec_valid,
  input  [3:0]  filt_dec_rule,
  input         take,
  input         read_request,
  input  [63:0] read_data,
  output        trigger
);
  reg clock = 1'b0;

  always @($global_clock) clock <= !clock;

  miter u_miter (
    .in_core_clk                            (clock),
    .in_core_reset_n                        (core_reset_n),
    .in_test_mode                           (test_mode),
    .in_enable                              (enable),
    .in_hold                                (hold),
    .in_sof_valid                           (sof_valid),
    .in_sof_number                          (sof_number),
    .in_fifo_valid                          (fifo_valid),
    .in_fifo_data                           (fifo_data),
    .in_fifo_tag                            (fifo_tag),
    .in_stamp_sec                           (stamp_sec),
    .in_stamp_ns                            (stamp_ns),
    .in_filt_dec_valid                      (filt_dec_valid),
    .in_filt_dec_rule                       (filt_dec_rule),
    .in_take                                (take),
    .in_read_request                        (read_request),
    .\in_u_writer.u_sram.u_macro.read_data  (read_data),
    .trigger                                (trigger)
  );
endmodule
