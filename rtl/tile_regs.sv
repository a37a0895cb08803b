// ===========================================================================
// tile_regs.sv           Jacobian and residual rows in flip-flops
// ===========================================================================

module tile_regs (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               test_enable,
  input  logic               amp_write,
  input  logic [1:0]         amp_freq,
  input  logic               amp_indirect,
  input  logic signed [15:0] amp_i,
  input  logic signed [15:0] amp_q,
  input  logic               range_write,
  input  logic [1:0]         range_freq,
  input  logic               range_indirect,
  input  logic signed [15:0] range_i,
  input  logic signed [15:0] range_q,
  input  logic               error_write,
  input  logic [1:0]         error_freq,
  input  logic signed [15:0] error_i,
  input  logic signed [15:0] error_q,
  output logic [15:0]        rows [8][5]
);

  // Range columns of the I rows hold the value before its negation, because
  // the negated value can reach +32768. The MAC lanes apply the sign.
  logic run;
  assign run = ~stall;

  for (genvar f = 0; f < 4; f++) begin : g_freq
    for (genvar k = 0; k < 2; k++) begin : g_return
      gated_reg #(.W(32), .RESET(1'b0)) u_amp (
        .clk, .rst, .test_enable,
        .enable (amp_write & amp_freq == 2'(f) & amp_indirect == 1'(k) & run),
        .d      ({amp_i, amp_q}),
        .q      ({rows[2*f][2*k+1], rows[2*f+1][2*k+1]})
      );

      gated_reg #(.W(32), .RESET(1'b0)) u_range (
        .clk, .rst, .test_enable,
        .enable (range_write & range_freq == 2'(f) & range_indirect == 1'(k) & run),
        .d      ({range_i, range_q}),
        .q      ({rows[2*f][2*k], rows[2*f+1][2*k]})
      );
    end

    gated_reg #(.W(32), .RESET(1'b0)) u_error (
      .clk, .rst, .test_enable,
      .enable (error_write & error_freq == 2'(f) & run),
      .d      ({error_i, error_q}),
      .q      ({rows[2*f][4], rows[2*f+1][4]})
    );
  end

endmodule
