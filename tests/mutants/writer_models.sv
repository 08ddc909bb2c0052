// Models for the writer proofs of tests/mutants/mutant_proofs.mk, written for them and read by nothing else.
// The clock gate: a latch that is open while CLK is low and holds GATE or SCE, and an AND with CLK. The kit's
// Liberty gives sg13g2_slgcp_1 as a clock-gating cell of kind latch_posedge_precontrol with GCLK = CLK * int_GATE.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);
  logic open_q;
  always_latch if (!CLK) open_q = GATE | SCE;
  assign GCLK = CLK & open_q;
endmodule

`ifdef SRAM_READS
// The SRAM macro for the proof of mutant 100, whose writer reads at cycles where the RTL's does not. Each side keeps
// its own output register, which loads at a read and holds otherwise, as the kit's model does. The word read is
// read_data, one input shared by both sides, and the writer's drive of the address, data and write pins and the
// write enable that reaches the array become outputs that must agree, so both sides hold the same contents and read
// the same word at a read that both make. A read that one side makes alone gets any word.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
  // read_data is a net with no driver, which the miter script makes an input. As an unassigned variable it would
  // read as X, and synthesis would fold the read away.
  wire  [63:0] read_data;
  (* keep *) logic array_write;
  logic [63:0] data_q;

  assign array_write = A_MEN & A_WEN;

  // Write-through with every bit mask set
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) data_q <= A_WEN ? A_DIN : read_data;
  end

  assign A_DOUT = data_q;
endmodule
`else
// The SRAM macro as an empty box with the kit's pin names. The proof takes it out of both sides: its data output
// becomes one input shared by them, and the writer's drive of its pins becomes outputs that must agree.
(* blackbox *)
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);
endmodule
`endif
