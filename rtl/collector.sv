// ===========================================================================
// collector.sv           result selection along the tile rows
// ===========================================================================

module collector (
  input  logic              clk,
  input  logic              rst,
  input  logic              test_enable,
  input  logic              stall_q,
  input  logic              batch_done,
  input  logic [15:0][63:0] tile_res,
  output logic [63:0]       res_data_q,
  output logic              res_valid_q
);

  // ---- tile select -----------------------------------------------------------
  // Tile 0 is selected by batch_done itself, tiles 1 to 15 by a one-hot
  // shift register behind it.
  logic [15:1] chosen;
  logic [15:0] select;
  logic        active;

  assign select = {chosen, batch_done};
  assign active = |select;

  gated_reg #(.W(15)) u_chosen (
    .clk         (clk),
    .rst         (rst),
    .enable      (~stall_q & active),
    .test_enable (test_enable),
    .d           (select[14:0]),
    .q           (chosen)
  );

  // ---- AND-OR chain per tile row ---------------------------------------------
  // Row 0 holds the even tiles and row 1 the odd ones, column c holding
  // tiles 2c and 2c + 1. Each chain runs from the west column to the east.
  logic [63:0] row_result [2];

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      row_result[r] = 64'd0;
      for (int c = 0; c < 8; c++)
        row_result[r] = row_result[r] | (tile_res[2 * c + r] & {64{select[2 * c + r]}});
    end
  end

  // ---- output register -------------------------------------------------------
  gated_reg #(.W(64), .RESET(1'b0)) u_res_data (
    .clk         (clk),
    .rst         (rst),
    .enable      (~stall_q & active),
    .test_enable (test_enable),
    .d           (row_result[0] | row_result[1]),
    .q           (res_data_q)
  );

  // res_valid is loaded at every edge and cleared at stalled edges, so a
  // beat held through a stall is not taken twice.
  gated_reg #(.W(1)) u_res_valid (
    .clk         (clk),
    .rst         (rst),
    .enable      (1'b1),
    .test_enable (test_enable),
    .d           (~stall_q & active),
    .q           (res_valid_q)
  );

endmodule
