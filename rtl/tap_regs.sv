// Register bank, counters and the core_clk half of the register bus.
//
// A request is seen as a change of its toggle, sampled straight from the axi_clk flops. A write
// is decoded in one cycle and applied in the next, when its done toggle also changes. A read
// waits until a write taken with it or just before it has settled, then reads a registered
// one-hot select through an AND-OR tree. In reset the done toggles are held low and the
// responses read SLVERR, so the slave can close any transaction that it has open.
module tap_regs #(
  parameter int RULES = 8
) (
  input  logic         core_clk,
  input  logic         core_reset_n,

  input  logic         bus_write_request,
  input  logic [9:0]   bus_write_address,
  input  logic [31:0]  bus_write_data,
  input  logic [3:0]   bus_write_strobe,
  output logic         bus_write_done,
  output logic         bus_write_error,
  input  logic         bus_read_request,
  input  logic [9:0]   bus_read_address,
  output logic         bus_read_done,
  output logic         bus_read_error,
  output logic [31:0]  bus_read_data,

  output logic [7:0]   cfg_enable,
  output logic [63:0]  cfg_gap,
  output logic [10:0]  cfg_offset,
  output logic         cfg_update,
  input  logic [7:0]   cfg_busy,

  output logic         rule_apply,
  output logic [3:0]   rule_index,
  output logic         rule_enable,
  output logic [63:0]  rule_value,
  output logic [63:0]  rule_mask,
  input  logic [11:0]  rule_enabled,

  output logic [7:0]   incr_ns,
  output logic [31:0]  incr_frac,
  output logic         servo_enable,
  output logic [3:0]   servo_kp,
  output logic [3:0]   servo_ki,
  output logic [47:0]  set_sec,
  output logic [29:0]  set_ns,
  output logic         capture,
  output logic         load_now,
  output logic         arm_load,
  output logic         incr_write,
  input  logic [47:0]  capture_sec,
  input  logic [29:0]  capture_ns,
  input  logic         load_armed,
  input  logic [31:0]  servo_error,
  input  logic [31:0]  servo_integral,
  input  logic [29:0]  pps_ns,
  input  logic [31:0]  pps_sec_lo,
  input  logic [7:0]   incr_eff_ns,
  input  logic [31:0]  incr_eff_frac,

  input  logic [7:0]   count_frame,
  input  logic [7:0]   count_drop,
  input  logic [7:0]   count_fcs
);

  localparam logic [31:0] BLOCK_ID = 32'h48540001;
  localparam logic [39:0] INCR_RESET = {8'd8, 32'hB21642C8};

  // Word addresses
  localparam logic [9:0] WORD_ID             = 10'h000;
  localparam logic [9:0] WORD_CONTROL        = 10'h001;
  localparam logic [9:0] WORD_FILTER_OFFSET  = 10'h002;
  localparam logic [9:0] WORD_STATUS         = 10'h003;
  localparam logic [9:0] WORD_COUNTER_CLEAR  = 10'h004;
  localparam logic [9:0] WORD_GAP            = 10'h008;
  localparam logic [9:0] WORD_RULE_VALUE_LO  = 10'h040;
  localparam logic [9:0] WORD_RULE_VALUE_HI  = 10'h041;
  localparam logic [9:0] WORD_RULE_MASK_LO   = 10'h042;
  localparam logic [9:0] WORD_RULE_MASK_HI   = 10'h043;
  localparam logic [9:0] WORD_RULE_APPLY     = 10'h044;
  localparam logic [9:0] WORD_RULE_ENABLED   = 10'h045;
  localparam logic [9:0] WORD_TIME_CTRL      = 10'h080;
  localparam logic [9:0] WORD_TIME_NS        = 10'h081;
  localparam logic [9:0] WORD_TIME_SEC_LO    = 10'h082;
  localparam logic [9:0] WORD_TIME_SEC_HI    = 10'h083;
  localparam logic [9:0] WORD_SET_NS         = 10'h084;
  localparam logic [9:0] WORD_SET_SEC_LO     = 10'h085;
  localparam logic [9:0] WORD_SET_SEC_HI     = 10'h086;
  localparam logic [9:0] WORD_INCR_NS        = 10'h088;
  localparam logic [9:0] WORD_INCR_FRAC      = 10'h089;
  localparam logic [9:0] WORD_SERVO_CTRL     = 10'h08A;
  localparam logic [9:0] WORD_SERVO_ERROR    = 10'h08B;
  localparam logic [9:0] WORD_SERVO_INTEGRAL = 10'h08C;
  localparam logic [9:0] WORD_PPS_NS         = 10'h08D;
  localparam logic [9:0] WORD_PPS_SEC_LO     = 10'h08E;
  localparam logic [9:0] WORD_INCR_EFF_NS    = 10'h08F;
  localparam logic [9:0] WORD_INCR_EFF_FRAC  = 10'h090;
  localparam logic [9:0] WORD_COUNTER        = 10'h0C0;

  localparam int STREAMS = 8;
  localparam int COUNTERS = 3 * STREAMS;

  // Read slots, one per register with contents
  localparam int READ_ID             = 0;
  localparam int READ_CONTROL        = 1;
  localparam int READ_FILTER_OFFSET  = 2;
  localparam int READ_STATUS         = 3;
  localparam int READ_GAP            = 4;
  localparam int READ_RULE_VALUE_LO  = 12;
  localparam int READ_RULE_VALUE_HI  = 13;
  localparam int READ_RULE_MASK_LO   = 14;
  localparam int READ_RULE_MASK_HI   = 15;
  localparam int READ_RULE_ENABLED   = 16;
  localparam int READ_TIME_CTRL      = 17;
  localparam int READ_TIME_NS        = 18;
  localparam int READ_TIME_SEC_LO    = 19;
  localparam int READ_TIME_SEC_HI    = 20;
  localparam int READ_SET_NS         = 21;
  localparam int READ_SET_SEC_LO     = 22;
  localparam int READ_SET_SEC_HI     = 23;
  localparam int READ_INCR_NS        = 24;
  localparam int READ_INCR_FRAC      = 25;
  localparam int READ_SERVO_CTRL     = 26;
  localparam int READ_SERVO_ERROR    = 27;
  localparam int READ_SERVO_INTEGRAL = 28;
  localparam int READ_PPS_NS         = 29;
  localparam int READ_PPS_SEC_LO     = 30;
  localparam int READ_INCR_EFF_NS    = 31;
  localparam int READ_INCR_EFF_FRAC  = 32;
  localparam int READ_COUNTER        = 33;
  localparam int READ_SLOTS          = READ_COUNTER + COUNTERS;

  // Write slots, one per register that a write changes or acts on
  localparam int WRITE_CONTROL       = 0;
  localparam int WRITE_FILTER_OFFSET = 1;
  localparam int WRITE_COUNTER_CLEAR = 2;
  localparam int WRITE_GAP           = 3;
  localparam int WRITE_RULE_VALUE_LO = 11;
  localparam int WRITE_RULE_VALUE_HI = 12;
  localparam int WRITE_RULE_MASK_LO  = 13;
  localparam int WRITE_RULE_MASK_HI  = 14;
  localparam int WRITE_RULE_APPLY    = 15;
  localparam int WRITE_TIME_CTRL     = 16;
  localparam int WRITE_SET_NS        = 17;
  localparam int WRITE_SET_SEC_LO    = 18;
  localparam int WRITE_SET_SEC_HI    = 19;
  localparam int WRITE_INCR_NS       = 20;
  localparam int WRITE_INCR_FRAC     = 21;
  localparam int WRITE_SERVO_CTRL    = 22;
  localparam int WRITE_SLOTS         = 23;

  function automatic logic [READ_SLOTS-1:0] decode_read(input logic [9:0] word);
    decode_read = '0;
    case (word)
      WORD_ID:             decode_read[READ_ID] = 1'b1;
      WORD_CONTROL:        decode_read[READ_CONTROL] = 1'b1;
      WORD_FILTER_OFFSET:  decode_read[READ_FILTER_OFFSET] = 1'b1;
      WORD_STATUS:         decode_read[READ_STATUS] = 1'b1;
      WORD_RULE_VALUE_LO:  decode_read[READ_RULE_VALUE_LO] = 1'b1;
      WORD_RULE_VALUE_HI:  decode_read[READ_RULE_VALUE_HI] = 1'b1;
      WORD_RULE_MASK_LO:   decode_read[READ_RULE_MASK_LO] = 1'b1;
      WORD_RULE_MASK_HI:   decode_read[READ_RULE_MASK_HI] = 1'b1;
      WORD_RULE_ENABLED:   decode_read[READ_RULE_ENABLED] = 1'b1;
      WORD_TIME_CTRL:      decode_read[READ_TIME_CTRL] = 1'b1;
      WORD_TIME_NS:        decode_read[READ_TIME_NS] = 1'b1;
      WORD_TIME_SEC_LO:    decode_read[READ_TIME_SEC_LO] = 1'b1;
      WORD_TIME_SEC_HI:    decode_read[READ_TIME_SEC_HI] = 1'b1;
      WORD_SET_NS:         decode_read[READ_SET_NS] = 1'b1;
      WORD_SET_SEC_LO:     decode_read[READ_SET_SEC_LO] = 1'b1;
      WORD_SET_SEC_HI:     decode_read[READ_SET_SEC_HI] = 1'b1;
      WORD_INCR_NS:        decode_read[READ_INCR_NS] = 1'b1;
      WORD_INCR_FRAC:      decode_read[READ_INCR_FRAC] = 1'b1;
      WORD_SERVO_CTRL:     decode_read[READ_SERVO_CTRL] = 1'b1;
      WORD_SERVO_ERROR:    decode_read[READ_SERVO_ERROR] = 1'b1;
      WORD_SERVO_INTEGRAL: decode_read[READ_SERVO_INTEGRAL] = 1'b1;
      WORD_PPS_NS:         decode_read[READ_PPS_NS] = 1'b1;
      WORD_PPS_SEC_LO:     decode_read[READ_PPS_SEC_LO] = 1'b1;
      WORD_INCR_EFF_NS:    decode_read[READ_INCR_EFF_NS] = 1'b1;
      WORD_INCR_EFF_FRAC:  decode_read[READ_INCR_EFF_FRAC] = 1'b1;
      default: begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (word == WORD_GAP + 10'(stream)) begin
            decode_read[READ_GAP + stream] = 1'b1;
          end
        end
        for (int counter = 0; counter < COUNTERS; counter++) begin
          if (word == WORD_COUNTER + 10'(counter)) begin
            decode_read[READ_COUNTER + counter] = 1'b1;
          end
        end
      end
    endcase
  endfunction

  function automatic logic [WRITE_SLOTS-1:0] decode_write(input logic [9:0] word);
    decode_write = '0;
    case (word)
      WORD_CONTROL:        decode_write[WRITE_CONTROL] = 1'b1;
      WORD_FILTER_OFFSET:  decode_write[WRITE_FILTER_OFFSET] = 1'b1;
      WORD_COUNTER_CLEAR:  decode_write[WRITE_COUNTER_CLEAR] = 1'b1;
      WORD_RULE_VALUE_LO:  decode_write[WRITE_RULE_VALUE_LO] = 1'b1;
      WORD_RULE_VALUE_HI:  decode_write[WRITE_RULE_VALUE_HI] = 1'b1;
      WORD_RULE_MASK_LO:   decode_write[WRITE_RULE_MASK_LO] = 1'b1;
      WORD_RULE_MASK_HI:   decode_write[WRITE_RULE_MASK_HI] = 1'b1;
      WORD_RULE_APPLY:     decode_write[WRITE_RULE_APPLY] = 1'b1;
      WORD_TIME_CTRL:      decode_write[WRITE_TIME_CTRL] = 1'b1;
      WORD_SET_NS:         decode_write[WRITE_SET_NS] = 1'b1;
      WORD_SET_SEC_LO:     decode_write[WRITE_SET_SEC_LO] = 1'b1;
      WORD_SET_SEC_HI:     decode_write[WRITE_SET_SEC_HI] = 1'b1;
      WORD_INCR_NS:        decode_write[WRITE_INCR_NS] = 1'b1;
      WORD_INCR_FRAC:      decode_write[WRITE_INCR_FRAC] = 1'b1;
      WORD_SERVO_CTRL:     decode_write[WRITE_SERVO_CTRL] = 1'b1;
      default: begin
        for (int stream = 0; stream < STREAMS; stream++) begin
          if (word == WORD_GAP + 10'(stream)) begin
            decode_write[WRITE_GAP + stream] = 1'b1;
          end
        end
      end
    endcase
  endfunction

  // Registers that read 0 but answer OKAY
  function automatic logic is_write_only(input logic [9:0] word);
    is_write_only = (word == WORD_COUNTER_CLEAR) || (word == WORD_RULE_APPLY);
  endfunction

  function automatic logic [31:0] merge_lanes(input logic [31:0] previous,
                                              input logic [31:0] data,
                                              input logic [3:0]  strobe);
    for (int lane = 0; lane < 4; lane++) begin
      merge_lanes[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : previous[8*lane +: 8];
    end
  endfunction

  function automatic logic [31:0] written_lanes(input logic [31:0] data, input logic [3:0] strobe);
    for (int lane = 0; lane < 4; lane++) begin
      written_lanes[8*lane +: 8] = strobe[lane] ? data[8*lane +: 8] : 8'd0;
    end
  endfunction

  // Bus inputs, sampled every cycle
  logic        write_request_sample;
  logic [9:0]  write_address_sample;
  logic [31:0] write_data_sample;
  logic [3:0]  write_strobe_sample;
  logic        read_request_sample;
  logic [9:0]  read_address_sample;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_request_sample <= 1'b0;
      read_request_sample <= 1'b0;
    end else begin
      write_request_sample <= bus_write_request;
      read_request_sample <= bus_read_request;
    end
  end

  always_ff @(posedge core_clk) begin
    write_address_sample <= bus_write_address;
    write_data_sample <= bus_write_data;
    write_strobe_sample <= bus_write_strobe;
    read_address_sample <= bus_read_address;
  end

  // Write sequence
  logic                   write_taken;
  logic                   write_start;
  logic                   write_apply;
  logic [2:0]             write_settle;
  logic [WRITE_SLOTS-1:0] write_select;
  logic                   write_mapped;
  logic [23:0]            write_lanes;

  assign write_start = write_request_sample != write_taken;
  assign write_lanes = 24'(written_lanes(write_data_sample, write_strobe_sample));

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      write_taken <= 1'b0;
      write_apply <= 1'b0;
      write_settle <= '0;
      write_select <= '0;
      write_mapped <= 1'b0;
    end else begin
      write_apply <= write_start;
      write_settle <= {write_settle[1:0], write_apply};
      if (write_start) begin
        write_taken <= write_request_sample;
        write_select <= decode_write(write_address_sample);
        write_mapped <= (|decode_read(write_address_sample)) | is_write_only(write_address_sample);
      end
    end
  end

  // Responses, sampled by axi_clk flops. They are set from the reset state in the data path
  // rather than cleared asynchronously, so they only ever change at a core_clk edge.
  logic                  core_running;
  logic [READ_SLOTS-1:0] read_select;
  logic                  read_mapped;
  logic                  read_taken;
  logic                  read_finish;
  logic [31:0]           read_value;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_running) begin
      bus_write_done <= 1'b0;
      bus_write_error <= 1'b1;
      bus_read_done <= 1'b0;
      bus_read_error <= 1'b1;
    end else begin
      if (write_apply) begin
        bus_write_done <= write_taken;
        bus_write_error <= ~write_mapped;
      end
      if (read_finish) begin
        bus_read_done <= read_taken;
        bus_read_error <= ~read_mapped;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_finish) begin
      bus_read_data <= read_value;
    end
  end

  // Settings and shadows
  logic [7:0]  control_enable;
  logic [10:0] filter_offset;
  logic [7:0]  gap [STREAMS];
  logic [31:0] rule_value_lo;
  logic [31:0] rule_value_hi;
  logic [31:0] rule_mask_lo;
  logic [31:0] rule_mask_hi;
  logic [29:0] set_ns_value;
  logic [47:0] set_sec_value;
  logic [7:0]  incr_ns_value;
  logic [31:0] incr_frac_value;
  logic        servo_enable_value;
  logic [3:0]  servo_kp_value;
  logic [3:0]  servo_ki_value;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      control_enable <= '0;
      filter_offset <= 11'd12;
      for (int stream = 0; stream < STREAMS; stream++) begin
        gap[stream] <= (stream < 4) ? 8'd8 : 8'd16;
      end
      rule_value_lo <= '0;
      rule_value_hi <= '0;
      rule_mask_lo <= '0;
      rule_mask_hi <= '0;
      set_ns_value <= '0;
      set_sec_value <= '0;
      incr_ns_value <= INCR_RESET[39:32];
      incr_frac_value <= INCR_RESET[31:0];
      servo_enable_value <= 1'b0;
      servo_kp_value <= '0;
      servo_ki_value <= '0;
    end else if (write_apply) begin
      if (write_select[WRITE_CONTROL]) begin
        control_enable <= 8'(merge_lanes(32'(control_enable), write_data_sample, write_strobe_sample));
      end
      if (write_select[WRITE_FILTER_OFFSET]) begin
        filter_offset <= 11'(merge_lanes(32'(filter_offset), write_data_sample, write_strobe_sample));
      end
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (write_select[WRITE_GAP + stream]) begin
          gap[stream] <= 8'(merge_lanes(32'(gap[stream]), write_data_sample, write_strobe_sample));
        end
      end
      if (write_select[WRITE_RULE_VALUE_LO]) begin
        rule_value_lo <= merge_lanes(rule_value_lo, write_data_sample, write_strobe_sample);
      end
      if (write_select[WRITE_RULE_VALUE_HI]) begin
        rule_value_hi <= merge_lanes(rule_value_hi, write_data_sample, write_strobe_sample);
      end
      if (write_select[WRITE_RULE_MASK_LO]) begin
        rule_mask_lo <= merge_lanes(rule_mask_lo, write_data_sample, write_strobe_sample);
      end
      if (write_select[WRITE_RULE_MASK_HI]) begin
        rule_mask_hi <= merge_lanes(rule_mask_hi, write_data_sample, write_strobe_sample);
      end
      if (write_select[WRITE_SET_NS]) begin
        set_ns_value <= 30'(merge_lanes(32'(set_ns_value), write_data_sample, write_strobe_sample));
      end
      if (write_select[WRITE_SET_SEC_LO]) begin
        set_sec_value[31:0] <= merge_lanes(set_sec_value[31:0], write_data_sample, write_strobe_sample);
      end
      if (write_select[WRITE_SET_SEC_HI]) begin
        set_sec_value[47:32] <= 16'(merge_lanes(32'(set_sec_value[47:32]), write_data_sample, write_strobe_sample));
      end
      if (write_select[WRITE_INCR_NS]) begin
        incr_ns_value <= 8'(merge_lanes(32'(incr_ns_value), write_data_sample, write_strobe_sample));
      end
      if (write_select[WRITE_INCR_FRAC]) begin
        incr_frac_value <= merge_lanes(incr_frac_value, write_data_sample, write_strobe_sample);
      end
      if (write_select[WRITE_SERVO_CTRL]) begin
        if (write_strobe_sample[0]) begin
          servo_enable_value <= write_data_sample[0];
          servo_kp_value <= write_data_sample[7:4];
        end
        if (write_strobe_sample[1]) begin
          servo_ki_value <= write_data_sample[11:8];
        end
      end
    end
  end

  assign cfg_enable = control_enable;
  assign cfg_offset = filter_offset;
  for (genvar stream = 0; stream < STREAMS; stream++) begin : gen_gap
    assign cfg_gap[8*stream +: 8] = gap[stream];
  end
  assign rule_value = {rule_value_hi, rule_value_lo};
  assign rule_mask = {rule_mask_hi, rule_mask_lo};
  assign set_ns = set_ns_value;
  assign set_sec = set_sec_value;
  assign incr_ns = incr_ns_value;
  assign incr_frac = incr_frac_value;
  assign servo_enable = servo_enable_value;
  assign servo_kp = servo_kp_value;
  assign servo_ki = servo_ki_value;

  // Command pulses, in the cycle after the write like the new register values
  logic [COUNTERS-1:0] counter_clear;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_update <= 1'b0;
      incr_write <= 1'b0;
      capture <= 1'b0;
      arm_load <= 1'b0;
      load_now <= 1'b0;
      rule_apply <= 1'b0;
      rule_index <= '0;
      rule_enable <= 1'b0;
      counter_clear <= '0;
    end else begin
      cfg_update <= write_apply
                  & (write_select[WRITE_CONTROL]
                   | write_select[WRITE_FILTER_OFFSET]
                   | (|write_select[WRITE_GAP +: STREAMS]));
      incr_write <= write_apply & (write_select[WRITE_INCR_NS] | write_select[WRITE_INCR_FRAC]);
      capture <= write_apply & write_select[WRITE_TIME_CTRL] & write_lanes[0];
      arm_load <= write_apply & write_select[WRITE_TIME_CTRL] & write_lanes[1];
      load_now <= write_apply & write_select[WRITE_TIME_CTRL] & write_lanes[2];
      rule_apply <= write_apply
                  & write_select[WRITE_RULE_APPLY]
                  & write_strobe_sample[0]
                  & (write_lanes[3:0] < 4'(RULES));
      if (write_apply && write_select[WRITE_RULE_APPLY]) begin
        rule_index <= write_lanes[3:0];
        rule_enable <= write_lanes[8];
      end
      counter_clear <= (write_apply && write_select[WRITE_COUNTER_CLEAR]) ? write_lanes[COUNTERS-1:0] : '0;
    end
  end

  // Status
  logic [7:0] cfg_busy_sample;
  logic [1:0] cfg_update_recent;
  logic       settings_loading;

  // STATUS also reads 1 for the first cycles after cfg_update, before the busy flags of the
  // streams can have risen, so that a read right after a write never sees a false 0.
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      cfg_busy_sample <= '0;
      cfg_update_recent <= '0;
    end else begin
      cfg_busy_sample <= cfg_busy;
      cfg_update_recent <= {cfg_update_recent[0], cfg_update};
    end
  end

  assign settings_loading = (|cfg_busy_sample) | cfg_update | (|cfg_update_recent);

  // Counters: frames, drops and FCS errors, in the order of their addresses
  logic [COUNTERS-1:0] count_sample;
  logic [31:0]         counter [COUNTERS];

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      count_sample <= '0;
      for (int index = 0; index < COUNTERS; index++) begin
        counter[index] <= '0;
      end
    end else begin
      count_sample <= {count_fcs, count_drop, count_frame};
      for (int index = 0; index < COUNTERS; index++) begin
        if (counter_clear[index]) begin
          counter[index] <= 32'(count_sample[index]);
        end else begin
          counter[index] <= counter[index] + 32'(count_sample[index]);
        end
      end
    end
  end

  // Read sources
  logic [31:0] read_source [READ_SLOTS];

  assign read_source[READ_ID] = BLOCK_ID;
  assign read_source[READ_CONTROL] = 32'(control_enable);
  assign read_source[READ_FILTER_OFFSET] = 32'(filter_offset);
  assign read_source[READ_STATUS] = 32'(settings_loading);
  for (genvar stream = 0; stream < STREAMS; stream++) begin : gen_gap_source
    assign read_source[READ_GAP + stream] = 32'(gap[stream]);
  end
  assign read_source[READ_RULE_VALUE_LO] = rule_value_lo;
  assign read_source[READ_RULE_VALUE_HI] = rule_value_hi;
  assign read_source[READ_RULE_MASK_LO] = rule_mask_lo;
  assign read_source[READ_RULE_MASK_HI] = rule_mask_hi;
  assign read_source[READ_RULE_ENABLED] = 32'(rule_enabled);
  assign read_source[READ_TIME_CTRL] = {30'd0, load_armed, 1'b0};
  assign read_source[READ_TIME_NS] = 32'(capture_ns);
  assign read_source[READ_TIME_SEC_LO] = capture_sec[31:0];
  assign read_source[READ_TIME_SEC_HI] = 32'(capture_sec[47:32]);
  assign read_source[READ_SET_NS] = 32'(set_ns_value);
  assign read_source[READ_SET_SEC_LO] = set_sec_value[31:0];
  assign read_source[READ_SET_SEC_HI] = 32'(set_sec_value[47:32]);
  assign read_source[READ_INCR_NS] = 32'(incr_ns_value);
  assign read_source[READ_INCR_FRAC] = incr_frac_value;
  assign read_source[READ_SERVO_CTRL] = {20'd0, servo_ki_value, servo_kp_value, 3'd0, servo_enable_value};
  assign read_source[READ_SERVO_ERROR] = servo_error;
  assign read_source[READ_SERVO_INTEGRAL] = servo_integral;
  assign read_source[READ_PPS_NS] = 32'(pps_ns);
  assign read_source[READ_PPS_SEC_LO] = pps_sec_lo;
  assign read_source[READ_INCR_EFF_NS] = 32'(incr_eff_ns);
  assign read_source[READ_INCR_EFF_FRAC] = incr_eff_frac;
  for (genvar index = 0; index < COUNTERS; index++) begin : gen_counter_source
    assign read_source[READ_COUNTER + index] = counter[index];
  end

  // Read sequence
  logic read_start;
  logic write_busy;

  // A read waits out a write in flight and three more cycles, so the command pulses of that
  // write have reached the time unit and the filter before the read samples their registers.
  assign write_busy = write_start | write_apply | (|write_settle);
  assign read_start = (read_request_sample != read_taken) & ~write_busy;

  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_taken <= 1'b0;
      read_finish <= 1'b0;
      read_select <= '0;
      read_mapped <= 1'b0;
    end else begin
      read_finish <= read_start;
      if (read_start) begin
        read_taken <= read_request_sample;
        read_select <= decode_read(read_address_sample);
        read_mapped <= (|decode_read(read_address_sample)) | is_write_only(read_address_sample);
      end
    end
  end

  always_comb begin
    read_value = '0;
    for (int slot = 0; slot < READ_SLOTS; slot++) begin
      read_value = read_value | (read_source[slot] & {32{read_select[slot]}});
    end
  end

endmodule
