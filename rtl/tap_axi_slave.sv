// AXI4-Lite slave and the axi_clk half of the register bus.
//
// Each channel takes one transaction at a time and hands it to the core domain as a toggle on
// its request line, with address and data held steady in flops until the matching done toggle
// comes back. The core answers every request, with SLVERR while it is in reset, so an accepted
// transaction always gets exactly one response unless an axi reset cuts it.
module tap_axi_slave (
  input  logic        axi_clk,
  input  logic        axi_reset_n,
  input  logic        core_reset_n,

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

  output logic        bus_write_request,
  output logic [9:0]  bus_write_address,
  output logic [31:0] bus_write_data,
  output logic [3:0]  bus_write_strobe,
  input  logic        bus_write_done,
  input  logic        bus_write_error,
  output logic        bus_read_request,
  output logic [9:0]  bus_read_address,
  input  logic        bus_read_done,
  input  logic        bus_read_error,
  input  logic [31:0] bus_read_data
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Bits 1 and 0 of the byte addresses are ignored
  logic unused_byte_address;

  assign unused_byte_address = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // Core reset state
  logic core_running;

  // Sampled without a reset of its own, because an axi reset must not look like a core reset.
  tap_sync #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk     (axi_clk),
    .reset_n (1'b1),
    .d       (core_reset_n),
    .q       (core_running)
  );

  // The readies are cleared at once by either reset, so that no transfer is accepted while the
  // register bank is in reset. The core reset is the synchronized one, whose release is timed
  // against axi_clk as a path between related clocks.
  logic ready_reset_n;

  assign ready_reset_n = axi_reset_n & core_reset_n;

  // Done toggles from the core
  logic write_done_seen;
  logic read_done_seen;

  always_ff @(posedge axi_clk) begin
    write_done_seen <= bus_write_done;
    read_done_seen <= bus_read_done;
  end

  // Transactions cut by a core reset
  // The flag is set at each accept and cleared at once by a core reset, so that a response that becomes
  // valid after the reset pin falls reads SLVERR even before core_running has followed it. A reset that
  // falls inside the capture window of the response edge gives either response, as the events coincide.
  logic write_intact;
  logic read_intact;

  // Write channel
  logic write_ready;
  logic write_issue;
  logic write_wait;
  logic write_free;
  logic write_accept;
  logic write_complete;

  assign write_free = core_running
                    & ~write_ready
                    & ~write_issue
                    & ~write_wait
                    & ~s_axi_bvalid
                    & (bus_write_request == write_done_seen);
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_complete = write_wait & (bus_write_request == write_done_seen);

  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      write_ready <= 1'b0;
    end else begin
      write_ready <= write_free & s_axi_awvalid & s_axi_wvalid;
    end
  end

  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      write_intact <= 1'b0;
    end else if (write_accept) begin
      write_intact <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      write_issue <= 1'b0;
      write_wait <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESPONSE_OKAY;
    end else begin
      write_issue <= write_accept;
      if (write_issue) begin
        write_wait <= 1'b1;
      end else if (write_complete) begin
        write_wait <= 1'b0;
      end
      if (write_complete) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= (bus_write_error | ~write_intact) ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;

  // The bus flops change only at an accept, while no request is open, and carry no reset. The
  // request toggles one cycle after the accept from write_issue, which an axi reset holds at
  // zero, so a reset that lands on the accept edge can never send half-loaded flops to the core.
  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      bus_write_address <= s_axi_awaddr[11:2];
      bus_write_data <= s_axi_wdata;
      bus_write_strobe <= s_axi_wstrb;
    end
  end

  // The core answers with done low while it is in reset, so the request is cleared to match.
  always_ff @(posedge axi_clk) begin
    if (!core_running) begin
      bus_write_request <= 1'b0;
    end else if (write_issue) begin
      bus_write_request <= ~bus_write_request;
    end
  end

  // Read channel
  logic read_ready;
  logic read_issue;
  logic read_wait;
  logic read_free;
  logic read_accept;
  logic read_complete;

  assign read_free = core_running
                   & ~read_ready
                   & ~read_issue
                   & ~read_wait
                   & ~s_axi_rvalid
                   & (bus_read_request == read_done_seen);
  assign read_accept = read_ready & s_axi_arvalid;
  assign read_complete = read_wait & (bus_read_request == read_done_seen);

  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      read_ready <= 1'b0;
    end else begin
      read_ready <= read_free & s_axi_arvalid;
    end
  end

  always_ff @(posedge axi_clk or negedge ready_reset_n) begin
    if (!ready_reset_n) begin
      read_intact <= 1'b0;
    end else if (read_accept) begin
      read_intact <= 1'b1;
    end
  end

  always_ff @(posedge axi_clk or negedge axi_reset_n) begin
    if (!axi_reset_n) begin
      read_issue <= 1'b0;
      read_wait <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESPONSE_OKAY;
      s_axi_rdata <= '0;
    end else begin
      read_issue <= read_accept;
      if (read_issue) begin
        read_wait <= 1'b1;
      end else if (read_complete) begin
        read_wait <= 1'b0;
      end
      if (read_complete) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= (bus_read_error | ~read_intact) ? RESPONSE_SLVERR : RESPONSE_OKAY;
        s_axi_rdata <= (bus_read_error | ~read_intact) ? 32'd0 : bus_read_data;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_arready = read_ready;

  always_ff @(posedge axi_clk) begin
    if (read_accept) begin
      bus_read_address <= s_axi_araddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!core_running) begin
      bus_read_request <= 1'b0;
    end else if (read_issue) begin
      bus_read_request <= ~bus_read_request;
    end
  end

endmodule
