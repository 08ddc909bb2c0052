// Harrisite-TAP top: eight receive streams into eight rings, merged onto the drain port
module harrisite_tap (
  input  logic        core_clk,
  input  logic        axi_clk,
  input  logic        rx_clk,
  input  logic        core_rst_n,
  input  logic        axi_rst_n,
  input  logic        rx_rst_n,

  input  logic [63:0] rx_data,
  input  logic [7:0]  rx_valid,
  input  logic [7:0]  rx_start,
  input  logic [7:0]  rx_error,

  output logic [63:0] drain_data,
  output logic        drain_valid,
  output logic        drain_first,
  output logic        drain_last,
  input  logic        drain_ready,

  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  input  logic        pps_in,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  localparam int RULES = 4;

  logic         core_reset_n;
  logic         rx_reset_n;
  logic         axi_reset_n;

  logic         bus_write_request;
  logic [9:0]   bus_write_address;
  logic [31:0]  bus_write_data;
  logic [3:0]   bus_write_strobe;
  logic         bus_write_done;
  logic         bus_write_error;
  logic         bus_read_request;
  logic [9:0]   bus_read_address;
  logic         bus_read_done;
  logic         bus_read_error;
  logic [31:0]  bus_read_data;

  logic [7:0]   cfg_enable;
  logic [63:0]  cfg_gap;
  logic [10:0]  cfg_offset;
  logic         cfg_update;
  logic [7:0]   cfg_busy;

  logic         rule_apply;
  logic [3:0]   rule_index;
  logic         rule_enable;
  logic [63:0]  rule_value;
  logic [63:0]  rule_mask;
  logic [11:0]  rule_enabled;

  logic [7:0]   incr_ns;
  logic [31:0]  incr_frac;
  logic         servo_enable;
  logic [3:0]   servo_kp;
  logic [3:0]   servo_ki;
  logic [47:0]  set_sec;
  logic [29:0]  set_ns;
  logic         capture;
  logic         load_now;
  logic         arm_load;
  logic         incr_write;
  logic [47:0]  capture_sec;
  logic [29:0]  capture_ns;
  logic         load_armed;
  logic [31:0]  servo_error;
  logic [31:0]  servo_integral;
  logic [29:0]  pps_ns;
  logic [31:0]  pps_sec_lo;
  logic [7:0]   incr_eff_ns;
  logic [31:0]  incr_eff_frac;
  logic [47:0]  stamp_sec;
  logic [29:0]  stamp_ns;

  logic [7:0]   hold;
  logic [7:0]   sof_valid;
  logic [15:0]  sof_number;
  logic [7:0]   fifo_valid;
  logic [511:0] fifo_data;
  logic [95:0]  fifo_tag;
  logic [7:0]   fifo_pop;

  logic [7:0]   filt_req_valid;
  logic [511:0] filt_req_window;
  logic [31:0]  filt_req_count;
  logic [7:0]   filt_dec_valid;
  logic [3:0]   filt_dec_rule;

  logic [7:0]   count_frame;
  logic [7:0]   count_drop;
  logic [7:0]   count_fcs;

  logic [7:0]   head_valid;
  logic [7:0]   head_pending;
  logic [383:0] head_sec;
  logic [239:0] head_ns;
  logic [63:0]  head_words;
  logic [7:0]   take;
  logic [7:0]   read_request;
  logic [7:0]   read_done;
  logic [7:0]   emit_valid;
  logic [7:0]   emit_first;
  logic [7:0]   emit_last;
  logic [511:0] emit_data;

  // Reset synchronizers
  tap_reset_sync u_core_reset (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  tap_reset_sync u_rx_reset (
    .clk         (rx_clk),
    .reset_in_n  (rx_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (rx_reset_n)
  );

  tap_reset_sync u_axi_reset (
    .clk         (axi_clk),
    .reset_in_n  (axi_rst_n),
    .test_mode   (test_mode),
    .reset_out_n (axi_reset_n)
  );

  // Streams
  for (genvar s = 0; s < 8; s++) begin : gen_stream
    tap_ingress #(
      .STREAM    (s),
      .GAP_RESET ((s < 4) ? 8 : 16)
    ) u_ingress (
      .rx_clk       (rx_clk),
      .core_clk     (core_clk),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .rx_reset_n   (rx_reset_n),
      .core_reset_n (core_reset_n),
      .rx_data      (rx_data[8*s +: 8]),
      .rx_valid     (rx_valid[s]),
      .rx_start     (rx_start[s]),
      .rx_error     (rx_error[s]),
      .cfg_enable   (cfg_enable[s]),
      .cfg_gap      (cfg_gap[8*s +: 8]),
      .cfg_offset   (cfg_offset),
      .cfg_update   (cfg_update),
      .cfg_busy     (cfg_busy[s]),
      .sof_valid    (sof_valid[s]),
      .sof_number   (sof_number[2*s +: 2]),
      .fifo_valid   (fifo_valid[s]),
      .fifo_data    (fifo_data[64*s +: 64]),
      .fifo_tag     (fifo_tag[12*s +: 12]),
      .fifo_pop     (fifo_pop[s]),
      .hold         (hold[s])
    );

    tap_ring_writer #(
      .STREAM (s)
    ) u_writer (
      .core_clk        (core_clk),
      .core_reset_n    (core_reset_n),
      .test_mode       (test_mode),
      .scan_en         (scan_en),
      .enable          (cfg_enable[s]),
      .hold            (hold[s]),
      .sof_valid       (sof_valid[s]),
      .sof_number      (sof_number[2*s +: 2]),
      .fifo_valid      (fifo_valid[s]),
      .fifo_data       (fifo_data[64*s +: 64]),
      .fifo_tag        (fifo_tag[12*s +: 12]),
      .fifo_pop        (fifo_pop[s]),
      .stamp_sec       (stamp_sec),
      .stamp_ns        (stamp_ns),
      .filt_req_valid  (filt_req_valid[s]),
      .filt_req_window (filt_req_window[64*s +: 64]),
      .filt_req_count  (filt_req_count[4*s +: 4]),
      .filt_dec_valid  (filt_dec_valid[s]),
      .filt_dec_rule   (filt_dec_rule),
      .count_frame     (count_frame[s]),
      .count_drop      (count_drop[s]),
      .count_fcs       (count_fcs[s]),
      .head_valid      (head_valid[s]),
      .head_pending    (head_pending[s]),
      .head_sec        (head_sec[48*s +: 48]),
      .head_ns         (head_ns[30*s +: 30]),
      .head_words      (head_words[8*s +: 8]),
      .take            (take[s]),
      .read_request    (read_request[s]),
      .read_done       (read_done[s]),
      .emit_valid      (emit_valid[s]),
      .emit_first      (emit_first[s]),
      .emit_last       (emit_last[s]),
      .emit_data       (emit_data[64*s +: 64])
    );
  end

  // Filter
  tap_filter #(
    .RULES (RULES)
  ) u_filter (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .rule_apply   (rule_apply),
    .rule_index   (rule_index),
    .rule_enable  (rule_enable),
    .rule_value   (rule_value),
    .rule_mask    (rule_mask),
    .rule_enabled (rule_enabled),
    .req_valid    (filt_req_valid),
    .req_window   (filt_req_window),
    .req_count    (filt_req_count),
    .dec_valid    (filt_dec_valid),
    .dec_rule     (filt_dec_rule)
  );

  // Time
  tap_time u_time (
    .core_clk       (core_clk),
    .core_reset_n   (core_reset_n),
    .pps_in         (pps_in),
    .incr_ns        (incr_ns),
    .incr_frac      (incr_frac),
    .servo_enable   (servo_enable),
    .servo_kp       (servo_kp),
    .servo_ki       (servo_ki),
    .set_sec        (set_sec),
    .set_ns         (set_ns),
    .capture        (capture),
    .load_now       (load_now),
    .arm_load       (arm_load),
    .incr_write     (incr_write),
    .capture_sec    (capture_sec),
    .capture_ns     (capture_ns),
    .load_armed     (load_armed),
    .servo_error    (servo_error),
    .servo_integral (servo_integral),
    .pps_ns         (pps_ns),
    .pps_sec_lo     (pps_sec_lo),
    .incr_eff_ns    (incr_eff_ns),
    .incr_eff_frac  (incr_eff_frac),
    .stamp_sec      (stamp_sec),
    .stamp_ns       (stamp_ns)
  );

  // Drain
  tap_drain u_drain (
    .core_clk     (core_clk),
    .core_reset_n (core_reset_n),
    .head_valid   (head_valid),
    .head_pending (head_pending),
    .head_sec     (head_sec),
    .head_ns      (head_ns),
    .head_words   (head_words),
    .take         (take),
    .read_request (read_request),
    .read_done    (read_done),
    .emit_valid   (emit_valid),
    .emit_first   (emit_first),
    .emit_last    (emit_last),
    .emit_data    (emit_data),
    .drain_data   (drain_data),
    .drain_valid  (drain_valid),
    .drain_first  (drain_first),
    .drain_last   (drain_last),
    .drain_ready  (drain_ready)
  );

  // Register interface
  tap_axi_slave u_axi (
    .axi_clk           (axi_clk),
    .axi_reset_n       (axi_reset_n),
    .core_reset_n      (core_reset_n),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .bus_write_request (bus_write_request),
    .bus_write_address (bus_write_address),
    .bus_write_data    (bus_write_data),
    .bus_write_strobe  (bus_write_strobe),
    .bus_write_done    (bus_write_done),
    .bus_write_error   (bus_write_error),
    .bus_read_request  (bus_read_request),
    .bus_read_address  (bus_read_address),
    .bus_read_done     (bus_read_done),
    .bus_read_error    (bus_read_error),
    .bus_read_data     (bus_read_data)
  );

  tap_regs #(
    .RULES (RULES)
  ) u_regs (
    .core_clk          (core_clk),
    .core_reset_n      (core_reset_n),
    .bus_write_request (bus_write_request),
    .bus_write_address (bus_write_address),
    .bus_write_data    (bus_write_data),
    .bus_write_strobe  (bus_write_strobe),
    .bus_write_done    (bus_write_done),
    .bus_write_error   (bus_write_error),
    .bus_read_request  (bus_read_request),
    .bus_read_address  (bus_read_address),
    .bus_read_done     (bus_read_done),
    .bus_read_error    (bus_read_error),
    .bus_read_data     (bus_read_data),
    .cfg_enable        (cfg_enable),
    .cfg_gap           (cfg_gap),
    .cfg_offset        (cfg_offset),
    .cfg_update        (cfg_update),
    .cfg_busy          (cfg_busy),
    .rule_apply        (rule_apply),
    .rule_index        (rule_index),
    .rule_enable       (rule_enable),
    .rule_value        (rule_value),
    .rule_mask         (rule_mask),
    .rule_enabled      (rule_enabled),
    .incr_ns           (incr_ns),
    .incr_frac         (incr_frac),
    .servo_enable      (servo_enable),
    .servo_kp          (servo_kp),
    .servo_ki          (servo_ki),
    .set_sec           (set_sec),
    .set_ns            (set_ns),
    .capture           (capture),
    .load_now          (load_now),
    .arm_load          (arm_load),
    .incr_write        (incr_write),
    .capture_sec       (capture_sec),
    .capture_ns        (capture_ns),
    .load_armed        (load_armed),
    .servo_error       (servo_error),
    .servo_integral    (servo_integral),
    .pps_ns            (pps_ns),
    .pps_sec_lo        (pps_sec_lo),
    .incr_eff_ns       (incr_eff_ns),
    .incr_eff_frac     (incr_eff_frac),
    .count_frame       (count_frame),
    .count_drop        (count_drop),
    .count_fcs         (count_fcs)
  );

  // Scan chains are stitched after placement
  assign scan_out = 16'b0;

endmodule
