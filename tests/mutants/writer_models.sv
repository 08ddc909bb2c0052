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
