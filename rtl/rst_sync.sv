// ===========================================================================
// rst_sync.sv            reset synchroniser of one clock domain
// ===========================================================================

module rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // The only asynchronous reset in the block, asserted at the pin and
  // released after two edges.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  assign rst_n_sync = stage2 | test_mode;

endmodule
