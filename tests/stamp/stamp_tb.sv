// Timestamp error over the phase between rx_clk and core_clk, and the load at 1PPS, from the ports
`timescale 1ns / 100fs

module stamp_tb;
  import tap_model_pkg::*;

  // run settings
  string test_name = "sweep";
  real period_ns = 8.0;
  real skew_ns = 0.0;
  int frames = 200;
  int seed = 1;
  int bin_count = 16;
  int incr_ns_value = 8;
  longint unsigned incr_frac_value = 32'hB21642C8;
  real lead_ns = 0.0;

  // Times are counted in ticks of 100 fs. The rx phase sits half a picosecond off the grid of the core
  // periods, so that no rx edge meets a core edge and no outcome rests on the order of events in one step.
  localparam longint TICKS_PER_NS = 10000;
  localparam longint RX_PERIOD_TICKS = 8 * TICKS_PER_NS;
  localparam longint RX_FIRST_TICKS = 10005;
  localparam int FRAME_BYTES = 16;
  localparam int START_STAGGER = 6;
  localparam int FRAME_SPACING = START_STAGGER * STREAMS;
  localparam int SPACING_SPREAD = 8;
  localparam int REPORT_LIMIT = 10;

  longint core_period_ticks;
  longint core_high_ticks;
  longint core_first_ticks;
  longint rx_delay_ticks;
  longint core_delay_ticks;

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
  logic [11:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic s_axi_wvalid = 0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic [11:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic pps_in = 0;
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
    .drain_ready(1'b1),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(4'hF),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b1),
    .pps_in(pps_in),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // failures
  int failures = 0;

  function automatic void fail(string kind, string message);
    failures++;
    if (failures <= REPORT_LIMIT) $display("BENCH FAIL %s: %s", kind, message);
    else if (failures == REPORT_LIMIT + 1) $display("BENCH FAIL %s: further failures are counted only", kind);
  endfunction

  // nanoseconds with their sign, three decimals
  function automatic string signed_ns(real value);
    return $sformatf("%s%0.3f", (value < 0.0) ? "-" : "+", (value < 0.0) ? -value : value);
  endfunction

  function automatic real ns_of(longint ticks);
    return real'(ticks) / real'(TICKS_PER_NS);
  endfunction

  // Pin edges, the reference of the stamp and the margin. A skew moves a clock port of the block against them:
  // a positive one delays rx_clk, a negative one core_clk and axi_clk. It stands for an edge of the capture
  // window of the first synchronizer stage, for which the RTL has no delays.
  function automatic longint core_pin_time(longint n);
    return core_first_ticks + (n - 1) * core_period_ticks;
  endfunction

  function automatic longint core_edges_by(longint t);
    if (t < core_first_ticks) return 0;
    return (t - core_first_ticks) / core_period_ticks + 1;
  endfunction

  function automatic longint rx_pin_time(longint k);
    return RX_FIRST_TICKS + (k - 1) * RX_PERIOD_TICKS;
  endfunction

  // clocks, started once the run settings are read
  longint n_core = 0;
  longint n_rx = 0;
  bit settings_read = 0;

  initial begin
    wait (settings_read);
    #(ns_of(core_first_ticks + core_delay_ticks));
    forever begin
      n_core++;
      axi_clk = (n_core % 2 == 1);
      core_clk = 1;
      #(ns_of(core_high_ticks));
      core_clk = 0;
      #(ns_of(core_period_ticks - core_high_ticks));
    end
  end

  initial begin
    wait (settings_read);
    #(ns_of(RX_FIRST_TICKS + rx_delay_ticks));
    forever begin
      n_rx++;
      rx_clk = 1;
      #(ns_of(RX_PERIOD_TICKS / 2));
      rx_clk = 0;
      #(ns_of(RX_PERIOD_TICKS / 2));
    end
  end

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // AXI4-Lite, one access at a time. write_edge is the core edge of the write handshake.
  localparam int AXI_LIMIT = 200;
  longint write_edge;

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    int waited = 0;
    real drive = 0.5 * period_ns;
    @(posedge axi_clk);
    #(drive);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < AXI_LIMIT);
    write_edge = n_core;
    #(drive);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_bvalid && waited < AXI_LIMIT);
    if (waited >= AXI_LIMIT) fail("axi", $sformatf("write of %03h gets no handshake or response", address));
    else if (s_axi_bresp != 2'b00) fail("axi", $sformatf("write of %03h answered %b", address, s_axi_bresp));
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    int waited = 0;
    real drive = 0.5 * period_ns;
    @(posedge axi_clk);
    #(drive);
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_arready && waited < AXI_LIMIT);
    #(drive);
    s_axi_arvalid = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_rvalid && waited < AXI_LIMIT);
    data = s_axi_rdata;
    if (waited >= AXI_LIMIT) fail("axi", $sformatf("read of %03h gets no handshake or response", address));
    else if (s_axi_rresp != 2'b00) fail("axi", $sformatf("read of %03h answered %b", address, s_axi_rresp));
  endtask

  // Local time after each core edge, as the scoreboard keeps it
  tap_time_model time_model = new();
  longint unsigned incr_in_use = INCR_RESET;
  longint capture_latency = 0;

  task automatic read_capture(output longint unsigned sec, output longint unsigned ns);
    bit [31:0] nanoseconds, low, high;
    axi_read(12'h204, nanoseconds);
    axi_read(12'h208, low);
    axi_read(12'h20C, high);
    sec = {high[15:0], low};
    ns = nanoseconds;
  endtask

  function automatic bit time_matches(longint n, longint unsigned sec, longint unsigned ns);
    longint unsigned model_sec, model_sub;
    time_model.at(n, model_sec, model_sub);
    return model_sec == sec && (model_sub >> 32) == ns;
  endfunction

  // The capture holds the time of a fixed core edge after its write handshake. The first capture finds that
  // edge against the time since reset, which advances by the reset increment from the third core edge on.
  task automatic calibrate();
    longint unsigned sec, ns;
    longint handshake;
    axi_write(12'h200, 1);
    handshake = write_edge;
    read_capture(sec, ns);
    for (longint n = handshake - 2; n < handshake + 64; n++) begin
      if (time_matches(n, sec, ns)) begin
        capture_latency = n - handshake;
        $display("stamp_tb: the capture holds the time of the core edge %0d after its write handshake",
                 capture_latency);
        return;
      end
    end
    fail("time", $sformatf("captured time %0d.%09d is not the local time near its write", sec, ns));
  endtask

  // capture now and compare with the model
  task automatic check_time(string where);
    longint unsigned sec, ns, model_sec, model_sub;
    longint edge_index;
    axi_write(12'h200, 1);
    edge_index = write_edge + capture_latency;
    read_capture(sec, ns);
    if (!time_matches(edge_index, sec, ns)) begin
      time_model.at(edge_index, model_sec, model_sub);
      fail("time", $sformatf("%s: captured %0d.%09d, local time %0d.%09d", where, sec, ns, model_sec,
                             model_sub >> 32));
    end
  endtask

  // Increment as the driver writes it, then a load now that starts the model afresh. The capture after the
  // load finds the edge of the load from the steps that the time has made since.
  task automatic set_increment_and_time(longint unsigned sec, bit [29:0] ns);
    longint unsigned captured_sec, captured_ns;
    longint capture_edge;
    int steps = -1;
    axi_write(12'h224, incr_frac_value);
    axi_write(12'h220, incr_ns_value);
    incr_in_use = {8'(incr_ns_value), 32'(incr_frac_value)};
    axi_write(12'h210, ns);
    axi_write(12'h214, sec[31:0]);
    axi_write(12'h218, sec[47:32]);
    axi_write(12'h200, 4);
    axi_write(12'h200, 1);
    capture_edge = write_edge + capture_latency;
    read_capture(captured_sec, captured_ns);
    for (int k = 0; k < 400; k++) begin
      longint unsigned total = (longint'(ns) << 32) + longint'(k) * incr_in_use;
      if (captured_sec == sec + total / SUB_PER_SEC && captured_ns == (total % SUB_PER_SEC) >> 32) begin
        steps = k;
        break;
      end
    end
    if (steps < 0) begin
      fail("time", $sformatf("capture after the load holds %0d.%09d, which %0d.%09d never reaches", captured_sec,
                             captured_ns, sec, ns));
      return;
    end
    time_model.add(capture_edge - steps, sec, longint'(ns) << 32, incr_in_use, 1);
    $display("stamp_tb: increment %0d.%08h ns, time loaded at core edge %0d", incr_ns_value, incr_frac_value,
             capture_edge - steps);
  endtask

  // resets, released clear of the clock edges
  longint core_release_edge;

  task automatic start_up();
    #(200.0);
    @(negedge rx_clk);
    rx_rst_n = 1;
    @(negedge core_clk);
    core_rst_n = 1;
    core_release_edge = n_core;
    time_model.add(core_release_edge + 2, 0, 0, INCR_RESET, 1);
    @(negedge core_clk);
    axi_rst_n = 1;
    wait_core(40);
    calibrate();
  endtask

  // Sweep: frames on every stream, starts staggered so that one comes every few rx cycles
  class stamp_frame;
    int stream;
    int serial;
    longint start_edge;
    longint n_sample;
    longint margin_ticks;
    byte unsigned bytes[$];
    real error_ns;
  endclass

  stamp_frame schedule[STREAMS][$];
  stamp_frame expected[STREAMS][$];
  stamp_frame done[$];
  bit sweep_on = 0;

  function automatic stamp_frame make_frame(int s, int serial, longint start_edge);
    stamp_frame frame = new();
    longint e2 = rx_pin_time(start_edge + 2);
    frame.stream = s;
    frame.serial = serial;
    frame.start_edge = start_edge;
    frame.n_sample = core_edges_by(rx_pin_time(start_edge));
    frame.margin_ticks = core_pin_time(core_edges_by(e2 - 1) + 1) - e2;
    for (int i = 0; i < FRAME_BYTES - 4; i++) frame.bytes.push_back(8'((serial * 13 + i * 7 + s) & 8'hFF));
    append_fcs(frame.bytes);
    return frame;
  endfunction

  // Drive the byte that the next rx edge samples
  always @(posedge rx_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      bit driven;
      stamp_frame frame;
      longint index;
      driven = 0;
      if (sweep_on && schedule[s].size() > 0) begin
        frame = schedule[s][0];
        index = n_rx + 1 - frame.start_edge;
        if (index >= 0 && index < frame.bytes.size()) begin
          rx_valid[s] <= 1;
          rx_start[s] <= (index == 0);
          rx_data[8*s +: 8] <= frame.bytes[index];
          driven = 1;
          if (index == 0) expected[s].push_back(frame);
          if (index == frame.bytes.size() - 1) void'(schedule[s].pop_front());
        end
      end
      if (!driven) begin
        rx_valid[s] <= 0;
        rx_start[s] <= 0;
        rx_data[8*s +: 8] <= 8'h00;
      end
      rx_error[s] <= 0;
    end
  end

  // records from the drain port
  int word_index = 0;
  bit [63:0] header0;
  bit [63:0] header1;
  int records = 0;

  always @(posedge core_clk) if (core_rst_n && drain_valid) begin
    if (drain_first && word_index != 0) fail("record", "drain_first inside a record");
    if (drain_first) word_index = 0;
    if (word_index == 0) header0 = drain_data;
    if (word_index == 1) header1 = drain_data;
    word_index++;
    if (drain_last) begin
      take_record(word_index);
      word_index = 0;
    end
  end

  function automatic void take_record(int words);
    int s = header1[26:24];
    int length = header1[47:32];
    longint unsigned sec_dut = {header1[63:48], header0[63:32]};
    longint unsigned ns_dut = header0[29:0];
    longint unsigned sec, sub;
    stamp_frame frame;
    records++;
    if (expected[s].size() == 0) begin
      fail("record", $sformatf("stream %0d: record without a frame", s));
      return;
    end
    frame = expected[s].pop_front();
    if (length != frame.bytes.size() || header1[19:16] != 4'd15 || header1[2:0] != 3'b000 ||
        words != record_words(length))
      fail("record", $sformatf("stream %0d frame %0d: header %016h %016h, %0d words", s, frame.serial, header1,
                               header0, words));
    time_model.at(frame.n_sample, sec, sub);
    frame.error_ns = stamp_difference(sec_dut, ns_dut, sec, sub);
    done.push_back(frame);
  endfunction

  // Error against the margin of the rx edge that launches the frame number before the next core edge. Errors
  // fall in groups a core cycle apart, each up to 1 ns wide where the local time has a fraction, and each group
  // is listed with the margins that gave it.
  task automatic report_sweep();
    int count[] = new[bin_count];
    real low[] = new[bin_count];
    real high[] = new[bin_count];
    real group_low[$];
    real group_high[$];
    int group_count[$];
    longint group_from[$];
    longint group_to[$];
    int beyond = 0;
    real worst_low = 1.0e9;
    real worst_high = -1.0e9;
    foreach (done[i]) begin
      stamp_frame frame = done[i];
      int bin = int'(frame.margin_ticks * bin_count / core_period_ticks);
      int found = -1;
      if (count[bin] == 0 || frame.error_ns < low[bin]) low[bin] = frame.error_ns;
      if (count[bin] == 0 || frame.error_ns > high[bin]) high[bin] = frame.error_ns;
      count[bin]++;
      if (frame.error_ns < worst_low) worst_low = frame.error_ns;
      if (frame.error_ns > worst_high) worst_high = frame.error_ns;
      foreach (group_low[k])
        if (frame.error_ns > group_low[k] - 1.5 && frame.error_ns < group_high[k] + 1.5) found = k;
      if (found < 0) begin
        group_low.push_back(frame.error_ns);
        group_high.push_back(frame.error_ns);
        group_count.push_back(0);
        group_from.push_back(frame.margin_ticks);
        group_to.push_back(frame.margin_ticks);
        found = group_low.size() - 1;
      end
      group_count[found]++;
      if (frame.error_ns < group_low[found]) group_low[found] = frame.error_ns;
      if (frame.error_ns > group_high[found]) group_high[found] = frame.error_ns;
      if (frame.margin_ticks < group_from[found]) group_from[found] = frame.margin_ticks;
      if (frame.margin_ticks > group_to[found]) group_to[found] = frame.margin_ticks;
      if (frame.error_ns > STAMP_TOL_NS || frame.error_ns < -STAMP_TOL_NS) begin
        beyond++;
        fail("stamp", $sformatf("stream %0d frame %0d: stamp error %s ns at margin %0.3f ns, beyond %0.1f ns",
                                frame.stream, frame.serial, signed_ns(frame.error_ns), ns_of(frame.margin_ticks),
                                STAMP_TOL_NS));
      end
    end
    $display("stamp_tb: stamp error = header timestamp - local time after the last core edge before the rx edge");
    $display("stamp_tb: that sampled the first byte; margin = next core edge - rx edge that launches the frame number");
    $display("  margin from  to (ns)   frames   error min    max (ns)");
    for (int b = 0; b < bin_count; b++) begin
      real from_ns = ns_of(core_period_ticks) * real'(b) / real'(bin_count);
      real to_ns = ns_of(core_period_ticks) * real'(b + 1) / real'(bin_count);
      if (count[b] == 0) begin
        $display("  %6.3f %6.3f        %6d", from_ns, to_ns, 0);
        fail("coverage", $sformatf("no frame with a margin of %0.3f to %0.3f ns", from_ns, to_ns));
      end else begin
        $display("  %6.3f %6.3f        %6d   %9s %9s", from_ns, to_ns, count[b], signed_ns(low[b]), signed_ns(high[b]));
      end
    end
    while (group_low.size() > 0) begin
      int first = 0;
      foreach (group_low[k]) if (group_low[k] < group_low[first]) first = k;
      $display("stamp_tb: error %s to %s ns on %0d frames, margin %0.3f to %0.3f ns", signed_ns(group_low[first]),
               signed_ns(group_high[first]), group_count[first], ns_of(group_from[first]), ns_of(group_to[first]));
      group_low.delete(first);
      group_high.delete(first);
      group_count.delete(first);
      group_from.delete(first);
      group_to.delete(first);
    end
    $display("summary: %0d frames, stamp error %s to %s ns, %0d beyond %0.1f ns, core_clk %0.4f ns, skew %0.3f ns",
             done.size(), signed_ns(worst_low), signed_ns(worst_high), beyond, STAMP_TOL_NS, period_ns, skew_ns);
  endtask

  // Each stream starts a frame every FRAME_SPACING rx cycles and up to SPACING_SPREAD - 1 more, drawn at random,
  // so that at 115 MHz, where the phase steps by 0.7 ns a cycle, the starts do not keep to a few phases.
  task automatic run_sweep();
    tap_random random = new(seed);
    longint first_edge;
    longint last_edge = 0;
    real drift;
    bit [31:0] status;
    int waited = 0;
    set_increment_and_time(48'd1000, 30'd0);
    axi_write(12'h004, 32'hFF);
    do begin
      axi_read(12'h00C, status);
      waited++;
    end while (status[0] && waited < 100);
    if (status[0]) fail("settings", "the stream enables are not loaded");
    wait_core(100);
    first_edge = n_rx + 20;
    for (int s = 0; s < STREAMS; s++) begin
      longint start_edge = first_edge + START_STAGGER * s;
      for (int i = 0; i < frames; i++) begin
        schedule[s].push_back(make_frame(s, i, start_edge));
        if (start_edge > last_edge) last_edge = start_edge;
        start_edge += FRAME_SPACING + random.below(SPACING_SPREAD);
      end
    end
    drift = (period_ns - 8.0) * real'(last_edge - first_edge);
    $display("stamp_tb: %0d frames on %0d streams over %0d rx cycles; the phase moves %0.3f ns, %0.2f core cycles",
             STREAMS * frames, STREAMS, last_edge - first_edge, drift, drift / period_ns);
    if (drift < period_ns && drift > -period_ns)
      fail("coverage", $sformatf("the phase moves %0.3f ns, less than one core cycle", drift));
    sweep_on = 1;
    for (int s = 0; s < STREAMS; s++) while (schedule[s].size() > 0) wait_core(1);
    waited = 0;
    while (done.size() < STREAMS * frames && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    if (done.size() < STREAMS * frames)
      fail("record", $sformatf("%0d of %0d records came out", done.size(), STREAMS * frames));
    check_time("after the sweep");
    report_sweep();
  endtask

  // Load at 1PPS: the local time after the load, less the time counted since the core edge before the pin edge,
  // against the loaded value plus the expected lead. A load clears the fraction, so with a whole increment each
  // capture gives the lead exactly. With a fraction a capture bounds it within one nanosecond, and captures at
  // different edges narrow it.
  localparam int PPS_LOADS = 8;
  localparam int PPS_CAPTURES = 24;

  task automatic run_pps();
    real lead_low = -1.0e9;
    real lead_high = 1.0e9;
    set_increment_and_time(48'd1000, 30'd0);
    for (int i = 0; i < PPS_LOADS; i++) begin
      longint unsigned set_sec = 2000 + i;
      bit [29:0] set_ns = 30'(1000 * i + 7);
      longint target;
      longint pin_ticks;
      longint pin_edge;
      bit [31:0] control;
      real load_low = -1.0e9;
      real load_high = 1.0e9;
      axi_write(12'h210, set_ns);
      axi_write(12'h214, set_sec[31:0]);
      axi_write(12'h218, set_sec[47:32]);
      axi_write(12'h200, 2);
      target = n_core + 20;
      pin_ticks = core_pin_time(target) + core_period_ticks * (2 * i + 1) / (2 * PPS_LOADS);
      #(ns_of(pin_ticks) - $realtime);
      pps_in = 1;
      pin_edge = core_edges_by(pin_ticks);
      wait_core(30);
      pps_in = 0;
      wait_core(10);
      axi_read(12'h200, control);
      if (control[1]) fail("pps", $sformatf("load %0d: the load at 1PPS is still armed after the pin edge", i));
      for (int c = 0; c < PPS_CAPTURES; c++) begin
        longint unsigned sec, ns;
        longint edge_index;
        real counted, low, high;
        axi_write(12'h200, 1);
        edge_index = write_edge + capture_latency;
        read_capture(sec, ns);
        counted = real'(edge_index - pin_edge) * real'(incr_in_use) / 4294967296.0;
        low = (real'(sec) - real'(set_sec)) * 1.0e9 + real'(ns) - real'(set_ns) - counted;
        high = (incr_in_use[31:0] == 0) ? low : low + 1.0;
        if (low > load_low) load_low = low;
        if (high < load_high) load_high = high;
        wait_core(1 + c);
      end
      $display("stamp_tb: load %0d, pin edge %0.3f ns after core edge %0d: lead %s to %s ns", i,
               ns_of(pin_ticks - core_pin_time(pin_edge)), pin_edge, signed_ns(load_low), signed_ns(load_high));
      if (lead_ns < load_low - 0.001 || lead_ns > load_high + 0.001)
        fail("pps", $sformatf("load %0d: local time leads the pin edge by %s to %s ns, not %s ns", i,
                              signed_ns(load_low), signed_ns(load_high), signed_ns(lead_ns)));
      if (load_low > lead_low) lead_low = load_low;
      if (load_high < lead_high) lead_high = load_high;
    end
    $display("summary: %0d loads at 1PPS, lead %s to %s ns, expected %s ns, core_clk %0.4f ns",
             PPS_LOADS, signed_ns(lead_low), signed_ns(lead_high), signed_ns(lead_ns), period_ns);
  endtask

  // main
  initial begin
    real limit_ns;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("skew_ns=%f", skew_ns));
    void'($value$plusargs("frames=%d", frames));
    void'($value$plusargs("seed=%d", seed));
    limit_ns = 100000.0 + 2.0 * 8.0 * real'((FRAME_SPACING + SPACING_SPREAD) * frames);
    void'($value$plusargs("bins=%d", bin_count));
    void'($value$plusargs("incr_ns=%d", incr_ns_value));
    void'($value$plusargs("incr_frac=%h", incr_frac_value));
    void'($value$plusargs("lead_ns=%f", lead_ns));
    core_period_ticks = longint'(period_ns * real'(TICKS_PER_NS));
    core_high_ticks = core_period_ticks / 2;
    core_first_ticks = core_period_ticks - core_high_ticks;
    rx_delay_ticks = (skew_ns > 0.0) ? longint'(skew_ns * real'(TICKS_PER_NS)) : 0;
    core_delay_ticks = (skew_ns < 0.0) ? longint'(-skew_ns * real'(TICKS_PER_NS)) : 0;
    settings_read = 1;
    $display("stamp_tb: test %s, core_clk %0.4f ns, rx_clk 8.0 ns, skew %0.3f ns", test_name, period_ns, skew_ns);
    fork
      begin
        start_up();
        if (test_name == "sweep") run_sweep();
        else if (test_name == "pps") run_pps();
        else fail("test", $sformatf("no test %s", test_name));
      end
      begin
        #(limit_ns);
        fail("watchdog", $sformatf("the run did not end within %0.0f ns", limit_ns));
      end
    join_any
    if (failures > 0) $display("BENCH FAIL %0d failures in test %s", failures, test_name);
    else $display("BENCH PASS");
    $finish;
  end

endmodule
