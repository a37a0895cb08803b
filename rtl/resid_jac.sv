// ===========================================================================
// resid_jac.sv           model response, residual and Jacobian rows
// ===========================================================================

module resid_jac (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               test_enable,
  input  logic               in_valid,
  input  logic [1:0]         in_freq,
  input  logic               in_indirect,
  input  logic [15:0]        in_gain,
  input  logic signed [15:0] sine,
  input  logic signed [15:0] cosine,
  input  logic [15:0]        amp,
  input  logic signed [11:0] pixel_i [4],
  input  logic signed [11:0] pixel_q [4],
  output logic               range_write,
  output logic [1:0]         range_freq,
  output logic               range_indirect,
  output logic signed [15:0] range_i,
  output logic signed [15:0] range_q,
  output logic               error_write,
  output logic [1:0]         error_freq,
  output logic signed [15:0] error_i,
  output logic signed [15:0] error_q
);

  function automatic logic signed [15:0] saturate16(logic signed [33:0] value);
    if (value > 34'sd32767)
      return 16'sd32767;
    if (value < -34'sd32768)
      return -16'sd32768;
    return 16'(value);
  endfunction

  // rnd(value, 14) for a value whose sign is known only after the sum
  function automatic logic signed [33:0] round14(logic signed [33:0] value);
    logic up;
    up = value[13] & (~value[33] | (|value[12:0]));
    return (value >>> 14) + $signed({33'd0, up});
  endfunction

  logic run;
  assign run = ~stall;

  // ---- amplitude products ---------------------------------------------------------
  // The bias of rnd(., 14) is added here, so the upper bits are hc and hs.
  // The residual sum takes it out again.
  logic               cos_negative;
  logic               sin_negative;
  logic signed [31:0] cos_product_d;
  logic signed [31:0] sin_product_d;

  assign cos_negative = cosine[15] & (|amp);
  assign sin_negative = sine[15] & (|amp);
  assign cos_product_d = $signed({1'b0, amp}) * cosine + 32'sd8192 - $signed({31'd0, cos_negative});
  assign sin_product_d = $signed({1'b0, amp}) * sine + 32'sd8192 - $signed({31'd0, sin_negative});

  logic               prod_valid;
  logic [1:0]         prod_freq;
  logic               prod_indirect;
  logic signed [31:0] cos_product;
  logic signed [31:0] sin_product;
  logic               cos_bias;
  logic               sin_bias;
  logic [15:0]        prod_gain;

  gated_reg #(.W(4)) u_prod_tag (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      ({in_valid, in_freq, in_indirect}),
    .q      ({prod_valid, prod_freq, prod_indirect})
  );

  gated_reg #(.W(32 + 32 + 2 + 16), .RESET(1'b0)) u_prod (
    .clk, .rst, .test_enable,
    .enable (in_valid & run),
    .d      ({cos_product_d, sin_product_d, cos_negative, sin_negative, in_gain}),
    .q      ({cos_product, sin_product, cos_bias, sin_bias, prod_gain})
  );

  // ---- range columns ----------------------------------------------------------------
  logic signed [17:0] hc;
  logic signed [17:0] hs;
  logic               gain_nonzero;
  logic signed [34:0] range_q_sum;
  logic signed [34:0] range_i_sum;

  assign hc = cos_product[31:14];
  assign hs = sin_product[31:14];
  assign gain_nonzero = |prod_gain;
  assign range_q_sum = hc * $signed({1'b0, prod_gain}) + 35'sd32768 - $signed({34'd0, hc[17] & gain_nonzero});
  assign range_i_sum = hs * $signed({1'b0, prod_gain}) + 35'sd32768 - $signed({34'd0, hs[17] & gain_nonzero});
  assign range_q = saturate16(34'(range_q_sum >>> 16));
  assign range_i = saturate16(34'(range_i_sum >>> 16));

  assign range_write = prod_valid;
  assign range_freq = prod_freq;
  assign range_indirect = prod_indirect;

  // ---- residual -----------------------------------------------------------------------
  logic signed [33:0] partial_i_d;
  logic signed [33:0] partial_q_d;
  logic signed [33:0] partial_i;
  logic signed [33:0] partial_q;
  logic signed [33:0] total_i;
  logic signed [33:0] total_q;

  assign partial_i_d = (34'(pixel_i[prod_freq]) <<< 18) - 34'(cos_product) + 34'sd8192 - $signed({33'd0, cos_bias});
  assign partial_q_d = (34'(pixel_q[prod_freq]) <<< 18) - 34'(sin_product) + 34'sd8192 - $signed({33'd0, sin_bias});

  gated_reg #(.W(68), .RESET(1'b0)) u_partial (
    .clk, .rst, .test_enable,
    .enable (prod_valid & ~prod_indirect & run),
    .d      ({partial_i_d, partial_q_d}),
    .q      ({partial_i, partial_q})
  );

  assign total_i = partial_i - 34'(cos_product) + 34'sd8192 - $signed({33'd0, cos_bias});
  assign total_q = partial_q - 34'(sin_product) + 34'sd8192 - $signed({33'd0, sin_bias});
  assign error_i = saturate16(round14(total_i));
  assign error_q = saturate16(round14(total_q));

  assign error_write = prod_valid & prod_indirect;
  assign error_freq = prod_freq;

endmodule
