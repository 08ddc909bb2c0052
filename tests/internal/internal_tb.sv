// Internal testbench of harrisite_tap: clock gates and reset values, read inside the design
`timescale 1ns / 1ps

module internal_tb;
  localparam real CORE_HIGH_NS = 4.348;
  localparam real CORE_LOW_NS = 4.347;
  localparam real RX_PERIOD_NS = 8.0;
  localparam real RX_PHASE_NS = 2.001;
  localparam real RESET_NS = 200.0;
  localparam int STREAMS = 8;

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
    .pps_in(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // Clocks as the main bench has them, axi_clk rising with every other core_clk rising edge
  longint core_cycle = 0;

  initial begin
    forever begin
      #(CORE_LOW_NS);
      core_cycle++;
      axi_clk = core_cycle[0];
      core_clk = 1;
      #(CORE_HIGH_NS);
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

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void expect_value(string what, logic [63:0] value, logic [63:0] expected);
    if (value !== expected) fail($sformatf("%s is %0h, expected %0h", what, value, expected));
  endfunction

  initial begin
    #(2.0e6);
    fail("watchdog: still running at 2 ms");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Probes, one slice per stream
  logic [7:0] frame_clk;
  logic [7:0] write_clk;
  logic [7:0] request;
  logic [7:0] request_dead;
  logic [7:0] decision;
  logic [7:0] hold;
  logic [7:0] in_frame;
  logic [7:0] discard;
  logic [7:0] entry_valid;
  logic [7:0] count_frame;
  logic [7:0] sof_valid;
  logic [7:0] rx_hold_n;
  logic [7:0] rx_running;
  logic [7:0] frame_active;
  logic [7:0] word_pending;
  logic [7:0] trailer_pending;
  logic [7:0] held;
  logic [7:0] pin_valid;
  logic [7:0] pin_start;
  logic [7:0] byte_valid;
  logic [7:0] copy_enable;
  logic [7:0] acknowledge;
  logic [1:0] stamp_valid [STREAMS];
  logic [2:0] drops_owed [STREAMS];
  logic [9:0] commit_ptr [STREAMS];
  logic [9:0] write_ptr [STREAMS];
  logic [9:0] header_ptr [STREAMS];
  logic [4:0] spacing_left [STREAMS];
  logic [2:0] fifo_read_pointer [STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_probe
    assign frame_clk[s] = dut.gen_stream[s].u_ingress.frame_clk;
    assign write_clk[s] = dut.gen_stream[s].u_writer.write_clk;
    assign request[s] = dut.gen_stream[s].u_writer.request;
    assign request_dead[s] = dut.gen_stream[s].u_writer.request_dead;
    assign decision[s] = dut.filt_dec_valid[s];
    assign hold[s] = dut.hold[s];
    assign in_frame[s] = dut.gen_stream[s].u_writer.in_frame;
    assign discard[s] = dut.gen_stream[s].u_writer.discard;
    assign entry_valid[s] = dut.gen_stream[s].u_writer.entry_valid;
    assign count_frame[s] = dut.gen_stream[s].u_writer.count_frame_q;
    assign stamp_valid[s] = dut.gen_stream[s].u_writer.stamp_valid;
    assign drops_owed[s] = dut.gen_stream[s].u_writer.drops_owed;
    assign commit_ptr[s] = dut.gen_stream[s].u_writer.commit_ptr;
    assign write_ptr[s] = dut.gen_stream[s].u_writer.write_ptr;
    assign header_ptr[s] = dut.gen_stream[s].u_writer.header_ptr;
    assign sof_valid[s] = dut.gen_stream[s].u_ingress.sof_valid_q;
    assign rx_hold_n[s] = dut.gen_stream[s].u_ingress.rx_hold_n;
    assign rx_running[s] = dut.gen_stream[s].u_ingress.rx_running_q;
    assign frame_active[s] = dut.gen_stream[s].u_ingress.frame_active_q;
    assign word_pending[s] = dut.gen_stream[s].u_ingress.word_pending_q;
    assign trailer_pending[s] = dut.gen_stream[s].u_ingress.trailer_pending_q;
    assign held[s] = dut.gen_stream[s].u_ingress.held_q;
    assign pin_valid[s] = dut.gen_stream[s].u_ingress.pin_valid_q;
    assign pin_start[s] = dut.gen_stream[s].u_ingress.pin_start_q;
    assign byte_valid[s] = dut.gen_stream[s].u_ingress.byte_valid_q;
    assign spacing_left[s] = dut.gen_stream[s].u_ingress.spacing_left_q;
    assign copy_enable[s] = dut.gen_stream[s].u_ingress.u_settings.copy_enable_q;
    assign acknowledge[s] = dut.gen_stream[s].u_ingress.u_settings.acknowledge_q;
    assign fifo_read_pointer[s] = dut.gen_stream[s].u_ingress.u_fifo.read_gray_q;
  end

  // Gated clock edges
  int frame_edges[STREAMS];
  int write_edges[STREAMS];

  for (genvar s = 0; s < STREAMS; s++) begin : g_edges
    always @(posedge frame_clk[s]) frame_edges[s]++;
    always @(posedge write_clk[s]) write_edges[s]++;
  end

  // Filter requests against the hold. A request that meets the hold before its decision must be marked
  // dead on the next edge, so that a decision after the hold cannot commit a new frame.
  int cuts[STREAMS];
  int dead_expected[STREAMS];
  longint request_cycle[STREAMS];
  int latency_worst = 0;
  int hold_margin_worst = 1000;
  int hold_cycles_shortest = 1000;
  longint hold_rise_cycle = -1;
  longint hold_fall_cycle = -1;
  longint cut_decisions[$];
  bit [7:0] request_before = 0;
  bit hold_before = 0;
  int requests_most = 0;
  int reload_after_hold = 1000;
  bit reload_waiting = 0;

  always @(posedge core_clk) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (dead_expected[s] && !request_dead[s] && core_rst_n)
        fail($sformatf("stream %0d: a filter request cut by the hold is not marked dead", s));
      dead_expected[s] = request[s] && !decision[s] && hold[s];
      if (dead_expected[s] && !request_dead[s]) cuts[s]++;
      if (request[s] && !request_before[s]) request_cycle[s] = core_cycle;
      if (request[s] && decision[s]) begin
        if (int'(core_cycle - request_cycle[s]) > latency_worst) latency_worst = int'(core_cycle - request_cycle[s]);
        if (hold[s] || request_dead[s]) cut_decisions.push_back(core_cycle);
      end
    end
    request_before = request;
    if ($countones(request) > requests_most) requests_most = $countones(request);
    if (reload_waiting && copy_enable[0]) begin
      if (int'(core_cycle - hold_fall_cycle) < reload_after_hold) reload_after_hold = int'(core_cycle - hold_fall_cycle);
      reload_waiting = 0;
    end
    if (hold[0] && !hold_before) hold_rise_cycle = core_cycle;
    if (!hold[0] && hold_before) begin
      hold_fall_cycle = core_cycle;
      reload_waiting = dut.u_regs.control_enable[0];
      if (int'(hold_fall_cycle - hold_rise_cycle) < hold_cycles_shortest)
        hold_cycles_shortest = int'(hold_fall_cycle - hold_rise_cycle);
      foreach (cut_decisions[i])
        if (int'(hold_fall_cycle - cut_decisions[i]) < hold_margin_worst)
          hold_margin_worst = int'(hold_fall_cycle - cut_decisions[i]);
      cut_decisions.delete();
    end
    hold_before = hold[0];
  end

  // Register bus
  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    #1.0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < 1000);
    #1.0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    while (!s_axi_bvalid && waited < 1000) begin
      @(posedge axi_clk);
      waited++;
    end
    if (waited >= 1000) fail($sformatf("write of %03h gets no response", address));
    else if (s_axi_bresp != 2'b00) fail($sformatf("write of %03h answered %02b", address, s_axi_bresp));
    @(posedge axi_clk);
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data);
    int waited = 0;
    @(posedge axi_clk);
    #1.0;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_arready && waited < 1000);
    #1.0;
    s_axi_arvalid = 0;
    while (!s_axi_rvalid && waited < 1000 && axi_rst_n) begin
      @(posedge axi_clk);
      waited++;
    end
    data = s_axi_rdata;
    if (!axi_rst_n) return;
    if (waited >= 1000) fail($sformatf("read of %03h gets no response", address));
    @(posedge axi_clk);
  endtask

  task automatic wait_settings();
    bit [31:0] status;
    int polls = 0;
    do begin
      axi_read(12'h00C, status);
      polls++;
    end while (status[0] && polls < 200);
    if (status[0]) fail("STATUS bit 0 stays set");
  endtask

  task automatic configure(bit [7:0] enables);
    for (int s = 0; s < STREAMS; s++) axi_write(12'h020 + 4 * s, 12);
    axi_write(12'h004, enables);
    wait_settings();
  endtask

  // Receive side. Streams 4 to 7 carry one byte every ten rx_clk cycles.
  task automatic send_frame(int s, int length);
    for (int i = 0; i < length; i++) begin
      @(posedge rx_clk);
      #0.5;
      rx_valid[s] = 1;
      rx_start[s] = (i == 0);
      rx_data[8*s +: 8] = 8'($urandom);
      if (s >= 4) begin
        @(posedge rx_clk);
        #0.5;
        rx_valid[s] = 0;
        rx_start[s] = 0;
        repeat (8) @(posedge rx_clk);
      end
    end
    @(posedge rx_clk);
    #0.5;
    rx_valid[s] = 0;
    rx_start[s] = 0;
  endtask

  // Frames of every stream that end in the same rx_clk cycle
  task automatic send_aligned();
    fork
      send_frame(0, 631);
      send_frame(1, 631);
      send_frame(2, 631);
      send_frame(3, 631);
      send_frame(4, 64);
      send_frame(5, 64);
      send_frame(6, 64);
      send_frame(7, 64);
    join_none
  endtask

  // Reset values while each reset is asserted
  task automatic check_core_reset(string where);
    for (int s = 0; s < STREAMS; s++) begin
      string name = $sformatf("%s: stream %0d", where, s);
      expect_value({name, " request"}, request[s], 0);
      expect_value({name, " request_dead"}, request_dead[s], 0);
      expect_value({name, " in_frame"}, in_frame[s], 0);
      expect_value({name, " discard"}, discard[s], 0);
      expect_value({name, " stamp_valid"}, stamp_valid[s], 0);
      expect_value({name, " drops_owed"}, drops_owed[s], 0);
      expect_value({name, " count_frame_q"}, count_frame[s], 0);
      expect_value({name, " commit_ptr"}, commit_ptr[s], 0);
      expect_value({name, " write_ptr"}, write_ptr[s], 2);
      expect_value({name, " header_ptr"}, header_ptr[s], 0);
      expect_value({name, " entry_valid"}, entry_valid[s], 0);
      expect_value({name, " sof_valid_q"}, sof_valid[s], 0);
      expect_value({name, " FIFO read pointer"}, fifo_read_pointer[s], 0);
      expect_value({name, " hold"}, hold[s], 1);
      expect_value({name, " rx_hold_n"}, rx_hold_n[s], 0);
      expect_value({name, " frame_active_q"}, frame_active[s], 0);
      expect_value({name, " word_pending_q"}, word_pending[s], 0);
      expect_value({name, " trailer_pending_q"}, trailer_pending[s], 0);
      expect_value({name, " copy_enable_q"}, copy_enable[s], 0);
    end
    expect_value({where, ": u_regs.read_taken"}, dut.u_regs.read_taken, 0);
    expect_value({where, ": u_regs.write_taken"}, dut.u_regs.write_taken, 0);
    expect_value({where, ": u_regs.read_request_sample"}, dut.u_regs.read_request_sample, 0);
    expect_value({where, ": u_regs.write_request_sample"}, dut.u_regs.write_request_sample, 0);
    expect_value({where, ": u_regs.read_finish"}, dut.u_regs.read_finish, 0);
    expect_value({where, ": u_regs.write_apply"}, dut.u_regs.write_apply, 0);
    expect_value({where, ": CONTROL"}, dut.u_regs.control_enable, 0);
    expect_value({where, ": FILTER_OFFSET"}, dut.u_regs.filter_offset, 12);
    for (int c = 0; c < 24; c++) expect_value($sformatf("%s: counter %0d", where, c), dut.u_regs.counter[c], 0);
    expect_value({where, ": rule enables"}, dut.u_filter.rule_enable_q, 0);
    expect_value({where, ": filter busy_q"}, dut.u_filter.busy_q, 0);
    expect_value({where, ": filter grant_q"}, dut.u_filter.grant_q, 0);
    expect_value({where, ": filter stream_q"}, dut.u_filter.stream_q, 0);
    expect_value({where, ": filter dec_valid_q"}, dut.u_filter.dec_valid_q, 0);
    expect_value({where, ": time accumulator"}, dut.u_time.accumulator, 0);
    expect_value({where, ": time seconds"}, dut.u_time.seconds, 0);
    expect_value({where, ": drain take"}, dut.u_drain.take, 0);
    expect_value({where, ": drain owed"}, dut.u_drain.owed, 0);
    expect_value({where, ": drain reading"}, dut.u_drain.reading, 0);
    expect_value({where, ": drain_valid"}, drain_valid, 0);
    expect_value({where, ": s_axi_awready"}, s_axi_awready, 0);
    expect_value({where, ": s_axi_wready"}, s_axi_wready, 0);
    expect_value({where, ": s_axi_arready"}, s_axi_arready, 0);
  endtask

  task automatic check_rx_reset_now(string where);
    for (int s = 0; s < STREAMS; s++) begin
      string name = $sformatf("%s: stream %0d", where, s);
      expect_value({name, " rx_running_q"}, rx_running[s], 0);
      expect_value({name, " rx_hold_n"}, rx_hold_n[s], 0);
      expect_value({name, " pin_valid_q"}, pin_valid[s], 0);
      expect_value({name, " pin_start_q"}, pin_start[s], 0);
      expect_value({name, " byte_valid_q"}, byte_valid[s], 0);
      expect_value({name, " spacing_left_q"}, spacing_left[s], 0);
      expect_value({name, " frame_active_q"}, frame_active[s], 0);
      expect_value({name, " word_pending_q"}, word_pending[s], 0);
      expect_value({name, " trailer_pending_q"}, trailer_pending[s], 0);
      expect_value({name, " held_q"}, held[s], 1);
      expect_value({name, " copy_enable_q"}, copy_enable[s], 0);
      expect_value({name, " acknowledge_q"}, acknowledge[s], 0);
    end
  endtask

  // Once the hold has reached the core side, and again at the end of the reset, when every filter request
  // that the hold cut must have had its decision.
  task automatic check_rx_reset_held(string where, bit decided);
    for (int s = 0; s < STREAMS; s++) begin
      string name = $sformatf("%s: stream %0d", where, s);
      expect_value({name, " hold"}, hold[s], 1);
      expect_value({name, " in_frame"}, in_frame[s], 0);
      expect_value({name, " discard"}, discard[s], 0);
      expect_value({name, " stamp_valid"}, stamp_valid[s], 0);
      if (decided) begin
        expect_value({name, " request"}, request[s], 0);
        expect_value({name, " request_dead"}, request_dead[s], 0);
      end
    end
  endtask

  task automatic check_axi_reset(string where);
    expect_value({where, ": s_axi_awready"}, s_axi_awready, 0);
    expect_value({where, ": s_axi_wready"}, s_axi_wready, 0);
    expect_value({where, ": s_axi_arready"}, s_axi_arready, 0);
    expect_value({where, ": s_axi_bvalid"}, s_axi_bvalid, 0);
    expect_value({where, ": s_axi_rvalid"}, s_axi_rvalid, 0);
    expect_value({where, ": write_issue"}, dut.u_axi.write_issue, 0);
    expect_value({where, ": write_wait"}, dut.u_axi.write_wait, 0);
    expect_value({where, ": read_issue"}, dut.u_axi.read_issue, 0);
    expect_value({where, ": read_wait"}, dut.u_axi.read_wait, 0);
  endtask

  // What a reset leaves alone
  bit [7:0] kept_enables;
  bit [10:0] kept_offset;
  bit [3:0] kept_rules;

  task automatic note_kept();
    kept_enables = dut.u_regs.control_enable;
    kept_offset = dut.u_regs.filter_offset;
    kept_rules = dut.u_filter.rule_enable_q;
  endtask

  task automatic check_kept(string where);
    expect_value({where, ": CONTROL"}, dut.u_regs.control_enable, kept_enables);
    expect_value({where, ": FILTER_OFFSET"}, dut.u_regs.filter_offset, kept_offset);
    expect_value({where, ": rule enables"}, dut.u_filter.rule_enable_q, kept_rules);
    if (dut.u_time.accumulator == 0 && dut.u_time.seconds == 0) fail({where, ": local time is at zero"});
  endtask

  // Resets of the minimum length, checked just after they fall, before any clock edge, and near their end
  task automatic core_reset(string where);
    core_rst_n = 0;
    #0.2;
    check_core_reset({where, ", at once"});
    #(RESET_NS - 5.2);
    check_core_reset({where, ", before the release"});
    #5.0;
    core_rst_n = 1;
  endtask

  task automatic rx_reset(string where, bit alone);
    if (alone) note_kept();
    rx_rst_n = 0;
    #0.2;
    check_rx_reset_now({where, ", at once"});
    #(100.0 - 0.2);
    check_rx_reset_now({where, ", at 100 ns"});
    if (alone) check_rx_reset_held({where, ", at 100 ns"}, 0);
    #(RESET_NS - 105.0);
    check_rx_reset_now({where, ", before the release"});
    if (alone) begin
      check_rx_reset_held({where, ", before the release"}, 1);
      check_kept({where, ", before the release"});
    end
    #5.0;
    rx_rst_n = 1;
  endtask

  task automatic axi_reset(string where);
    note_kept();
    axi_rst_n = 0;
    #0.2;
    check_axi_reset({where, ", at once"});
    #(RESET_NS - 5.2);
    check_axi_reset({where, ", before the release"});
    check_kept({where, ", before the release"});
    #5.0;
    axi_rst_n = 1;
  endtask

  // Both gates of every disabled stream stay closed, with frames on its pins
  task automatic check_gates_closed(string where);
    int frames_before[STREAMS];
    int writes_before[STREAMS];
    #(1000.0);
    frames_before = frame_edges;
    writes_before = write_edges;
    for (int s = 0; s < STREAMS; s++) begin
      automatic int stream = s;
      fork
        send_frame(stream, (stream < 4) ? 120 : 20);
      join_none
    end
    #(2000.0);
    for (int s = 0; s < STREAMS; s++) begin
      if (frame_edges[s] != frames_before[s])
        fail($sformatf("%s: frame clock of stream %0d ran %0d edges while the stream was disabled", where, s,
                       frame_edges[s] - frames_before[s]));
      if (write_edges[s] != writes_before[s])
        fail($sformatf("%s: write clock of stream %0d ran %0d edges while the stream was disabled and idle",
                       where, s, write_edges[s] - writes_before[s]));
    end
  endtask

  task automatic check_gates_open(string where);
    int frames_before[STREAMS] = frame_edges;
    int writes_before[STREAMS] = write_edges;
    #(200.0);
    for (int s = 0; s < STREAMS; s++)
      if (frame_edges[s] == frames_before[s] || write_edges[s] == writes_before[s])
        fail($sformatf("%s: a clock gate of enabled stream %0d stays closed", where, s));
  endtask

  task automatic wait_request(int s, int limit_cycles, output bit seen);
    seen = 0;
    for (int i = 0; i < limit_cycles && !seen; i++) begin
      @(negedge core_clk);
      seen = request[s];
    end
  endtask

  // The filter request of one stream is cut by an rx reset, and a core reset comes while it is marked dead
  task automatic cut_then_core_reset(int s);
    bit seen;
    bit [31:0] data;
    if (dut.u_regs.read_taken == 0) axi_read(12'h000, data);
    if (dut.u_regs.read_taken != 1) fail("bench: no read left the register bank's read toggle set");
    fork
      send_frame(s, 64);
    join_none
    wait_request(s, 4000, seen);
    if (!seen) begin
      fail($sformatf("bench: stream %0d raised no filter request", s));
      return;
    end
    #0.5;
    fork
      rx_reset($sformatf("rx reset cutting stream %0d", s), 0);
      begin
        seen = 0;
        for (int i = 0; i < 20 && !seen; i++) begin
          @(negedge core_clk);
          seen = request_dead[s];
        end
        if (!seen) fail($sformatf("bench: the filter request of stream %0d was never marked dead", s));
        core_reset($sformatf("core reset with the request of stream %0d dead", s));
      end
    join
    #(100.0);
    configure(8'hFF);
  endtask

  // axi reset alone, with a read under way
  task automatic axi_reset_during_read();
    bit [31:0] data;
    fork
      axi_read(12'h004, data);
      begin
        while (!dut.u_axi.read_wait) @(negedge axi_clk);
        #1.0;
        axi_reset("axi reset during a read");
      end
    join
    repeat (30) begin
      @(posedge axi_clk);
      if (s_axi_rvalid) fail("read response after an axi reset cut it");
    end
  endtask

  // Earliest read request that reaches the register bank after a core reset, with one held at the port
  task automatic read_across_core_reset();
    bit [31:0] data;
    longint release_cycle = -1;
    longint request_seen = -1;
    longint in_step = -1;
    bit request_level;
    if (dut.u_regs.read_taken == 0) axi_read(12'h000, data);
    fork
      core_reset("core reset with a read held at the port");
      begin
        #(20.0);
        axi_read(12'h008, data);
      end
      begin
        @(posedge dut.core_reset_n);
        release_cycle = core_cycle;
        request_level = dut.u_regs.read_request_sample;
        while (dut.u_regs.read_request_sample == request_level && core_cycle < release_cycle + 100) begin
          if (in_step < 0 && dut.u_regs.read_taken == dut.u_regs.read_request_sample) in_step = core_cycle;
          @(posedge core_clk);
        end
        request_seen = core_cycle;
      end
    join
    if (in_step < 0) fail("the register bank's read toggles stay apart after a core reset");
    else $display("FIGURE read_toggle_in_step_after_core_reset_cycles %0d", in_step - release_cycle);
    $display("FIGURE read_request_after_core_reset_cycles %0d", request_seen - release_cycle);
    if (data != 12) fail($sformatf("FILTER_OFFSET read across a core reset returned %0h", data));
  endtask

  initial begin
    bit [31:0] data;
    $display("internal_tb: clock gates and reset values");

    // start-up, every stream disabled
    #(RESET_NS + 100.0);
    rx_rst_n = 1;
    #(13.1);
    core_rst_n = 1;
    #(7.3);
    axi_rst_n = 1;
    #(500.0);
    axi_read(12'h000, data);
    expect_value("ID", data, 32'h48540001);
    wait_settings();
    check_gates_closed("after start-up");

    // the gates open with the enables
    configure(8'hFF);
    check_gates_open("enabled");

    // a rule for the stays checks
    axi_write(12'h100, 32'h42);
    axi_write(12'h108, 32'hFF);
    axi_write(12'h110, 32'h101);

    // each stream's request cut by an rx reset, then a core reset while it is marked dead
    for (int s = 0; s < STREAMS; s++) cut_then_core_reset(s);

    // all eight streams request at once, with an rx reset at several phases of the first request
    axi_write(12'h110, 32'h101);
    for (int k = 0; k < 6; k++) begin
      bit seen = 0;
      send_aligned();
      while (!seen) begin
        @(negedge core_clk);
        seen = |request;
      end
      repeat (k) @(negedge core_clk);
      #0.5;
      rx_reset($sformatf("rx reset %0d cycles into eight requests", k), 1);
      #(3000.0);
    end

    axi_reset_during_read();

    read_across_core_reset();
    configure(8'hFF);

    // the gates close again with the enables cleared
    axi_write(12'h004, 8'h00);
    wait_settings();
    #(2000.0);
    check_gates_closed("after the streams were disabled");

    for (int s = 0; s < STREAMS; s++)
      if (cuts[s] == 0) fail($sformatf("bench: no filter request of stream %0d was cut by the hold", s));
    $display("FIGURE filter_decision_worst_cycles %0d", latency_worst);
    $display("FIGURE hold_shortest_cycles %0d", hold_cycles_shortest);
    $display("FIGURE cut_decision_before_hold_end_cycles %0d", hold_margin_worst);
    $display("FIGURE settings_loaded_after_hold_end_cycles %0d", reload_after_hold);
    $display("FIGURE requests_at_once_most %0d", requests_most);
    $display("summary: requests cut by the hold, streams 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", cuts[0], cuts[1],
             cuts[2], cuts[3], cuts[4], cuts[5], cuts[6], cuts[7]);
    if (failures > 0) begin
      $display("BENCH FAIL %0d failures", failures);
      $error("internal_tb failed");
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
