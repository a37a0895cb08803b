// ===========================================================================
// stall_ctrl.sv          downstream ready register and stall root
// ===========================================================================

module stall_ctrl (
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic res_ready,
  output logic stall_q
);

  // Reset clears the register, so the stall stays low while the core is
  // in reset and every gate behind it can open.
  gated_reg #(.W(1)) u_stall (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (~res_ready),
    .q           (stall_q)
  );

endmodule
