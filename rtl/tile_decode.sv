// ===========================================================================
// tile_decode.sv         reset pipeline and broadcast capture registers
// ===========================================================================

module tile_decode
  import mpic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               test_mode,
  input  logic               test_enable,
  input  logic [BC_OP_W-1:0] bc_op,
  input  logic [15:0]        bc_gain,
  input  logic [15:0]        bc_offset,
  input  logic [15:0]        bc_damp,
  output logic               rst,
  output micro_op_t          op,
  output logic [15:0]        gain,
  output logic [15:0]        offset,
  output logic [15:0]        damp
);

  logic run;
  assign run = ~stall;

  // ---- reset pipeline -------------------------------------------------------------------
  logic rst_q;

  gated_reg #(.W(1), .RESET(1'b0)) u_reset (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (rst_n),
    .q      (rst_q)
  );

  assign rst = ~rst_q & ~test_mode;

  // ---- broadcast capture ------------------------------------------------------------------
  gated_reg #(.W(BC_OP_W), .INIT(OP_NONE)) u_op (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (bc_op),
    .q      (op)
  );

  gated_reg #(.W(48), .RESET(1'b0)) u_operands (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      ({bc_gain, bc_offset, bc_damp}),
    .q      ({gain, offset, damp})
  );

endmodule
