// ===========================================================================
// gated_reg.sv           register bank behind clock gates of 64 bits
// ===========================================================================

module gated_reg #(
  parameter int          W      = 16,
  parameter bit          RESET  = 1'b1,
  parameter logic [W-1:0] INIT  = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         enable,
  input  logic         test_enable,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  localparam int GROUPS = (W + 63) / 64;

  logic gate_enable;

  // Reset opens the gate so that the synchronous reset reaches the bank
  assign gate_enable = enable | (RESET & rst);

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LO = 64 * g;
    localparam int HI = (64 * g + 63 < W) ? 64 * g + 63 : W - 1;

    logic           group_clk;
    logic [HI:LO]   bank;

    cell_icg u_icg (
      .clk         (clk),
      .enable      (gate_enable),
      .test_enable (test_enable),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (RESET && rst)
        bank <= INIT[HI:LO];
      else
        bank <= d[HI:LO];
    end

    assign q[HI:LO] = bank;
  end

endmodule
