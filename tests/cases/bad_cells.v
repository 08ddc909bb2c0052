// Two cells that the approved list bars (a 4:1 mux and the smallest buffer) among approved ones
module bad_cells (input [3:0] data, input [1:0] select, input clk, input reset_n, output q);
  wire chosen;
  wire buffered;
  sg13g2_mux4_1 u_choose (.A0(data[0]), .A1(data[1]), .A2(data[2]), .A3(data[3]), .S0(select[0]), .S1(select[1]), .X(chosen));
  sg13g2_buf_1 u_buffer (.A(chosen), .X(buffered));
  sg13g2_dfrbpq_1 u_flop (.D(buffered), .CLK(clk), .RESET_B(reset_n), .Q(q));
  sg13g2_fill_2 u_fill ();
endmodule
