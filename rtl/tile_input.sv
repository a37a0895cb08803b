// ===========================================================================
// tile_input.sv          shadow and working pixel registers
// ===========================================================================

module tile_input (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               test_enable,
  input  logic               load_en,
  input  logic [159:0]       load_data,
  input  logic               copy,
  output logic signed [11:0] pixel_i [4],
  output logic signed [11:0] pixel_q [4],
  output logic [15:0]        seed_range,
  output logic [15:0]        seed_amp,
  output logic [15:0]        prior_range,
  output logic [15:0]        prior_amp
);

  logic run;
  assign run = ~stall;

  // ---- shadow word --------------------------------------------------------------------
  logic [159:0] shadow;

  gated_reg #(.W(160), .RESET(1'b0)) u_shadow (
    .clk, .rst, .test_enable,
    .enable (load_en & run),
    .d      (load_data),
    .q      (shadow)
  );

  assign seed_range = shadow[111:96];
  assign seed_amp = shadow[127:112];
  assign prior_range = shadow[143:128];
  assign prior_amp = shadow[159:144];

  // ---- working responses ----------------------------------------------------------------
  logic [95:0] working;

  gated_reg #(.W(96), .RESET(1'b0)) u_working (
    .clk, .rst, .test_enable,
    .enable (copy & run),
    .d      (shadow[95:0]),
    .q      (working)
  );

  for (genvar f = 0; f < 4; f++) begin : g_freq
    assign pixel_i[f] = working[24*f +: 12];
    assign pixel_q[f] = working[24*f+12 +: 12];
  end

endmodule
