// Four-entry asynchronous FIFO with Gray pointers and a show-ahead read side.
// The read side can be flushed: while flush is high it follows the synchronized write pointer
// and drops every entry, so a reset of the write side alone never leaves stale words behind.
module tap_async_fifo #(
  parameter int WIDTH = 76
) (
  input  logic             write_clk,
  input  logic             write_reset_n,
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clk,
  input  logic             read_reset_n,
  input  logic             flush,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data,
  input  logic             read_pop
);

  function automatic logic [2:0] gray_to_binary(input logic [2:0] gray);
    gray_to_binary = {gray[2], gray[2] ^ gray[1], gray[2] ^ gray[1] ^ gray[0]};
  endfunction

  function automatic logic [2:0] binary_to_gray(input logic [2:0] binary);
    binary_to_gray = binary ^ (binary >> 1);
  endfunction

  logic [2:0]            write_gray_q;
  logic [2:0]            write_binary;
  logic [2:0]            read_gray_at_write;
  logic                  full;
  logic                  write_accept;
  logic [3:0][WIDTH-1:0] entry_q;

  logic [2:0]            read_gray_q;
  logic [2:0]            read_binary;
  logic [2:0]            write_gray_at_read;
  logic [1:0]            write_index_at_read;
  logic [3:0]            read_select_q;

  // Write side
  tap_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_read_sync (
    .clk     (write_clk),
    .reset_n (write_reset_n),
    .d       (read_gray_q),
    .q       (read_gray_at_write)
  );

  assign write_binary = gray_to_binary(write_gray_q);
  assign full = write_gray_q == {~read_gray_at_write[2:1], read_gray_at_write[0]};
  assign write_accept = write & ~full;
  assign write_full = full;

  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_gray_q <= 3'b000;
    end else if (write_accept) begin
      write_gray_q <= binary_to_gray(write_binary + 3'd1);
    end
  end

  // The free entry under the write pointer takes the write data on every edge, and a write only moves
  // the pointer past it. This keeps the late write decision off the enables of the 4 x WIDTH flops.
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n) begin
      entry_q <= '0;
    end else begin
      for (int e = 0; e < 4; e++) begin
        if (!full && write_binary[1:0] == e[1:0]) begin
          entry_q[e] <= write_data;
        end
      end
    end
  end

  // Read side
  tap_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b000)
  ) u_write_sync (
    .clk     (read_clk),
    .reset_n (read_reset_n),
    .d       (write_gray_q),
    .q       (write_gray_at_read)
  );

  assign read_binary = gray_to_binary(read_gray_q);
  assign write_index_at_read = {write_gray_at_read[2] ^ write_gray_at_read[1], ^write_gray_at_read};
  assign read_valid = ~flush & (read_gray_q != write_gray_at_read);

  // The entry select is kept one-hot beside the pointer, to keep decode out of the read data path
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_gray_q <= 3'b000;
      read_select_q <= 4'b0001;
    end else if (flush) begin
      read_gray_q <= write_gray_at_read;
      read_select_q <= 4'b0001 << write_index_at_read;
    end else if (read_valid && read_pop) begin
      read_gray_q <= binary_to_gray(read_binary + 3'd1);
      read_select_q <= {read_select_q[2:0], read_select_q[3]};
    end
  end

  // Entry select as one-hot AND-OR
  always_comb begin
    read_data = '0;
    for (int e = 0; e < 4; e++) begin
      read_data = read_data | (entry_q[e] & {WIDTH{read_select_q[e]}});
    end
  end

  // Checks
  // They wait until the write reset has been seen low at a clock edge, because a random start leaves the
  // pointers and the reset synchronizers unknown until the reset pins reach them. The flag is written only in
  // an assertion's pass action, so synthesis drops it with the assertions.
  bit reset_seen = 1'b0;

  a_reset_seen: assert property (@(posedge write_clk) 1'b1) begin if (!$sampled(write_reset_n)) reset_seen = 1'b1; end

  // A write that meets a full FIFO would lose a word of the frame
  a_write_full: assert property (@(posedge write_clk) disable iff (!write_reset_n || !reset_seen) write |-> !full)
    else $error("FIFO write while full");

endmodule
