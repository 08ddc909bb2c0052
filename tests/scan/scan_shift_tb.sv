// Scan shift of the stitched netlist, one clock domain at a time
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam realtime PERIOD = 50ns;

  logic core_clk = 0;
  logic rx_clk = 0;
  logic axi_clk = 0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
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

  // Shift mode, with the resets inactive and every functional input at 0
  harrisite_tap dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .rx_clk(rx_clk),
    .core_rst_n(1'b1),
    .axi_rst_n(1'b1),
    .rx_rst_n(1'b1),
    .rx_data(64'h0),
    .rx_valid(8'h0),
    .rx_start(8'h0),
    .rx_error(8'h0),
    .drain_data(drain_data),
    .drain_valid(drain_valid),
    .drain_first(drain_first),
    .drain_last(drain_last),
    .drain_ready(1'b0),
    .s_axi_awaddr(12'h0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(32'h0),
    .s_axi_wstrb(4'h0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_araddr(12'h0),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .pps_in(1'b0),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [CHAINS];
  string clock [CHAINS];
  int unsigned seed = 1;
  int errors [CHAINS];
  int failures = 0;

  // Bit t of a chain's input: a flush of zeros, a walking one, alternating bits, then bits that differ between
  // chains, so that two chains crossed at the same depth are told apart
  function automatic bit stimulus(int chain, int t);
    int size = length[chain];
    int unsigned hash;
    if (t < size) begin
      return 0;
    end
    if (t < 2 * size) begin
      return t == size;
    end
    if (t < 3 * size) begin
      return (t - 2 * size) % 2 == 0;
    end
    hash = t * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77 ^ seed * 32'hc2b2ae3d;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[0];
  endfunction

  task automatic pulse(string name);
    #(PERIOD / 4);
    case (name)
      "axi_clk": axi_clk = 1;
      "rx_clk": rx_clk = 1;
      "core_clk": core_clk = 1;
    endcase
    #(PERIOD / 2);
    case (name)
      "axi_clk": axi_clk = 0;
      "rx_clk": rx_clk = 0;
      "core_clk": core_clk = 0;
    endcase
    #(PERIOD / 4);
  endtask

  // Inputs are set and outputs compared in the low phase, after t rising edges
  task automatic shift(string name);
    int cycles = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (clock[k] == name) begin
        cycles = cycles > 5 * length[k] ? cycles : 5 * length[k];
      end
    end
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        if (clock[k] != name) begin
          continue;
        end
        scan_in[k] = t < 4 * length[k] ? stimulus(k, t) : 1'b0;
        if (t >= length[k] && t < 5 * length[k] && scan_out[k] !== stimulus(k, t - length[k])) begin
          if (errors[k] < 4) begin
            $display("chain %0d: after %0d edges of %s scan_out is %b, expected %b", k, t, name, scan_out[k],
              stimulus(k, t - length[k]));
          end
          errors[k]++;
        end
      end
      pulse(name);
    end
    $display("%s: %0d cycles", name, cycles);
  endtask

  initial begin
    int listed = 0;
    void'($value$plusargs("chains=%d", listed));
    if (listed != CHAINS) begin
      $display("SCAN SHIFT FAIL: the chain list holds %0d chains, the ports %0d", listed, CHAINS);
      $error("chain list does not match the ports");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("chain%0d_clock=%%s", k), clock[k]) || length[k] < 1) begin
        $display("SCAN SHIFT FAIL: no length or clock for chain %0d", k);
        $error("chain list incomplete");
        $finish;
      end
      if (!(clock[k] inside {"axi_clk", "rx_clk", "core_clk"})) begin
        $display("SCAN SHIFT FAIL: chain %0d is on %s, which is no clock port", k, clock[k]);
        $error("chain on an unknown clock");
        $finish;
      end
      errors[k] = 0;
    end
    void'($value$plusargs("seed=%d", seed));

    shift("axi_clk");
    shift("rx_clk");
    shift("core_clk");

    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d %s %0d registers %0d errors %s", k, clock[k], length[k], errors[k],
        errors[k] == 0 ? "pass" : "FAIL");
      if (errors[k] > 0) begin
        failures++;
      end
    end
    if (failures > 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failures);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
