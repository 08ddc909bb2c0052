// Local time, timestamps and the 1PPS servo.
//
// The accumulator holds nanoseconds and a 32-bit fraction and adds the increment in use every
// cycle, wrapping at one second. The seconds, a replica of the nanoseconds and every capture run
// one cycle behind it, so nothing but the adder and the replica loads the accumulator. Each
// 1PPS event either loads the time or feeds the phase error to a PI servo that sets the
// increment in use.
module tap_time #(
  parameter int STAMP_OFFSET_NS = 12
) (
  input  logic        core_clk,
  input  logic        core_reset_n,
  input  logic        pps_in,

  input  logic [7:0]  incr_ns,
  input  logic [31:0] incr_frac,
  input  logic        servo_enable,
  input  logic [3:0]  servo_kp,
  input  logic [3:0]  servo_ki,
  input  logic [47:0] set_sec,
  input  logic [29:0] set_ns,
  input  logic        capture,
  input  logic        load_now,
  input  logic        arm_load,
  input  logic        incr_write,

  output logic [47:0] capture_sec,
  output logic [29:0] capture_ns,
  output logic        load_armed,
  output logic [31:0] servo_error,
  output logic [31:0] servo_integral,
  output logic [29:0] pps_ns,
  output logic [31:0] pps_sec_lo,
  output logic [7:0]  incr_eff_ns,
  output logic [31:0] incr_eff_frac,

  output logic [47:0] stamp_sec,
  output logic [29:0] stamp_ns
);

  localparam logic [29:0] NS_PER_SECOND = 30'd1000000000;
  localparam logic [29:0] PPS_LATENCY_NS = 30'd26;
  localparam logic [29:0] PPS_LATE_NS = 30'd500000026;
  localparam logic [30:0] STAMP_OFFSET = 31'(STAMP_OFFSET_NS);
  localparam logic [29:0] STAMP_OFFSET_WRAPPED = 30'(1000000000 - STAMP_OFFSET_NS);
  localparam logic [39:0] INCR_RESET = {8'd8, 32'hB21642C8};

  function automatic logic [31:0] saturate_33(input logic [32:0] value);
    if (value[32] != value[31]) begin
      saturate_33 = {value[32], {31{~value[32]}}};
    end else begin
      saturate_33 = value[31:0];
    end
  endfunction

  function automatic logic [31:0] saturate_49(input logic [48:0] value);
    if (value[48:31] != {18{value[48]}}) begin
      saturate_49 = {value[48], {31{~value[48]}}};
    end else begin
      saturate_49 = value[31:0];
    end
  endfunction

  // 1PPS edge
  logic pps_sync;
  logic pps_previous;
  logic pps_event;

  // A high pps_in at the end of reset is not an edge, so both flops start high.
  tap_sync #(.WIDTH(1), .RESET_VALUE(1)) u_pps_sync (
    .clk     (core_clk),
    .reset_n (core_reset_n),
    .d       (pps_in),
    .q       (pps_sync)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      pps_previous <= 1'b1;
    end else begin
      pps_previous <= pps_sync;
    end
  end

  assign pps_event = pps_sync & ~pps_previous;

  // Commands
  logic        capture_pending;
  logic        load_now_pending;
  logic [29:0] load_ns_value;
  logic [47:0] load_sec_value;
  logic        load_time;
  logic        load_time_late;
  logic        measure_event;
  logic [1:0]  measure_delay;

  assign load_time = load_now_pending | (load_armed & pps_event);
  assign measure_event = pps_event & ~load_armed & ~load_now_pending;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      capture_pending <= 1'b0;
      load_now_pending <= 1'b0;
      load_ns_value <= '0;
      load_sec_value <= '0;
      load_armed <= 1'b0;
      load_time_late <= 1'b0;
      measure_delay <= '0;
    end else begin
      capture_pending <= capture;
      load_now_pending <= load_now;
      load_ns_value <= load_now ? set_ns : set_ns + PPS_LATENCY_NS;
      load_sec_value <= set_sec;
      if (arm_load) begin
        load_armed <= 1'b1;
      end else if (pps_event) begin
        load_armed <= 1'b0;
      end
      load_time_late <= load_time;
      measure_delay <= {measure_delay[0], measure_event};
    end
  end

  // Accumulator
  logic [61:0] accumulator;
  logic [61:0] accumulator_next;
  logic        wrap;
  logic        wrap_late;

  tap_time_adder u_adder (
    .accumulator (accumulator),
    .increment   ({incr_eff_ns, incr_eff_frac}),
    .load        (load_time),
    .load_ns     (load_ns_value),
    .sum         (accumulator_next),
    .wrap        (wrap)
  );

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      accumulator <= '0;
      wrap_late <= 1'b0;
    end else begin
      accumulator <= accumulator_next;
      wrap_late <= wrap & ~load_time;
    end
  end

  // Replica and seconds
  logic [29:0] replica_ns;
  logic [47:0] seconds;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      replica_ns <= '0;
      seconds <= '0;
    end else begin
      replica_ns <= accumulator[61:32];
      if (load_time_late) begin
        seconds <= load_sec_value;
      end else if (wrap_late) begin
        seconds <= seconds + 48'd1;
      end
    end
  end

  // Captures
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      capture_ns <= '0;
      capture_sec <= '0;
      pps_ns <= '0;
      pps_sec_lo <= '0;
    end else begin
      if (capture_pending) begin
        capture_ns <= replica_ns;
        capture_sec <= seconds;
      end
      if (measure_delay[1]) begin
        pps_ns <= replica_ns;
        pps_sec_lo <= seconds[31:0];
      end
    end
  end

  // Timestamps. They trail the accumulator by three cycles, which STAMP_OFFSET_NS must cover
  // together with the start-of-frame path.
  logic [30:0] stamp_early_ns;
  logic [29:0] stamp_wrapped_ns;
  logic [47:0] stamp_early_sec;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      stamp_early_ns <= '0;
      stamp_wrapped_ns <= '0;
      stamp_early_sec <= '0;
      stamp_ns <= '0;
      stamp_sec <= '0;
    end else begin
      stamp_early_ns <= {1'b0, replica_ns} - STAMP_OFFSET;
      stamp_wrapped_ns <= replica_ns + STAMP_OFFSET_WRAPPED;
      stamp_early_sec <= seconds;
      stamp_ns <= stamp_early_ns[30] ? stamp_wrapped_ns : stamp_early_ns[29:0];
      stamp_sec <= stamp_early_sec - 48'(stamp_early_ns[30]);
    end
  end

  // Servo
  logic [4:0]  servo_step;
  logic [31:0] error_direct;
  logic [31:0] error_wrapped;
  logic [32:0] integral_sum;
  logic [47:0] error_shifted;
  logic [47:0] integral_shifted;
  logic [48:0] correction_sum;
  logic [31:0] correction;
  logic [39:0] increment_nominal;
  logic        servo_enable_late;

  assign error_direct = {2'b00, pps_ns} - 32'(PPS_LATENCY_NS);
  assign error_wrapped = error_direct - 32'(NS_PER_SECOND);
  assign integral_sum = {servo_integral[31], servo_integral} + {servo_error[31], servo_error};
  assign correction_sum = {error_shifted[47], error_shifted} + {integral_shifted[47], integral_shifted};
  assign increment_nominal = {incr_ns, incr_frac};

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      servo_step <= '0;
      servo_error <= '0;
      servo_integral <= '0;
      error_shifted <= '0;
      integral_shifted <= '0;
      correction <= '0;
      servo_enable_late <= 1'b0;
      {incr_eff_ns, incr_eff_frac} <= INCR_RESET;
    end else begin
      servo_step <= {servo_step[3:0], measure_delay[1]};
      servo_enable_late <= servo_enable;

      if (servo_step[0]) begin
        servo_error <= (pps_ns >= PPS_LATE_NS) ? error_wrapped : error_direct;
      end

      if (!servo_enable) begin
        servo_integral <= '0;
      end else if (servo_step[1]) begin
        servo_integral <= saturate_33(integral_sum);
      end

      if (servo_step[2]) begin
        error_shifted <= {{16{servo_error[31]}}, servo_error} << servo_kp;
        integral_shifted <= {{16{servo_integral[31]}}, servo_integral} << servo_ki;
      end

      if (servo_step[3]) begin
        correction <= saturate_49(correction_sum);
      end

      // The nominal increment changes only by a write, so it is copied on incr_write and when
      // the servo is turned off.
      if (servo_enable) begin
        if (servo_step[4]) begin
          {incr_eff_ns, incr_eff_frac} <= increment_nominal - {{8{correction[31]}}, correction};
        end
      end else if (incr_write || servo_enable_late) begin
        {incr_eff_ns, incr_eff_frac} <= increment_nominal;
      end
    end
  end

endmodule
