// Self-checking testbench of harrisite_tap
`timescale 1ns / 1ps

module harrisite_tap_tb;
  import tap_model_pkg::*;
  import tap_scoreboard_pkg::*;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 8.695;
  real core_high_ns;
  real core_low_ns;
  localparam real RX_PERIOD_NS = 8.0;
  localparam real RX_PHASE_NS = 2.001;
  localparam real RESET_NS = 200.0;

  // ports
  logic core_clk = 0;
  logic axi_clk = 0;
  logic rx_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic rx_rst_n = 0;
  logic [63:0] rx_data = 0;
  logic [7:0] rx_valid = 0;
  logic [7:0] rx_start = 0;
  logic [7:0] rx_error = 0;
  wire [63:0] drain_data;
  wire drain_valid;
  wire drain_first;
  wire drain_last;
  logic drain_ready = 0;
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1;
  logic pps_in = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic [15:0] scan_in = 0;
  wire [15:0] scan_out;

  harrisite_tap dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rx_clk(rx_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .rx_start(rx_start),
    .rx_error(rx_error),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_ready(drain_ready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .pps_in(pps_in),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // models
  tap_random random;
  tap_history history;
  tap_time_model time_model;
  tap_scoreboard board;
  tap_rx_model rx_model[STREAMS];

  // Clocks. axi_clk and the core edge count change in the same step as core_clk, so every
  // process woken by an edge sees both.
  longint n_core = 0;
  longint n_axi = 0;
  real t_first_core_edge;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = real'(longint'(period_ns * 500.0)) / 1000.0;
    core_low_ns = real'(longint'(period_ns * 1000.0)) / 1000.0 - core_high_ns;
    t_first_core_edge = core_low_ns;
    forever begin
      #(core_low_ns);
      n_core++;
      if (n_core % 2 == 1) begin
        n_axi++;
        axi_clk = 1;
      end else begin
        axi_clk = 0;
      end
      core_clk = 1;
      #(core_high_ns);
      core_clk = 0;
    end
  end

  initial begin
    #(RX_PHASE_NS);
    forever begin
      rx_clk = 1;
      #(RX_PERIOD_NS / 2.0);
      rx_clk = 0;
      #(RX_PERIOD_NS / 2.0);
    end
  end

  // judging starts once the first reset has acted, and the watchdog ends a hung run
  real watchdog_ns = 1.0e6;
  bit judge = 0;

  // local time and 1PPS as the block should see them, one core cycle at a time
  bit core_sync1 = 0;
  bit core_sync2 = 0;
  bit time_held = 1;
  bit time_known = 1;
  bit pps_sync1 = 0;
  bit pps_sync2 = 0;
  bit pps_sync3 = 0;
  longint unsigned incr_nominal = INCR_RESET;
  longint unsigned incr_in_use = INCR_RESET;
  bit servo_enable = 0;
  int servo_kp = 0;
  int servo_ki = 0;
  int servo_integral = 0;
  int servo_error = 0;
  bit [29:0] pps_ns_model = 0;
  bit [31:0] pps_sec_model = 0;
  bit pps_load_armed = 0;
  bit [29:0] set_ns_model = 0;
  longint unsigned set_sec_model = 0;
  int write_latency = 4;
  longint pps_event_edge = -1;
  int servo_latency = 0;
  bit servo_change_open = 0;

  function automatic int saturate32(longint value);
    if (value > 64'sd2147483647) return 32'h7FFFFFFF;
    if (value < -64'sd2147483648) return 32'h80000000;
    return int'(value);
  endfunction

  // what the last 1PPS event replaced
  bit [29:0] pps_ns_before = 0;
  bit [31:0] pps_sec_before = 0;
  int servo_error_before = 0;
  bit pps_event_loaded = 0;

  task automatic time_event();
    longint unsigned sec, sub;
    pps_event_edge = n_core;
    pps_ns_before = pps_ns_model;
    pps_sec_before = pps_sec_model;
    servo_error_before = servo_error;
    pps_event_loaded = pps_load_armed;
    if (pps_load_armed) begin
      time_model.add(n_core, set_sec_model, longint'(set_ns_model + 26) << 32, incr_in_use, 1);
      pps_load_armed = 0;
      time_known = 1;
      return;
    end
    time_model.at(n_core, sec, sub);
    pps_ns_model = sub >> 32;
    pps_sec_model = sec[31:0];
    servo_error = int'(pps_ns_model) - 26;
    if (servo_error >= 500000000) servo_error -= 1000000000;
    if (servo_enable) begin
      longint correction;
      servo_integral = saturate32(longint'(servo_integral) + longint'(servo_error));
      correction = saturate32((longint'(servo_error) <<< servo_kp) + (longint'(servo_integral) <<< servo_ki));
      incr_in_use = (incr_nominal - longint'(correction)) & 40'hFF_FFFF_FFFF;
      time_model.change_incr(n_core + servo_latency, incr_in_use);
      servo_change_open = 1;
    end
  endtask

  // A load now that lands on the edge of a 1PPS event wins, and the event then changes nothing.
  // One that lands before the event moves the time that the event stored.
  function automatic void pps_after_load(longint load_edge, longint load_write);
    longint unsigned sec, sub;
    if (pps_event_loaded || pps_event_edge < load_edge || pps_event_edge < load_write) return;
    if (servo_enable) begin
      fail("bench: a load now next to a 1PPS event is only modelled with the servo off");
      return;
    end
    if (pps_event_edge == load_edge) begin
      pps_ns_model = pps_ns_before;
      pps_sec_model = pps_sec_before;
      servo_error = servo_error_before;
      return;
    end
    time_model.at(pps_event_edge, sec, sub);
    pps_ns_model = sub >> 32;
    pps_sec_model = sec[31:0];
    servo_error = int'(pps_ns_model) - 26;
    if (servo_error >= 500000000) servo_error -= 1000000000;
  endfunction

  always @(posedge core_clk) if (board != null) begin
    bit next_sync2;
    bit event_now;
    if (!core_rst_n) begin
      core_sync1 = 0;
      core_sync2 = 0;
      pps_sync1 = 0;
      pps_sync2 = 0;
      pps_sync3 = 0;
      if (!time_held) begin
        time_model.add(n_core, 0, 0, 0, 1);
        time_held = 1;
      end
      time_known = 1;
      incr_nominal = INCR_RESET;
      incr_in_use = INCR_RESET;
      servo_enable = 0;
      servo_kp = 0;
      servo_ki = 0;
      servo_integral = 0;
      servo_error = 0;
      pps_ns_model = 0;
      pps_sec_model = 0;
      pps_load_armed = 0;
      set_ns_model = 0;
      set_sec_model = 0;
    end else begin
      next_sync2 = core_sync1;
      event_now = core_sync2 && pps_sync2 && !pps_sync3;
      if (!core_sync2) begin
        pps_sync1 = 0;
        pps_sync2 = 0;
        pps_sync3 = 0;
      end else begin
        pps_sync3 = pps_sync2;
        pps_sync2 = pps_sync1;
        pps_sync1 = pps_in;
      end
      if (time_held && next_sync2) begin
        time_model.add(n_core, 0, 0, INCR_RESET, 1);
        time_held = 0;
      end
      core_sync2 = next_sync2;
      core_sync1 = 1;
      if (event_now) time_event();
    end
  end

  // receive side: sample the pins into the framing model, then drive the next cycle
  class tap_wire_item;
    byte unsigned bytes[$];
    int spacing;
    int gap_after;
    int idle_after[int];
    bit error_at[int];
    bit start = 1;
    int idle_only;
  endclass

  tap_wire_item wire_queue[STREAMS][$];
  tap_wire_item wire_item[STREAMS];
  int wire_index[STREAMS];
  int wire_idle[STREAMS];
  int noise_percent = 50;
  int frames_opened = 0;

  function automatic bit stream_busy(int s);
    return wire_item[s] != null || wire_queue[s].size() > 0 || wire_idle[s] > 0;
  endfunction

  function automatic bit streams_busy();
    for (int s = 0; s < STREAMS; s++) if (stream_busy(s)) return 1;
    return 0;
  endfunction

  always @(posedge rx_clk) if (board != null) begin
    for (int s = 0; s < STREAMS; s++) begin
      tap_frame opened;
      tap_frame closed;
      int gap;
      gap = history.gap_at(s, $realtime);
      closed = rx_model[s].step(rx_valid[s], rx_start[s], rx_error[s], rx_data[8*s +: 8], n_core, $realtime,
                                gap, opened);
      if (!rx_rst_n || !core_rst_n) rx_model[s].forget_starts();
      if (opened != null) begin
        opened.stamp_known = time_known && !time_held;
        board.frame_opened(opened);
        frames_opened++;
      end
    end
    for (int s = 0; s < STREAMS; s++) drive_stream(s);
  end

  task automatic drive_idle(int s);
    bit [31:0] noise = random.word32();
    rx_valid[s] <= 0;
    if (random.below(100) < noise_percent) begin
      rx_start[s] <= noise[0];
      rx_error[s] <= noise[1];
      rx_data[8*s +: 8] <= noise[15:8];
    end else begin
      rx_start[s] <= 0;
      rx_error[s] <= 0;
      rx_data[8*s +: 8] <= 0;
    end
  endtask

  task automatic drive_stream(int s);
    tap_wire_item item;
    if (wire_idle[s] > 0) begin
      wire_idle[s]--;
      drive_idle(s);
      return;
    end
    if (wire_item[s] == null) begin
      if (wire_queue[s].size() == 0) begin
        drive_idle(s);
        return;
      end
      wire_item[s] = wire_queue[s].pop_front();
      wire_index[s] = 0;
      if (wire_item[s].idle_only > 0) begin
        wire_idle[s] = wire_item[s].idle_only - 1;
        wire_item[s] = null;
        drive_idle(s);
        return;
      end
    end
    item = wire_item[s];
    rx_valid[s] <= 1;
    rx_start[s] <= (wire_index[s] == 0) && item.start;
    rx_error[s] <= item.error_at.exists(wire_index[s]);
    rx_data[8*s +: 8] <= item.bytes[wire_index[s]];
    if (item.idle_after.exists(wire_index[s])) wire_idle[s] = item.idle_after[wire_index[s]];
    else wire_idle[s] = item.spacing;
    wire_index[s]++;
    if (wire_index[s] >= item.bytes.size()) begin
      wire_idle[s] = item.gap_after;
      wire_item[s] = null;
    end
  endtask

  // drain port
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  int ready_mode = READY_ALWAYS;
  int ready_percent = 70;
  tap_record record_open;
  int record_expected_words;
  bit word_waiting = 0;
  bit [63:0] held_data;
  bit held_first;
  bit held_last;
  int ready_low_count = 0;
  real word_times[$];
  real t_last_word = 0.0;
  int records_seen = 0;
  int records_cut = 0;
  longint words_moved = 0;

  always @(posedge core_clk) begin
    if (judge) drain_monitor();
    case (ready_mode)
      READY_ALWAYS: drain_ready <= 1;
      READY_RANDOM: drain_ready <= random.below(100) < ready_percent;
      default: drain_ready <= 0;
    endcase
  end

  task automatic drain_monitor();
    if ($isunknown(drain_valid) || (drain_valid && $isunknown({drain_first, drain_last, drain_data})))
      fail("drain port output is unknown");
    if (!core_rst_n) begin
      if (drain_valid !== 1'b0) fail("drain_valid high during core reset");
      if (record_open != null) begin
        records_cut++;
        record_open = null;
      end
      word_waiting = 0;
      return;
    end
    if (word_waiting) begin
      if (drain_valid !== 1'b1) fail("drain_valid fell before its word was taken");
      else if (drain_data !== held_data || drain_first !== held_first || drain_last !== held_last)
        fail("drain word changed while drain_ready was low");
    end
    if (!drain_ready) ready_low_count++;
    if (drain_valid === 1'b1) begin
      if (record_open == null) begin
        if (drain_first !== 1'b1) fail("drain word outside a record without drain_first");
        record_open = new();
        record_open.t_appear = $realtime;
        record_open.ready_low_before = ready_low_count;
        record_expected_words = 0;
        word_times.delete();
      end
      if (drain_ready) begin
        int index = record_open.words.size();
        words_moved++;
        if (index > 0 && drain_first) fail("drain_first inside a record");
        record_open.words.push_back(drain_data);
        word_times.push_back($realtime);
        if (index == 0) record_open.t_first = $realtime;
        if (index == 1) record_expected_words = record_words(drain_data[47:32]);
        if (index >= 1 && (drain_last !== (index + 1 == record_expected_words)))
          fail($sformatf("drain_last is %0d on word %0d of a %0d-word record", drain_last, index,
                         record_expected_words));
        if (drain_last || (index >= 1 && index + 1 >= record_expected_words) || index > 300) begin
          record_open.t_last = $realtime;
          if (index >= 6) record_open.t_six_left = word_times[index - 6];
          t_last_word = $realtime;
          records_seen++;
          board.take_record(record_open);
          record_open = null;
          ready_low_count = 0;
        end
      end
      word_waiting = !drain_ready;
      held_data = drain_data;
      held_first = drain_first;
      held_last = drain_last;
    end else begin
      word_waiting = 0;
    end
  endtask

  // AXI4-Lite master
  bit axi_busy = 0;
  int axi_hang_limit = 2000;
  int bready_delay_max = 0;
  longint axi_write_edge;
  longint axi_read_edge;
  longint axi_write_core_edge;
  real axi_write_time;
  real axi_read_time;
  real axi_write_response_time;
  real axi_read_response_time;
  bit axi_aborted;
  bit skip_calibration = 0;

  task automatic axi_access(input bit do_write, input bit [11:0] write_address, input bit [31:0] write_data,
                            input bit [3:0] strobe, input bit do_read, input bit [11:0] read_address,
                            output bit [1:0] write_response, output bit [1:0] read_response,
                            output bit [31:0] read_data);
    bit write_accepted = !do_write;
    bit read_accepted = !do_read;
    bit write_done = !do_write;
    bit read_done = !do_read;
    int waited = 0;
    int bready_delay = 0;
    real drive_delay = 0.5 * period_ns;
    write_response = 2'bxx;
    read_response = 2'bxx;
    read_data = 0;
    axi_aborted = 0;
    while (axi_busy) @(posedge axi_clk);
    axi_busy = 1;
    while (!axi_rst_n) @(posedge axi_clk);
    @(posedge axi_clk);
    if (do_write) begin
      s_axi_awaddr <= #(drive_delay) write_address;
      s_axi_awvalid <= #(drive_delay) 1;
      s_axi_wdata <= #(drive_delay) write_data;
      s_axi_wstrb <= #(drive_delay) strobe;
      s_axi_wvalid <= #(drive_delay) 1;
    end
    if (do_read) begin
      s_axi_araddr <= #(drive_delay) read_address;
      s_axi_arvalid <= #(drive_delay) 1;
    end
    while (!(write_done && read_done)) begin
      @(posedge axi_clk);
      waited++;
      if (!axi_rst_n) begin
        axi_aborted = 1;
        s_axi_awvalid <= #(drive_delay) 0;
        s_axi_wvalid <= #(drive_delay) 0;
        s_axi_arvalid <= #(drive_delay) 0;
        s_axi_bready <= #(drive_delay) 1;
        break;
      end
      if (waited > axi_hang_limit) begin
        fail($sformatf("AXI access to %03h/%03h gets no handshake", write_address, read_address));
        s_axi_awvalid <= #(drive_delay) 0;
        s_axi_wvalid <= #(drive_delay) 0;
        s_axi_arvalid <= #(drive_delay) 0;
        axi_aborted = 1;
        break;
      end
      if (!write_accepted) begin
        if (s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
          write_accepted = 1;
          axi_write_edge = n_axi;
          axi_write_core_edge = n_core;
          axi_write_time = $realtime;
          s_axi_awvalid <= #(drive_delay) 0;
          s_axi_wvalid <= #(drive_delay) 0;
          if (bready_delay_max > 0) begin
            bready_delay = random.below(bready_delay_max + 1);
            if (bready_delay > 0) s_axi_bready <= #(drive_delay) 0;
          end
        end
      end else if (!write_done) begin
        if (bready_delay > 0) begin
          bready_delay--;
          if (bready_delay == 0) s_axi_bready <= #(drive_delay) 1;
        end else if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
          write_done = 1;
          write_response = s_axi_bresp;
          axi_write_response_time = $realtime;
        end
      end
      if (!read_accepted) begin
        if (s_axi_arready === 1'b1) begin
          read_accepted = 1;
          axi_read_edge = n_axi;
          axi_read_time = $realtime;
          s_axi_arvalid <= #(drive_delay) 0;
        end
      end else if (!read_done) begin
        if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
          read_done = 1;
          read_response = s_axi_rresp;
          read_data = s_axi_rdata;
          axi_read_response_time = $realtime;
        end
      end
    end
    s_axi_bready <= #(drive_delay) 1;
    axi_busy = 0;
  endtask

  // protocol monitor
  int writes_open = 0;
  int reads_open = 0;
  int write_responses = 0;
  int read_responses = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  bit [1:0] b_held;
  bit [1:0] r_held_response;
  bit [31:0] r_held_data;
  real core_reset_fall = -1.0e9;
  real axi_reset_fall = -1.0e9;
  bit bvalid_at_core_reset = 0;
  bit rvalid_at_core_reset = 0;

  always @(posedge axi_clk) begin
    if (judge) axi_monitor();
  end

  task automatic axi_monitor();
    bit held_by_reset;
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}) ||
        (s_axi_bvalid && $isunknown(s_axi_bresp)) || (s_axi_rvalid && $isunknown(s_axi_rresp)))
      fail("AXI handshake output is unknown");
    if (!axi_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("AXI ready high during axi_rst_n, %0.3f ns after it fell", $realtime - axi_reset_fall));
      writes_open = 0;
      reads_open = 0;
      b_waiting = 0;
      r_waiting = 0;
      return;
    end
    held_by_reset = !core_rst_n;
    if (held_by_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
      fail($sformatf("AXI ready high during core_rst_n, %0.3f ns after it fell", $realtime - core_reset_fall));
    if (s_axi_awready !== s_axi_wready) fail("awready and wready differ");
    if (s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) fail("awready high without both write valids");
    if (b_waiting) begin
      if (!s_axi_bvalid) fail("bvalid fell before bready");
      else if (s_axi_bresp !== b_held) fail("bresp changed while waiting for bready");
    end
    if (r_waiting) begin
      if (!s_axi_rvalid) fail("rvalid fell before rready");
      else if (s_axi_rresp !== r_held_response || s_axi_rdata !== r_held_data)
        fail("read response changed while waiting for rready");
    end
    if (s_axi_bvalid) begin
      if (writes_open == 0) fail("write response without an accepted write");
      if (s_axi_bready) begin
        writes_open--;
        write_responses++;
      end
    end
    if (s_axi_rvalid) begin
      if (reads_open == 0) fail("read response without an accepted read");
      if (s_axi_rready) begin
        reads_open--;
        read_responses++;
      end
    end
    if (s_axi_awvalid && s_axi_wvalid && s_axi_awready) begin
      if (writes_open > 0) fail("write accepted before the last write response was taken");
      writes_open++;
    end
    if (s_axi_arvalid && s_axi_arready) begin
      if (reads_open > 0) fail("read accepted before the last read response was taken");
      reads_open++;
    end
    b_waiting = s_axi_bvalid && !s_axi_bready;
    b_held = s_axi_bresp;
    r_waiting = s_axi_rvalid && !s_axi_rready;
    r_held_response = s_axi_rresp;
    r_held_data = s_axi_rdata;
  endtask

  // register mirror and the side effects of writes
  bit [31:0] mirror[bit [11:0]];
  bit [63:0] rule_value_shadow = 0;
  bit [63:0] rule_mask_shadow = 0;

  function automatic void mirror_reset();
    mirror.delete();
    for (int a = 0; a < 12'h400; a += 4) begin
      bit [31:0] value, mask;
      access_e access = reg_access(a, value, mask);
      if (access == REG_RW) mirror[a] = value;
    end
    rule_value_shadow = 0;
    rule_mask_shadow = 0;
  endfunction

  function automatic bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe, bit [31:0] mask);
    bit [31:0] lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old_value & ~lanes) | (data & lanes)) & mask;
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] reset_value, mask;
    bit [11:0] a = {address[11:2], 2'b00};
    access_e access = reg_access(a, reset_value, mask);
    bit [31:0] lanes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    bit [31:0] written = data & lanes;
    if (access == REG_RW && a != 12'h200) mirror[a] = merge(mirror[a], data, strobe, mask);

    if (a == 12'h004 || a == 12'h008 || (a >= 12'h020 && a <= 12'h03C)) begin
      tap_settings version = history.settings_now().copy(axi_write_time);
      version.enable = mirror[12'h004][7:0];
      version.offset = mirror[12'h008][10:0];
      for (int s = 0; s < STREAMS; s++) version.gap[s] = mirror[12'h020 + 4 * s][7:0];
      history.add_settings(version);
    end
    if (a >= 12'h100 && a <= 12'h10C) begin
      rule_value_shadow = {mirror[12'h104], mirror[12'h100]};
      rule_mask_shadow = {mirror[12'h10C], mirror[12'h108]};
    end
    if (a == 12'h110 && strobe[0] && written[3:0] < RULES) begin
      tap_rules version = history.rules_now().copy(axi_write_time);
      int n = written[3:0];
      version.value[n] = rule_value_shadow;
      version.mask[n] = rule_mask_shadow;
      version.enabled[n] = strobe[1] ? written[8] : 0;
      history.add_rules(version);
    end
    if (a == 12'h010) board.clear_counts(written[23:0]);
    if (a == 12'h210) set_ns_model = mirror[a][29:0];
    if (a == 12'h214 || a == 12'h218) set_sec_model = {mirror[12'h218][15:0], mirror[12'h214]};
    if (a == 12'h220 || a == 12'h224) begin
      incr_nominal = {mirror[12'h220][7:0], mirror[12'h224]};
      if (!servo_enable) begin
        incr_in_use = incr_nominal;
        time_model.change_incr(axi_write_core_edge + write_latency, incr_in_use);
      end
    end
    if (a == 12'h228) begin
      bit enable_before = servo_enable;
      servo_enable = mirror[a][0];
      servo_kp = mirror[a][7:4];
      servo_ki = mirror[a][11:8];
      if (!servo_enable) begin
        servo_integral = 0;
        if (incr_in_use != incr_nominal || enable_before) begin
          incr_in_use = incr_nominal;
          time_model.change_incr(axi_write_core_edge + write_latency, incr_in_use);
        end
      end
    end
    if (a == 12'h200) begin
      if (written[1]) pps_load_armed = 1;
      if (written[2]) time_known = 0;
    end
  endfunction

  // One process runs every register access, so that each call site stays small.
  class tap_axi_request;
    int kind;
    bit do_write;
    bit do_read;
    bit [11:0] address;
    bit [11:0] read_address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [31:0] expected;
    bit check;
    string what;
    bit [31:0] result;
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit aborted;
    bit done;
  endclass

  localparam int ACCESS_WRITE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_RAW = 2;

  tap_axi_request axi_requests[$];

  initial begin
    tap_axi_request request;
    bit [1:0] write_response, read_response;
    bit [31:0] data;
    forever begin
      while (axi_requests.size() == 0) @(posedge axi_clk);
      request = axi_requests.pop_front();
      if (request.kind == ACCESS_WRITE) begin
        request.do_write = 1;
        request.do_read = 0;
      end
      if (request.kind == ACCESS_READ) begin
        request.do_write = 0;
        request.do_read = 1;
        request.read_address = request.address;
      end
      axi_access(request.do_write, request.address, request.data, request.strobe, request.do_read,
                 request.read_address, write_response, read_response, data);
      request.write_response = write_response;
      request.read_response = read_response;
      request.result = data;
      request.aborted = axi_aborted;
      if (request.kind == ACCESS_WRITE) finish_write(request);
      if (request.kind == ACCESS_READ) finish_read(request);
      request.done = 1;
    end
  end

  function automatic void finish_write(tap_axi_request request);
    bit [31:0] reset_value, mask;
    access_e access = reg_access(request.address, reset_value, mask);
    if (request.aborted || !core_rst_n) return;
    if (access == REG_NONE) begin
      if (request.write_response !== 2'b10)
        fail($sformatf("write to unmapped %03h answered %02b", request.address, request.write_response));
      return;
    end
    if (request.write_response !== 2'b00)
      fail($sformatf("write to %03h answered %02b", request.address, request.write_response));
    apply_write(request.address, request.data, request.strobe);
  endfunction

  function automatic void finish_read(tap_axi_request request);
    bit [31:0] reset_value, mask;
    access_e access = reg_access(request.address, reset_value, mask);
    if (request.aborted) return;
    if (access == REG_NONE) begin
      if (request.read_response !== 2'b10)
        fail($sformatf("read of unmapped %03h answered %02b", request.address, request.read_response));
      if (request.result !== 0) fail($sformatf("read of unmapped %03h returned %08h", request.address, request.result));
    end else if (request.read_response !== 2'b00) begin
      fail($sformatf("read of %03h answered %02b", request.address, request.read_response));
    end
    if (request.check && request.result !== request.expected)
      fail($sformatf("register %03h%s reads %08h, expected %08h", request.address, request.what, request.result,
                     request.expected));
  endfunction

  // test-side procedures; methods of a class are not inlined at every call
  class tap_bench;
    // shift t off every clock edge by at least 0.2 ns
    function real clear_of_edges(real t);
      for (int pass = 0; pass < 4; pass++) begin
        real core_phase = (t - t_first_core_edge) - period_ns * real'(longint'((t - t_first_core_edge) / period_ns - 0.5));
        real rx_phase = (t - RX_PHASE_NS) - RX_PERIOD_NS * real'(longint'((t - RX_PHASE_NS) / RX_PERIOD_NS - 0.5));
        bit moved = 0;
        if (core_phase < 0.2 || core_phase > period_ns - 0.2 ||
            (core_phase > core_high_ns - 0.2 && core_phase < core_high_ns + 0.2)) begin
          t += 0.45;
          moved = 1;
        end
        if (rx_phase < 0.2 || rx_phase > RX_PERIOD_NS - 0.2 || (rx_phase > 3.8 && rx_phase < 4.2)) begin
          t += 0.45;
          moved = 1;
        end
        if (!moved) break;
      end
      return t;
    endfunction

    task wait_until(real t);
      if (t > $realtime) #(t - $realtime);
    endtask

    task core_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task rx_cycles(int count);
      repeat (count) @(posedge rx_clk);
    endtask

    task axi_cycles(int count);
      repeat (count) @(posedge axi_clk);
    endtask

    // frame builders
    function tap_wire_item make_frame(int s, int length, bit good_fcs = 1);
      tap_wire_item item = new();
      int body = (length > 4) ? length - 4 : length;
      for (int i = 0; i < body; i++) item.bytes.push_back(random.below(256));
      if (length > 4) append_fcs(item.bytes);
      if (!good_fcs) item.bytes[length - 1] = item.bytes[length - 1] ^ 8'h5A;
      item.spacing = (s < 4) ? 0 : 9;
      item.gap_after = (s < 4) ? 20 : 209;
      if (s < 4 && length + item.gap_after < START_SPACING) item.gap_after = START_SPACING - length;
      return item;
    endfunction

    function tap_wire_item make_bytes(int s, int count, bit [31:0] value);
      tap_wire_item item = make_frame(s, count);
      for (int i = 0; i < count; i++) item.bytes[i] = value[8*i +: 8];
      return item;
    endfunction

    function tap_wire_item make_idle(int cycles);
      tap_wire_item item = new();
      item.idle_only = cycles;
      return item;
    endfunction

    function int slot_cycles(int s);
      return (s < 4) ? 1 : 10;
    endfunction

    // re-seal the FCS after bytes were placed
    function void reseal(tap_wire_item item);
      int length = item.bytes.size();
      if (length <= 4) return;
      repeat (4) void'(item.bytes.pop_back());
      append_fcs(item.bytes);
    endfunction

    task send(int s, tap_wire_item item);
      wire_queue[s].push_back(item);
    endtask

    task wait_wire_idle(real timeout_ns = 400000.0);
      real limit = $realtime + timeout_ns;
      while (streams_busy() && $realtime < limit) rx_cycles(16);
      if (streams_busy()) fail("receive traffic did not finish");
      rx_cycles(300);
    endtask

    task wait_drained(real timeout_ns = 60000.0);
      real limit = $realtime + timeout_ns;
      int ready_before = ready_mode;
      ready_mode = READY_ALWAYS;
      core_cycles(4);
      while ($realtime < limit) begin
        int last_words = words_moved;
        core_cycles(400);
        if (words_moved == last_words && record_open == null) break;
      end
      ready_mode = ready_before;
    endtask

    // both channels at once, no checks
    task axi_raw(input bit do_write, input bit [11:0] write_address, input bit [31:0] write_data,
                           input bit [3:0] strobe, input bit do_read, input bit [11:0] read_address,
                           output bit [1:0] write_response, output bit [1:0] read_response,
                           output bit [31:0] read_data);
      tap_axi_request request = new();
      request.kind = ACCESS_RAW;
      request.do_write = do_write;
      request.do_read = do_read;
      request.address = write_address;
      request.read_address = read_address;
      request.data = write_data;
      request.strobe = strobe;
      axi_call(request);
      write_response = request.write_response;
      read_response = request.read_response;
      read_data = request.result;
    endtask

    task axi_call(tap_axi_request request);
      axi_requests.push_back(request);
      while (!request.done) @(posedge axi_clk);
    endtask

    task reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
      tap_axi_request request = new();
      request.kind = ACCESS_WRITE;
      request.address = address;
      request.data = data;
      request.strobe = strobe;
      axi_call(request);
    endtask

    task reg_read(bit [11:0] address, output bit [31:0] data);
      tap_axi_request request = new();
      request.kind = ACCESS_READ;
      request.address = address;
      axi_call(request);
      data = request.result;
    endtask

    task reg_expect(bit [11:0] address, bit [31:0] expected, string what = "");
      tap_axi_request request = new();
      request.kind = ACCESS_READ;
      request.address = address;
      request.expected = expected;
      request.check = 1;
      request.what = what;
      axi_call(request);
    endtask

    // settings writes and resets so far, each of which may start a copy
    function int settings_events();
      return history.settings.size() + history.rx_assert.size() + history.core_assert.size();
    endfunction

    // Settings take effect once STATUS bit 0 is clear. With every copy loaded, the bit must stay
    // clear until the next settings write or reset.
    task wait_settings(real timeout_ns = 300000.0);
      bit [31:0] data;
      real limit = $realtime + timeout_ns;
      int events;
      axi_cycles(2);
      do begin
        events = settings_events();
        reg_read(12'h00C, data);
      end while (data[0] && $realtime < limit);
      if (data[0]) fail("STATUS bit 0 stays set");
      for (int i = 0; i < 4 && !data[0]; i++) begin
        axi_cycles(3 * i);
        reg_read(12'h00C, data);
        if (data[0] && settings_events() == events)
          fail("STATUS bit 0 set again with no settings write or reset since it read 0");
      end
      wait_until($realtime + COPY_NS);
    endtask

    task set_enables(bit [7:0] mask);
      reg_write(12'h004, mask);
    endtask

    task set_rule(int n, bit [63:0] value, bit [63:0] mask, bit enable);
      reg_write(12'h100, value[31:0]);
      reg_write(12'h104, value[63:32]);
      reg_write(12'h108, mask[31:0]);
      reg_write(12'h10C, mask[63:32]);
      reg_write(12'h110, {23'b0, enable, 4'b0, 4'(n)});
    endtask

    task check_rule_enabled();
      bit [31:0] expected = 0;
      tap_rules rules = history.rules_now();
      for (int n = 0; n < RULES; n++) expected[n] = rules.enabled[n];
      reg_expect(12'h114, expected, " (RULE_ENABLED)");
    endtask

    // counters against the scoreboard
    task check_counters(string where);
      for (int s = 0; s < STREAMS; s++) begin
        bit [31:0] frames, drops, fcs;
        reg_read(12'h300 + 4 * s, frames);
        reg_read(12'h320 + 4 * s, drops);
        reg_read(12'h340 + 4 * s, fcs);
        if (frames < board.frames_min[s] || frames > board.frames_max[s])
          fail($sformatf("%s: FRAMES%0d is %0d, expected %0d to %0d", where, s, frames, board.frames_min[s],
                         board.frames_max[s]));
        if (drops < board.drops_min[s] || drops > board.drops_max[s])
          fail($sformatf("%s: DROPS%0d is %0d, expected %0d to %0d", where, s, drops, board.drops_min[s],
                         board.drops_max[s]));
        if (fcs < board.fcs_min[s] || fcs > board.fcs_max[s])
          fail($sformatf("%s: FCS_ERRORS%0d is %0d, expected %0d to %0d", where, s, fcs, board.fcs_min[s],
                         board.fcs_max[s]));
      end
    endtask

    // all frames out, everything resolved, counters compared
    task settle(string where, bit counters = 1);
      wait_wire_idle();
      wait_until($realtime + COMMIT_NS);
      wait_drained();
      board.finish_frames();
      if (counters) check_counters(where);
    endtask

    // local time from the registers
    task read_capture(output longint unsigned sec, output longint unsigned ns);
      bit [31:0] low, high, nanoseconds;
      reg_read(12'h204, nanoseconds);
      reg_read(12'h208, low);
      reg_read(12'h20C, high);
      ns = nanoseconds;
      sec = {high[15:0], low};
      if (nanoseconds[31:30] != 0 || high[31:16] != 0) fail("capture registers have bits set above their fields");
    endtask

    // the core edge whose time the capture holds, or -1
    function longint find_capture(longint from_edge, longint unsigned sec, longint unsigned ns);
      for (longint n = from_edge - 2; n < from_edge + 64; n++) begin
        longint unsigned model_sec, model_sub;
        time_model.at(n, model_sec, model_sub);
        if (model_sec == sec && (model_sub >> 32) + 1 >= ns && (model_sub >> 32) <= ns + 1) return n;
      end
      return -1;
    endfunction

    task capture_check(string where, output longint found);
      longint unsigned sec, ns;
      longint edge_index;
      reg_write(12'h200, 1);
      edge_index = axi_write_core_edge;
      read_capture(sec, ns);
      found = -1;
      if (!time_known) return;
      found = find_capture(edge_index, sec, ns);
      if (found < 0) begin
        longint unsigned model_sec, model_sub;
        time_model.at(edge_index, model_sec, model_sub);
        fail($sformatf("%s: captured time %0d.%09d is not local time near the write (%0d.%09d at its edge)", where,
                       sec, ns, model_sec, model_sub >> 32));
      end
    endtask

    task calibrate_latency();
      longint found;
      capture_check("calibration", found);
      if (found >= 0) begin
        write_latency = int'(found - axi_write_core_edge) + 1;
        note($sformatf("capture lands %0d core cycles after the write handshake", write_latency));
      end
    endtask

    longint last_load_edge = -1;

    // Load now. A capture-only write after it finds the cycle of the load, through the capture
    // latency measured at start-up, and the capture in the loading write must hold the time of
    // one of the two cycles before it.
    task load_now(longint unsigned sec, bit [29:0] ns);
      set_load(sec, ns);
      load_commit(sec, ns);
    endtask

    task set_load(longint unsigned sec, bit [29:0] ns);
      reg_write(12'h210, ns);
      reg_write(12'h214, sec[31:0]);
      reg_write(12'h218, sec[47:32]);
    endtask

    task load_commit(longint unsigned sec, bit [29:0] ns);
      longint unsigned old_sec, old_ns, new_sec, new_ns;
      longint load_write, check_write, load_edge;
      bit known = time_known;
      int steps = -1;
      board.time_pending = 1;
      reg_write(12'h200, 32'h5);
      load_write = axi_write_core_edge;
      read_capture(old_sec, old_ns);
      reg_write(12'h200, 32'h1);
      check_write = axi_write_core_edge;
      read_capture(new_sec, new_ns);
      for (int k = 0; k < 400; k++) begin
        longint unsigned total = (longint'(ns) << 32) + longint'(k) * incr_in_use;
        if (new_sec == sec + total / SUB_PER_SEC && new_ns == (total % SUB_PER_SEC) >> 32) begin
          steps = k;
          break;
        end
      end
      if (steps < 0) begin
        fail($sformatf("capture after a load now holds %0d.%09d, which the loaded time %0d.%09d never reaches",
                       new_sec, new_ns, sec, ns));
        load_edge = load_write + write_latency;
      end else begin
        load_edge = check_write + write_latency - 1 - steps;
      end
      if (load_edge < load_write || load_edge > load_write + 64)
        fail($sformatf("load now took effect %0d core cycles after its write", load_edge - load_write));
      if (known) begin
        longint unsigned before_sec, before_sub;
        bit seen = capture_before(load_edge, old_sec, old_ns);
        if (!seen && servo_change_open && time_model.last_is_change()) begin
          longint first = time_model.last_start();
          for (int shift = 1; shift <= 32 && !seen; shift++) begin
            time_model.move_last(first + shift);
            seen = capture_before(load_edge, old_sec, old_ns);
            if (seen) begin
              servo_latency += shift;
              note($sformatf("the servo increment takes effect %0d core cycles after its 1PPS event", servo_latency));
            end
          end
          if (!seen) time_model.move_last(first);
        end
        if (!seen) begin
          time_model.at(load_edge - 1, before_sec, before_sub);
          fail($sformatf("capture with load now holds %0d.%09d, not the time just before the load (%0d.%09d)",
                         old_sec, old_ns, before_sec, before_sub >> 32));
        end
      end
      time_model.add(load_edge, sec, longint'(ns) << 32, incr_in_use, 1);
      last_load_edge = load_edge;
      pps_after_load(load_edge, load_write);
      servo_change_open = 0;
      time_known = 1;
      board.time_resolved();
    endtask

    function bit capture_before(longint load_edge, longint unsigned sec, longint unsigned ns);
      longint unsigned model_sec, model_sub;
      for (longint n = load_edge - 2; n < load_edge; n++) begin
        time_model.at(n, model_sec, model_sub);
        if (model_sec == sec && (model_sub >> 32) + 1 >= ns && (model_sub >> 32) <= ns + 1) return 1;
      end
      return 0;
    endfunction

    // drive a 1PPS edge so that its event falls on core edge target
    task pps_pulse_at_edge(longint target);
      real edge_time = t_first_core_edge + real'(target - 1) * period_ns;
      real rise = edge_time - 3.0 * period_ns + 0.3 * period_ns + 0.4 * period_ns * real'(random.below(100)) / 100.0;
      rise = clear_of_edges(rise);
      wait_until(rise);
      pps_in = 1;
      #(20.0 * period_ns);
      pps_in = 0;
      #(8.0 * period_ns);
    endtask

    task pps_pulse_now();
      real rise = clear_of_edges($realtime + 3.0 + 10.0 * real'(random.below(100)) / 100.0);
      wait_until(rise);
      pps_in = 1;
      #(20.0 * period_ns);
      pps_in = 0;
      #(8.0 * period_ns);
    endtask

    // resets
    task reset_pin(int which, real length_ns);
      real start = clear_of_edges($realtime);
      real stop;
      wait_until(start);
      case (which)
        0: begin
          bvalid_at_core_reset = s_axi_bvalid;
          rvalid_at_core_reset = s_axi_rvalid;
          core_rst_n = 0;
          core_reset_fall = $realtime;
          history.reset_asserted(1, $realtime);
          board.core_reset();
          mirror_reset();
        end
        1: begin
          rx_rst_n = 0;
          history.reset_asserted(0, $realtime);
        end
        default: begin
          axi_rst_n = 0;
          axi_reset_fall = $realtime;
        end
      endcase
      stop = clear_of_edges($realtime + length_ns);
      wait_until(stop);
      case (which)
        0: begin
          core_rst_n = 1;
          history.reset_released(1, $realtime);
        end
        1: begin
          rx_rst_n = 1;
          history.reset_released(0, $realtime);
        end
        default: axi_rst_n = 1;
      endcase
    endtask

    // several resets at once, each with its own start and length
    task reset_group(bit core, bit rx, bit axi, real length_ns, real skew_ns = 0.0);
      fork
        if (core) reset_pin(0, length_ns);
        if (rx) begin
          #(skew_ns);
          reset_pin(1, length_ns);
        end
        if (axi) begin
          #(2.0 * skew_ns);
          reset_pin(2, length_ns);
        end
      join
    endtask

    task start_up();
      core_rst_n = 0;
      rx_rst_n = 0;
      axi_rst_n = 0;
      history.reset_asserted(1, 0.0);
      history.reset_asserted(0, 0.0);
      #(RESET_NS);
      judge = 1;
      #(100.0);
      wait_until(clear_of_edges($realtime));
      rx_rst_n = 1;
      history.reset_released(0, $realtime);
      #(13.1);
      wait_until(clear_of_edges($realtime));
      core_rst_n = 1;
      history.reset_released(1, $realtime);
      #(7.3);
      wait_until(clear_of_edges($realtime));
      axi_rst_n = 1;
      axi_cycles(20);
      if (!skip_calibration) calibrate_latency();
      wait_until($realtime + COPY_NS);
    endtask

    // traffic at line rate, filling exactly window cycles on every stream
    int wire_bytes_offered[STREAMS];

    task fill_stream(int s, int window_cycles, int low, int high, int rule_percent = 0);
      int slots = window_cycles / slot_cycles(s);
      int remaining = slots;
      int forced_low = random.below(3);
      int forced_high = random.below(3);
      int index = 0;
      send(s, make_idle(8 * slot_cycles(s)));
      while (remaining > 0) begin
        int length;
        tap_wire_item item;
        if (remaining > 2 * (high + 20)) begin
          length = random.range(low, high);
          if (index == forced_low) length = low;
          if (index == forced_high + 3) length = high;
        end else if (remaining >= low + 20 && remaining <= high + 20) begin
          length = remaining - 20;
        end else begin
          length = remaining / 2 - 20;
        end
        item = make_frame(s, length);
        if (rule_percent > 0 && random.below(100) < rule_percent) plant_rule_window(item);
        wire_bytes_offered[s] += length + 20;
        remaining -= length + 20;
        send(s, item);
        index++;
      end
    endtask

    // copy the value of a random enabled rule into the filter window
    task plant_rule_window(tap_wire_item item);
      tap_rules rules = history.rules_now();
      int offset = history.settings_now().offset;
      int n = random.below(RULES);
      if (!rules.enabled[n] || item.bytes.size() < offset + 12) return;
      for (int i = 0; i < 8; i++) begin
        bit [7:0] mask = rules.mask[n][8*i +: 8];
        bit [7:0] value = rules.value[n][8*i +: 8];
        item.bytes[offset + i] = (item.bytes[offset + i] & ~mask) | (value & mask);
      end
      reseal(item);
    endtask

    task random_rules(int count, int enable_percent = 85);
      for (int n = 0; n < count; n++) begin
        bit [63:0] mask = 0;
        int width = random.range(1, 8);
        for (int i = 0; i < width; i++) mask[8 * random.below(8) +: 8] = 8'hFF;
        if (random.chance(20)) mask = {random.word32(), random.word32()};
        set_rule(n, {random.word32(), random.word32()}, mask, random.chance(enable_percent));
      end
    endtask

    `include "harrisite_tap_tests.svh"
    `include "harrisite_tap_sweep.svh"

  endclass

  tap_bench bench;

  // watchdog

  initial begin
    #(1.0);
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, $realtime));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    end
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("noise=%d", noise_percent));
    void'($value$plusargs("fail_limit=%d", fail_limit));
    random = new(longint'(seed) * 64'd7919 + 64'd17);
    history = new();
    time_model = new();
    for (int s = 0; s < STREAMS; s++) rx_model[s] = new(s);
    #(0.001);
    board = new(history, time_model, period_ns);
    mirror_reset();
    skip_calibration = test_name == "axi";
    $display("harrisite_tap_tb: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, period_ns);
    bench = new();
    bench.start_up();
    bench.run_test();
    if (board.time_pending) board.time_resolved();
    board.finish_frames();
    board.check_port();
    $display("summary: %0d frames opened, %0d records, %0d delivered, %0d stamps checked (%0.3f to %0.3f ns), %0d order pairs, step back %0.1f ns, %0d records cut",
             frames_opened, records_seen, board.delivered_total, board.checked_stamps, board.stamp_low_ns,
             board.stamp_high_ns, board.checked_order, board.worst_step_back_ns, records_cut);
    $display("summary: last byte to first word with the drain idle, %0d records, worst %0.1f ns",
             board.checked_commits, board.worst_commit_ns);
    for (int s = 0; s < STREAMS; s++)
      if (rx_model[s].unclear_starts > 0)
        fail($sformatf("bench: stream %0d had %0d starts whose spacing depends on which start counts", s,
                       rx_model[s].unclear_starts));
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures in test %s", failures, test_name);
      $error("harrisite_tap_tb failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
