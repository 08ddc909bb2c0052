// Drain latency harness: cycles from a ring writer's commit to the first word on the drain port
`timescale 1ns / 1ps

module drain_latency_tb;
  localparam real CORE_PERIOD_NS = 8.695;
  localparam real RX_PERIOD_NS = 8.0;
  localparam int FRAMES = 24;
  localparam int LIMIT_CYCLES = 200000;

  // The port is seen through this many extra registers, to show the check failing.
  int port_delay = 0;
  int seed = 1;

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
  logic drain_ready = 1;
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
    .pps_in(1'b0),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // Clocks: axi_clk rises with every other core_clk edge
  longint cycle = 0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      cycle++;
      axi_clk = cycle[0];
      core_clk = 1;
      #(CORE_PERIOD_NS / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    #2.0;
    forever begin
      rx_clk = 1;
      #(RX_PERIOD_NS / 2.0);
      rx_clk = 0;
      #(RX_PERIOD_NS / 2.0);
    end
  end

  // Port as the harness sees it
  logic [15:0] valid_line = 0;
  logic [15:0] first_line = 0;
  logic [15:0] last_line = 0;
  logic [15:0] ready_line = 0;
  logic seen_valid;
  logic seen_first;
  logic seen_last;
  logic seen_ready;

  always @(posedge core_clk) begin
    valid_line <= {valid_line[14:0], drain_valid};
    first_line <= {first_line[14:0], drain_first};
    last_line <= {last_line[14:0], drain_last};
    ready_line <= {ready_line[14:0], drain_ready};
  end

  assign seen_valid = (port_delay == 0) ? drain_valid : valid_line[port_delay-1];
  assign seen_first = (port_delay == 0) ? drain_first : first_line[port_delay-1];
  assign seen_last = (port_delay == 0) ? drain_last : last_line[port_delay-1];
  assign seen_ready = (port_delay == 0) ? drain_ready : ready_line[port_delay-1];

  // Commits, from each writer's frame counter pulse
  logic [7:0] commit;

  for (genvar s = 0; s < 8; s++) begin : g_commit
    assign commit[s] = dut.gen_stream[s].u_writer.count_frame;
  end

  // A commit is timed only when the port and every ring are idle, so that the record goes out next.
  longint commit_cycle = -1;
  int measured = 0;
  int worst = -1;
  bit busy = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (commit != 0) begin
        if ($countones(commit) == 1 && !busy && !seen_valid && !drain_valid && commit_cycle < 0) begin
          commit_cycle = cycle;
        end
        busy = 1;
      end
      if (seen_valid && seen_first && commit_cycle >= 0) begin
        int latency;
        latency = int'(cycle - commit_cycle);
        measured++;
        if (latency > worst) worst = latency;
        commit_cycle = -1;
      end
      if (seen_valid && seen_ready && seen_last) busy = 0;
    end
  end

  // AXI4-Lite write. Inputs change and outputs are read 2 ns after an axi_clk edge, clear of every clock edge.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    #2;
    s_axi_awaddr = address;
    s_axi_awvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1;
    do begin
      @(posedge axi_clk);
      #2;
    end while (!(s_axi_awready && s_axi_wready));
    @(posedge axi_clk);
    #2;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    while (!s_axi_bvalid) begin
      @(posedge axi_clk);
      #2;
    end
    @(posedge axi_clk);
  endtask

  // One frame on a stream: 1000BASE-T1 streams a byte a cycle, 100BASE-T1 streams one in ten
  task automatic send_frame(input int s, input int length);
    int spacing;
    spacing = (s < 4) ? 1 : 10;
    for (int i = 0; i < length; i++) begin
      @(posedge rx_clk);
      rx_data[8*s +: 8] <= 8'($urandom());
      rx_valid[s] <= 1;
      rx_start[s] <= (i == 0);
      repeat (spacing - 1) begin
        @(posedge rx_clk);
        rx_valid[s] <= 0;
        rx_start[s] <= 0;
      end
    end
    @(posedge rx_clk);
    rx_valid[s] <= 0;
    rx_start[s] <= 0;
  endtask

  initial begin
    void'($value$plusargs("port_delay=%d", port_delay));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (port_delay < 0 || port_delay > 16) begin
      $display("port_delay %0d is out of range", port_delay);
      $finish;
    end

    #300;
    core_rst_n = 1;
    axi_rst_n = 1;
    rx_rst_n = 1;
    repeat (40) @(posedge core_clk);

    // Enable every stream and let the settings reach the receive side
    axi_write(12'h004, 32'h0000_00FF);
    repeat (400) @(posedge core_clk);

    // Frames one at a time, each after the last record has left
    for (int k = 0; k < FRAMES; k++) begin
      send_frame(k % 8, 60 + $urandom_range(0, 40));
      while (busy || commit_cycle >= 0) begin
        @(posedge core_clk);
      end
      repeat (300 + $urandom_range(0, 7)) @(posedge core_clk);
    end

    if (measured == 0) begin
      $display("no commit was timed");
    end else begin
      $display("drain_latency_commits %0d", measured);
      $display("drain_latency_cycles %0d", worst);
    end
    $finish;
  end

  // Watchdog
  initial begin
    repeat (LIMIT_CYCLES) @(posedge core_clk);
    $display("drain latency harness timed out after %0d commits", measured);
    $finish;
  end
endmodule
