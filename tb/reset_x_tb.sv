// Four-state reset check of harrisite_tap: every control output known after the resets
`timescale 1ns / 1ps

module reset_x_tb;

  logic core_clk = 0;
  logic axi_clk = 0;
  logic rx_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic rx_rst_n = 0;
  wire [63:0] drain_data;
  wire drain_valid;
  wire drain_first;
  wire drain_last;
  wire s_axi_awready;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  wire [15:0] scan_out;
  int failures = 0;
  bit checking = 0;

  harrisite_tap dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rx_clk(rx_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .rx_rst_n(rx_rst_n),
    .rx_data(64'h0),
    .rx_valid(8'h0),
    .rx_start(8'h0),
    .rx_error(8'h0),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_ready(1'b1),
    .s_axi_awaddr(12'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b1),
    .s_axi_araddr(12'h0),
    .s_axi_arvalid(1'b0),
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

  // core_clk 8.695 ns, axi_clk rising with every other core_clk rising edge, rx_clk 8 ns
  initial begin
    #(4.347);
    forever begin
      axi_clk = !axi_clk;
      core_clk = 1;
      #(4.348);
      core_clk = 0;
      #(4.347);
    end
  end

  initial begin
    #(2.001);
    forever begin
      rx_clk = 1;
      #(4.0);
      rx_clk = 0;
      #(4.0);
    end
  end

  // The case tests/cases/reset_x_core_unreset.f leaves core_rst_n high throughout.
  initial begin
`ifdef RESET_X_SKIP_CORE
    core_rst_n = 1;
`endif
    #(200.0);
    rx_rst_n = 1;
    #(10.1);
    core_rst_n = 1;
    #(7.3);
    axi_rst_n = 1;
    #(100.0);
    checking = 1;
    #(3000.0);
    if (failures > 0) begin
      $display("RESET X FAIL %0d unknown outputs", failures);
      $error("reset_x_tb failed");
    end else begin
      $display("RESET X PASS");
    end
    $finish;
  end

  task automatic check(string name, logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) $display("RESET X FAIL %0.3f ns: %s is %b", $realtime, name, value);
    end
  endtask

  always @(posedge core_clk) begin
    if (checking) begin
      check("drain_valid", drain_valid);
      check("drain_first", drain_first);
      check("drain_last", drain_last);
    end
  end

  always @(posedge axi_clk) begin
    if (checking) begin
      check("s_axi_awready", s_axi_awready);
      check("s_axi_wready", s_axi_wready);
      check("s_axi_bvalid", s_axi_bvalid);
      check("s_axi_arready", s_axi_arready);
      check("s_axi_rvalid", s_axi_rvalid);
      if (s_axi_bvalid === 1'b1) begin
        check("s_axi_bresp[0]", s_axi_bresp[0]);
        check("s_axi_bresp[1]", s_axi_bresp[1]);
      end
      if (s_axi_rvalid === 1'b1) begin
        check("s_axi_rresp[0]", s_axi_rresp[0]);
        check("s_axi_rresp[1]", s_axi_rresp[1]);
      end
    end
  end

endmodule
