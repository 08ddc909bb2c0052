// A design that answers every register access OKAY with zero and never drains a record
module harrisite_tap (
  input core_clk, input axi_clk, input rx_clk,
  input core_rst_n, input axi_rst_n, input rx_rst_n,
  input [63:0] rx_data, input [7:0] rx_valid, input [7:0] rx_start, input [7:0] rx_error,
  output [63:0] drain_data, output drain_valid, output drain_first, output drain_last, input drain_ready,
  input [11:0] s_axi_awaddr, input s_axi_awvalid, output s_axi_awready,
  input [31:0] s_axi_wdata, input [3:0] s_axi_wstrb, input s_axi_wvalid, output s_axi_wready,
  output [1:0] s_axi_bresp, output s_axi_bvalid, input s_axi_bready,
  input [11:0] s_axi_araddr, input s_axi_arvalid, output s_axi_arready,
  output [31:0] s_axi_rdata, output [1:0] s_axi_rresp, output s_axi_rvalid, input s_axi_rready,
  input pps_in, input test_mode, input scan_en, input [15:0] scan_in, output [15:0] scan_out);

  reg aw_ready = 0, b_valid = 0, ar_ready = 0, r_valid = 0;
  always @(posedge axi_clk or negedge axi_rst_n)
    if (!axi_rst_n) begin aw_ready <= 0; b_valid <= 0; ar_ready <= 0; r_valid <= 0; end
    else begin
      aw_ready <= s_axi_awvalid && s_axi_wvalid && !aw_ready && !b_valid;
      if (aw_ready) b_valid <= 1; else if (s_axi_bready) b_valid <= 0;
      ar_ready <= s_axi_arvalid && !ar_ready && !r_valid;
      if (ar_ready) r_valid <= 1; else if (s_axi_rready) r_valid <= 0;
    end
  assign s_axi_awready = aw_ready; assign s_axi_wready = aw_ready;
  assign s_axi_bvalid = b_valid; assign s_axi_bresp = 0;
  assign s_axi_arready = ar_ready; assign s_axi_rvalid = r_valid; assign s_axi_rresp = 0; assign s_axi_rdata = 0;
  assign drain_data = 0; assign drain_valid = 0; assign drain_first = 0; assign drain_last = 0;
  assign scan_out = 0;
endmodule
