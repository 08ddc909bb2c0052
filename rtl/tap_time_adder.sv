// Next accumulator value: both sums, with and without the wrap at one second, then a select
module tap_time_adder (
  input  logic [61:0] accumulator,
  input  logic [39:0] increment,
  input  logic        load,
  input  logic [29:0] load_ns,
  output logic [61:0] sum,
  output logic        wrap
);

  // 2^30 - 10^9 in the nanosecond bits: the wrapped sum carries out of bit 61 exactly when the
  // nanoseconds reach one second, and then holds them less one second.
  localparam logic [62:0] WRAP_ADD = {1'b0, 30'd73741824, 32'd0};

  logic [61:0] sum_plain;
  logic [61:0] sum_wrapped;

  assign sum_plain = accumulator + 62'(increment);
  assign {wrap, sum_wrapped} = {1'b0, accumulator} + 63'(increment) + WRAP_ADD;

  always_comb begin
    if (load) begin
      sum = {load_ns, 32'd0};
    end else if (wrap) begin
      sum = sum_wrapped;
    end else begin
      sum = sum_plain;
    end
  end

endmodule
