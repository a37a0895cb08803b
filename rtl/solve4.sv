// ===========================================================================
// solve4.sv              scaled and damped 4x4 LDL^T solve
// ===========================================================================

module solve4
  import mpic_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    stall,
  input  logic                    test_enable,
  input  logic [4:0]              solve_step,
  input  logic [15:0]             damp,
  input  logic signed [SUM_W-1:0] sums [SUMS],
  output logic                    update_valid,
  output logic [1:0]              update_index,
  output logic [3:0]              update_scale,
  output logic signed [23:0]      update_value
);

  // ---- names ------------------------------------------------------------------
  localparam int N00 = 0;
  localparam int N01 = 1;
  localparam int N02 = 2;
  localparam int N03 = 3;
  localparam int N11 = 4;
  localparam int N12 = 5;
  localparam int N13 = 6;
  localparam int N22 = 7;
  localparam int N23 = 8;
  localparam int N33 = 9;
  localparam int G0  = 10;
  localparam int G1  = 11;
  localparam int G2  = 12;
  localparam int G3  = 13;

  // Lower triangle below the diagonal, for both M and l
  localparam int E10 = 0;
  localparam int E20 = 1;
  localparam int E30 = 2;
  localparam int E21 = 3;
  localparam int E31 = 4;
  localparam int E32 = 5;

  // ---- arithmetic ---------------------------------------------------------------
  function automatic logic [3:0] scale_of(logic signed [SUM_W-1:0] diagonal);
    int length;
    length = 0;
    for (int i = 0; i < SUM_W - 1; i++)
      if (diagonal[i])
        length = i + 1;
    return (length > 16) ? 4'((length - 15) / 2) : 4'd0;
  endfunction

  function automatic logic signed [23:0] saturate(logic signed [47:0] value, int width);
    logic signed [47:0] high;
    logic signed [47:0] low;
    high = (48'sd1 <<< (width - 1)) - 48'sd1;
    low = -(48'sd1 <<< (width - 1));
    if (value > high)
      return 24'(high);
    if (value < low)
      return 24'(low);
    return 24'(value);
  endfunction

  // x - rnd(a * b, 14), with the rounding bias taken from the operand signs
  function automatic logic signed [47:0] reduce(logic signed [23:0] x, logic signed [17:0] a, logic signed [23:0] b);
    logic negative;
    negative = (a[17] ^ b[23]) & (|a) & (|b);
    return ((48'(x) <<< 14) - 48'(a) * 48'(b) + 48'sd8191 + $signed({47'd0, negative})) >>> 14;
  endfunction

  function automatic logic [4095:0] reciprocal_table();
    logic [4095:0] table_bits;
    for (int i = 0; i < 256; i++)
      table_bits[16*i +: 16] = 16'((67108864 + 513 + 2 * i) / (2 * (513 + 2 * i)));
    return table_bits;
  endfunction

  localparam logic [4095:0] RECIPROCAL = reciprocal_table();

  logic run;
  assign run = ~stall;

  // ---- step ---------------------------------------------------------------------
  logic [4:0] step;

  gated_reg #(.W(5)) u_step (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (solve_step),
    .q      (step)
  );

  // ---- register file --------------------------------------------------------------
  logic        [3:0]  scale    [4];
  logic signed [18:0] diagonal [4];
  logic signed [17:0] lower    [6];
  logic signed [17:0] factor   [6];
  logic signed [23:0] rhs      [4];
  logic        [24:0] rho      [4];

  // ---- staging registers ----------------------------------------------------------
  logic signed [SUM_W-1:0] scale_in    [3];
  logic        [4:0]       scale_shift [3];
  logic        [16:0]      damp_in;
  logic signed [18:0]      recip_in;
  logic signed [17:0]      lmul_a;
  logic        [24:0]      lmul_r;
  logic signed [19:0]      wmul_a;
  logic        [24:0]      wmul_r;
  logic signed [18:0]      msub_x [2];
  logic signed [17:0]      msub_a [2];
  logic signed [17:0]      msub_b [2];
  logic signed [23:0]      vsub_x [2];
  logic signed [17:0]      vsub_a [2];
  logic signed [23:0]      vsub_b [2];
  logic                    vsub_y [2];

  // ---- diagonal scales ------------------------------------------------------------
  logic [3:0] scale_d   [4];
  logic [3:0] scale_now [4];

  assign scale_d[0] = scale_of(sums[N00]);
  assign scale_d[1] = scale_of(sums[N11]);
  assign scale_d[2] = scale_of(sums[N22]);
  assign scale_d[3] = scale_of(sums[N33]);

  // The first shifts are staged in the step that finds the scales
  for (genvar a = 0; a < 4; a++) begin : g_scale_now
    assign scale_now[a] = (step == 5'd1) ? scale_d[a] : scale[a];
  end

  // ---- scaling shifters -------------------------------------------------------------
  logic signed [SUM_W-1:0] scaled   [3];
  logic signed [23:0]      scaled_z [3];

  for (genvar u = 0; u < 3; u++) begin : g_scale
    logic signed [SUM_W-1:0] bias;

    always_comb begin
      bias = '0;
      if (scale_shift[u] != 5'd0)
        bias = (SUM_W'(1) <<< (scale_shift[u] - 5'd1)) - $signed({{(SUM_W-1){1'b0}}, scale_in[u][SUM_W-1]});
    end

    assign scaled[u] = (scale_in[u] + bias) >>> scale_shift[u];
    assign scaled_z[u] = saturate(48'(scaled[u]), 20);
  end

  // ---- damping -------------------------------------------------------------------------
  // t + rnd(t * lambda, 16) + 256 is taken as t * (2^16 + lambda) + 2^24 + 2^15
  logic [18:0] damped;

  assign damped = 19'((35'(damp_in) * 35'({1'b1, damp}) + 35'd16809984) >> 16);

  // ---- reciprocal -----------------------------------------------------------------
  logic [17:0] pivot;
  logic [3:0]  normalize;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] pivot_norm;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] recip;
  logic [24:0] recip_out;

  always_comb begin
    pivot = (recip_in < 19'sd256) ? 18'd256 : 18'(recip_in);
    normalize = 4'd9;
    for (int i = 9; i < 18; i++)
      if (pivot[i])
        normalize = 4'(17 - i);
  end

  assign pivot_norm = pivot << normalize;
  assign recip = RECIPROCAL[16*pivot_norm[16:9] +: 16];
  assign recip_out = 25'(recip) << normalize;

  // ---- l and w multipliers -----------------------------------------------------------
  logic signed [17:0] lmul_out;
  logic signed [23:0] wmul_out;

  assign lmul_out = 18'(saturate(48'((48'(lmul_a) * $signed({23'd0, lmul_r}) + 48'sd262144
                                       - $signed({47'd0, lmul_a[17]})) >>> 19), 18));
  assign wmul_out = saturate(48'((48'(wmul_a) * $signed({23'd0, wmul_r}) + 48'sd1048576
                                   - $signed({47'd0, wmul_a[19]})) >>> 21), 24);

  // ---- multiply-subtract units --------------------------------------------------------
  logic signed [17:0] msub_out [2];
  logic signed [23:0] vsub_out [2];

  for (genvar u = 0; u < 2; u++) begin : g_sub
    assign msub_out[u] = 18'(saturate(reduce(24'(msub_x[u]), msub_a[u], 24'(msub_b[u])), 18));
    assign vsub_out[u] = vsub_y[u] ? saturate(reduce(vsub_x[u], vsub_a[u], vsub_b[u]), 24)
                                   : saturate(reduce(vsub_x[u], vsub_a[u], vsub_b[u]), 20);
  end

  // ---- step table -------------------------------------------------------------------
  // Each step writes the results of its own operations and stages the
  // operands of the next step, forwarding results that are still in flight
  logic                    scale_we;
  logic [3:0]              diagonal_we;
  logic signed [18:0]      diagonal_d [4];
  logic [5:0]              lower_we;
  logic signed [17:0]      lower_d [6];
  logic [5:0]              factor_we;
  logic [3:0]              rhs_we;
  logic signed [23:0]      rhs_d [4];
  logic [3:0]              rho_we;

  logic [2:0]              scale_load;
  logic signed [SUM_W-1:0] scale_in_d    [3];
  logic        [4:0]       scale_shift_d [3];
  logic                    damp_load;
  logic        [16:0]      damp_in_d;
  logic                    recip_load;
  logic signed [18:0]      recip_in_d;
  logic                    lmul_load;
  logic signed [17:0]      lmul_a_d;
  logic        [24:0]      lmul_r_d;
  logic                    wmul_load;
  logic signed [19:0]      wmul_a_d;
  logic        [24:0]      wmul_r_d;
  logic [1:0]              msub_load;
  logic signed [18:0]      msub_x_d [2];
  logic signed [17:0]      msub_a_d [2];
  logic signed [17:0]      msub_b_d [2];
  logic [1:0]              vsub_load;
  logic signed [23:0]      vsub_x_d [2];
  logic signed [17:0]      vsub_a_d [2];
  logic signed [23:0]      vsub_b_d [2];
  logic                    vsub_y_d [2];
  logic                    update_load;
  logic [1:0]              update_index_d;
  logic signed [23:0]      update_value_d;

  always_comb begin
    scale_we = 1'b0;
    diagonal_we = '0;
    diagonal_d = '{default: '0};
    lower_we = '0;
    lower_d = '{default: '0};
    factor_we = '0;
    rhs_we = '0;
    rhs_d = '{default: '0};
    rho_we = '0;
    scale_load = '0;
    scale_in_d = '{default: '0};
    scale_shift_d = '{default: '0};
    damp_load = 1'b0;
    damp_in_d = '0;
    recip_load = 1'b0;
    recip_in_d = '0;
    lmul_load = 1'b0;
    lmul_a_d = '0;
    lmul_r_d = '0;
    wmul_load = 1'b0;
    wmul_a_d = '0;
    wmul_r_d = '0;
    msub_load = '0;
    msub_x_d = '{default: '0};
    msub_a_d = '{default: '0};
    msub_b_d = '{default: '0};
    vsub_load = '0;
    vsub_x_d = '{default: '0};
    vsub_a_d = '{default: '0};
    vsub_b_d = '{default: '0};
    vsub_y_d = '{default: 1'b0};
    update_load = 1'b0;
    update_index_d = '0;
    update_value_d = '0;

    case (step)
      // diagonal scales
      5'd1: begin
        scale_we = 1'b1;
        scale_load = 3'b111;
        scale_in_d[0] = sums[N00];
        scale_shift_d[0] = {scale_now[0], 1'b0};
        scale_in_d[1] = sums[N01];
        scale_shift_d[1] = 5'(scale_now[1]) + 5'(scale_now[0]);
        scale_in_d[2] = sums[N11];
        scale_shift_d[2] = {scale_now[1], 1'b0};
      end

      // scaled and damped system
      5'd2: begin
        diagonal_we[0] = 1'b1;
        diagonal_d[0] = 19'(scaled[0]);
        lower_we[E10] = 1'b1;
        lower_d[E10] = 18'(scaled[1]);
        diagonal_we[1] = 1'b1;
        diagonal_d[1] = 19'(scaled[2]);
        damp_load = 1'b1;
        damp_in_d = 17'(scaled[0]);
        scale_load = 3'b111;
        scale_in_d[0] = sums[N02];
        scale_shift_d[0] = 5'(scale_now[2]) + 5'(scale_now[0]);
        scale_in_d[1] = sums[N22];
        scale_shift_d[1] = {scale_now[2], 1'b0};
        scale_in_d[2] = sums[G0];
        scale_shift_d[2] = 5'(scale_now[0]);
      end

      5'd3: begin
        diagonal_we[0] = 1'b1;
        diagonal_d[0] = damped;
        lower_we[E20] = 1'b1;
        lower_d[E20] = 18'(scaled[0]);
        diagonal_we[2] = 1'b1;
        diagonal_d[2] = 19'(scaled[1]);
        rhs_we[0] = 1'b1;
        rhs_d[0] = scaled_z[2];
        recip_load = 1'b1;
        recip_in_d = damped;
        damp_load = 1'b1;
        damp_in_d = 17'(diagonal[1]);
        scale_load = 3'b111;
        scale_in_d[0] = sums[N03];
        scale_shift_d[0] = 5'(scale_now[3]) + 5'(scale_now[0]);
        scale_in_d[1] = sums[G1];
        scale_shift_d[1] = 5'(scale_now[1]);
        scale_in_d[2] = sums[N12];
        scale_shift_d[2] = 5'(scale_now[2]) + 5'(scale_now[1]);
      end

      // pivot 0
      5'd4: begin
        rho_we[0] = 1'b1;
        diagonal_we[1] = 1'b1;
        diagonal_d[1] = damped;
        lower_we[E30] = 1'b1;
        lower_d[E30] = 18'(scaled[0]);
        rhs_we[1] = 1'b1;
        rhs_d[1] = scaled_z[1];
        lower_we[E21] = 1'b1;
        lower_d[E21] = 18'(scaled[2]);
        lmul_load = 1'b1;
        lmul_a_d = lower[E10];
        lmul_r_d = recip_out;
        damp_load = 1'b1;
        damp_in_d = 17'(diagonal[2]);
        scale_load = 3'b111;
        scale_in_d[0] = sums[N33];
        scale_shift_d[0] = {scale_now[3], 1'b0};
        scale_in_d[1] = sums[N13];
        scale_shift_d[1] = 5'(scale_now[3]) + 5'(scale_now[1]);
        scale_in_d[2] = sums[N23];
        scale_shift_d[2] = 5'(scale_now[3]) + 5'(scale_now[2]);
      end

      5'd5: begin
        factor_we[E10] = 1'b1;
        diagonal_we[2] = 1'b1;
        diagonal_d[2] = damped;
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(scaled[0]);
        lower_we[E31] = 1'b1;
        lower_d[E31] = 18'(scaled[1]);
        lower_we[E32] = 1'b1;
        lower_d[E32] = 18'(scaled[2]);
        lmul_load = 1'b1;
        lmul_a_d = lower[E20];
        lmul_r_d = rho[0];
        msub_load[0] = 1'b1;
        msub_x_d[0] = diagonal[1];
        msub_a_d[0] = lmul_out;
        msub_b_d[0] = lower[E10];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = rhs[1];
        vsub_a_d[0] = lmul_out;
        vsub_b_d[0] = rhs[0];
        damp_load = 1'b1;
        damp_in_d = 17'(scaled[0]);
        scale_load = 3'b011;
        scale_in_d[0] = sums[G2];
        scale_shift_d[0] = 5'(scale_now[2]);
        scale_in_d[1] = sums[G3];
        scale_shift_d[1] = 5'(scale_now[3]);
      end

      5'd6: begin
        factor_we[E20] = 1'b1;
        diagonal_we[1] = 1'b1;
        diagonal_d[1] = 19'(msub_out[0]);
        rhs_we[1] = 1'b1;
        rhs_d[1] = vsub_out[0];
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = damped;
        rhs_we[3:2] = 2'b11;
        rhs_d[2] = scaled_z[0];
        rhs_d[3] = scaled_z[1];
        recip_load = 1'b1;
        recip_in_d = 19'(msub_out[0]);
        lmul_load = 1'b1;
        lmul_a_d = lower[E30];
        lmul_r_d = rho[0];
        msub_load = 2'b11;
        msub_x_d[0] = diagonal[2];
        msub_a_d[0] = lmul_out;
        msub_b_d[0] = lower[E20];
        msub_x_d[1] = 19'(lower[E21]);
        msub_a_d[1] = lmul_out;
        msub_b_d[1] = lower[E10];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = scaled_z[0];
        vsub_a_d[0] = lmul_out;
        vsub_b_d[0] = rhs[0];
      end

      // pivot 1
      5'd7: begin
        rho_we[1] = 1'b1;
        factor_we[E30] = 1'b1;
        diagonal_we[2] = 1'b1;
        diagonal_d[2] = 19'(msub_out[0]);
        lower_we[E21] = 1'b1;
        lower_d[E21] = msub_out[1];
        rhs_we[2] = 1'b1;
        rhs_d[2] = vsub_out[0];
        lmul_load = 1'b1;
        lmul_a_d = msub_out[1];
        lmul_r_d = recip_out;
        msub_load = 2'b11;
        msub_x_d[0] = 19'(lower[E32]);
        msub_a_d[0] = lmul_out;
        msub_b_d[0] = lower[E20];
        msub_x_d[1] = 19'(lower[E31]);
        msub_a_d[1] = lmul_out;
        msub_b_d[1] = lower[E10];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = rhs[3];
        vsub_a_d[0] = lmul_out;
        vsub_b_d[0] = rhs[0];
      end

      5'd8: begin
        factor_we[E21] = 1'b1;
        lower_we[E32] = 1'b1;
        lower_d[E32] = msub_out[0];
        lower_we[E31] = 1'b1;
        lower_d[E31] = msub_out[1];
        rhs_we[3] = 1'b1;
        rhs_d[3] = vsub_out[0];
        lmul_load = 1'b1;
        lmul_a_d = msub_out[1];
        lmul_r_d = rho[1];
        msub_load = 2'b11;
        msub_x_d[0] = diagonal[2];
        msub_a_d[0] = lmul_out;
        msub_b_d[0] = lower[E21];
        msub_x_d[1] = diagonal[3];
        msub_a_d[1] = factor[E30];
        msub_b_d[1] = lower[E30];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = rhs[2];
        vsub_a_d[0] = lmul_out;
        vsub_b_d[0] = rhs[1];
      end

      5'd9: begin
        factor_we[E31] = 1'b1;
        diagonal_we[2] = 1'b1;
        diagonal_d[2] = 19'(msub_out[0]);
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(msub_out[1]);
        rhs_we[2] = 1'b1;
        rhs_d[2] = vsub_out[0];
        recip_load = 1'b1;
        recip_in_d = 19'(msub_out[0]);
        wmul_load = 1'b1;
        wmul_a_d = 20'(rhs[0]);
        wmul_r_d = rho[0];
        msub_load = 2'b11;
        msub_x_d[0] = 19'(lower[E32]);
        msub_a_d[0] = lmul_out;
        msub_b_d[0] = lower[E21];
        msub_x_d[1] = 19'(msub_out[1]);
        msub_a_d[1] = lmul_out;
        msub_b_d[1] = lower[E31];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = rhs[3];
        vsub_a_d[0] = lmul_out;
        vsub_b_d[0] = rhs[1];
      end

      // pivot 2
      5'd10: begin
        rho_we[2] = 1'b1;
        rhs_we[0] = 1'b1;
        rhs_d[0] = wmul_out;
        lower_we[E32] = 1'b1;
        lower_d[E32] = msub_out[0];
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(msub_out[1]);
        rhs_we[3] = 1'b1;
        rhs_d[3] = vsub_out[0];
        lmul_load = 1'b1;
        lmul_a_d = msub_out[0];
        lmul_r_d = recip_out;
      end

      5'd11: begin
        factor_we[E32] = 1'b1;
        wmul_load = 1'b1;
        wmul_a_d = 20'(rhs[1]);
        wmul_r_d = rho[1];
        msub_load[0] = 1'b1;
        msub_x_d[0] = diagonal[3];
        msub_a_d[0] = lmul_out;
        msub_b_d[0] = lower[E32];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = rhs[3];
        vsub_a_d[0] = lmul_out;
        vsub_b_d[0] = rhs[2];
      end

      // pivot 3
      5'd12: begin
        rhs_we[1] = 1'b1;
        rhs_d[1] = wmul_out;
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(msub_out[0]);
        rhs_we[3] = 1'b1;
        rhs_d[3] = vsub_out[0];
        recip_load = 1'b1;
        recip_in_d = 19'(msub_out[0]);
        wmul_load = 1'b1;
        wmul_a_d = 20'(rhs[2]);
        wmul_r_d = rho[2];
      end

      5'd13: begin
        rho_we[3] = 1'b1;
        rhs_we[2] = 1'b1;
        rhs_d[2] = wmul_out;
        wmul_load = 1'b1;
        wmul_a_d = 20'(rhs[3]);
        wmul_r_d = recip_out;
      end

      // back substitution
      5'd14: begin
        rhs_we[3] = 1'b1;
        rhs_d[3] = wmul_out;
        vsub_load = 2'b11;
        vsub_x_d[0] = rhs[2];
        vsub_a_d[0] = factor[E32];
        vsub_b_d[0] = wmul_out;
        vsub_y_d[0] = 1'b1;
        vsub_x_d[1] = rhs[1];
        vsub_a_d[1] = factor[E31];
        vsub_b_d[1] = wmul_out;
        vsub_y_d[1] = 1'b1;
        update_load = 1'b1;
        update_index_d = 2'd3;
        update_value_d = wmul_out;
      end

      5'd15: begin
        rhs_we[2:1] = 2'b11;
        rhs_d[2] = vsub_out[0];
        rhs_d[1] = vsub_out[1];
        vsub_load = 2'b11;
        vsub_x_d[0] = vsub_out[1];
        vsub_a_d[0] = factor[E21];
        vsub_b_d[0] = vsub_out[0];
        vsub_y_d[0] = 1'b1;
        vsub_x_d[1] = rhs[0];
        vsub_a_d[1] = factor[E30];
        vsub_b_d[1] = rhs[3];
        vsub_y_d[1] = 1'b1;
        update_load = 1'b1;
        update_index_d = 2'd2;
        update_value_d = vsub_out[0];
      end

      5'd16: begin
        rhs_we[1:0] = 2'b11;
        rhs_d[1] = vsub_out[0];
        rhs_d[0] = vsub_out[1];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = vsub_out[1];
        vsub_a_d[0] = factor[E20];
        vsub_b_d[0] = rhs[2];
        vsub_y_d[0] = 1'b1;
        update_load = 1'b1;
        update_index_d = 2'd1;
        update_value_d = vsub_out[0];
      end

      5'd17: begin
        rhs_we[0] = 1'b1;
        rhs_d[0] = vsub_out[0];
        vsub_load[0] = 1'b1;
        vsub_x_d[0] = vsub_out[0];
        vsub_a_d[0] = factor[E10];
        vsub_b_d[0] = rhs[1];
        vsub_y_d[0] = 1'b1;
      end

      5'd18: begin
        rhs_we[0] = 1'b1;
        rhs_d[0] = vsub_out[0];
        update_load = 1'b1;
        update_index_d = 2'd0;
        update_value_d = vsub_out[0];
      end

      default: ;
    endcase
  end

  // ---- register file banks -----------------------------------------------------------
  logic [15:0] scale_q;

  gated_reg #(.W(16), .RESET(1'b0)) u_scale (
    .clk, .rst, .test_enable,
    .enable (scale_we & run),
    .d      ({scale_d[3], scale_d[2], scale_d[1], scale_d[0]}),
    .q      (scale_q)
  );

  for (genvar a = 0; a < 4; a++) begin : g_row
    assign scale[a] = scale_q[4*a +: 4];

    gated_reg #(.W(19), .RESET(1'b0)) u_diagonal (
      .clk, .rst, .test_enable,
      .enable (diagonal_we[a] & run),
      .d      (diagonal_d[a]),
      .q      (diagonal[a])
    );

    gated_reg #(.W(24), .RESET(1'b0)) u_rhs (
      .clk, .rst, .test_enable,
      .enable (rhs_we[a] & run),
      .d      (rhs_d[a]),
      .q      (rhs[a])
    );

    gated_reg #(.W(25), .RESET(1'b0)) u_rho (
      .clk, .rst, .test_enable,
      .enable (rho_we[a] & run),
      .d      (recip_out),
      .q      (rho[a])
    );
  end

  for (genvar e = 0; e < 6; e++) begin : g_lower
    gated_reg #(.W(18), .RESET(1'b0)) u_lower (
      .clk, .rst, .test_enable,
      .enable (lower_we[e] & run),
      .d      (lower_d[e]),
      .q      (lower[e])
    );

    gated_reg #(.W(18), .RESET(1'b0)) u_factor (
      .clk, .rst, .test_enable,
      .enable (factor_we[e] & run),
      .d      (lmul_out),
      .q      (factor[e])
    );
  end

  // ---- staging banks -------------------------------------------------------------------
  for (genvar u = 0; u < 3; u++) begin : g_scale_stage
    gated_reg #(.W(SUM_W + 5), .RESET(1'b0)) u_scale_in (
      .clk, .rst, .test_enable,
      .enable (scale_load[u] & run),
      .d      ({scale_in_d[u], scale_shift_d[u]}),
      .q      ({scale_in[u], scale_shift[u]})
    );
  end

  for (genvar u = 0; u < 2; u++) begin : g_sub_stage
    gated_reg #(.W(19 + 18 + 18), .RESET(1'b0)) u_msub_in (
      .clk, .rst, .test_enable,
      .enable (msub_load[u] & run),
      .d      ({msub_x_d[u], msub_a_d[u], msub_b_d[u]}),
      .q      ({msub_x[u], msub_a[u], msub_b[u]})
    );

    gated_reg #(.W(24 + 18 + 24 + 1), .RESET(1'b0)) u_vsub_in (
      .clk, .rst, .test_enable,
      .enable (vsub_load[u] & run),
      .d      ({vsub_x_d[u], vsub_a_d[u], vsub_b_d[u], vsub_y_d[u]}),
      .q      ({vsub_x[u], vsub_a[u], vsub_b[u], vsub_y[u]})
    );
  end

  gated_reg #(.W(17), .RESET(1'b0)) u_damp_in (
    .clk, .rst, .test_enable,
    .enable (damp_load & run),
    .d      (damp_in_d),
    .q      (damp_in)
  );

  gated_reg #(.W(19), .RESET(1'b0)) u_recip_in (
    .clk, .rst, .test_enable,
    .enable (recip_load & run),
    .d      (recip_in_d),
    .q      (recip_in)
  );

  gated_reg #(.W(18 + 25), .RESET(1'b0)) u_lmul_in (
    .clk, .rst, .test_enable,
    .enable (lmul_load & run),
    .d      ({lmul_a_d, lmul_r_d}),
    .q      ({lmul_a, lmul_r})
  );

  gated_reg #(.W(20 + 25), .RESET(1'b0)) u_wmul_in (
    .clk, .rst, .test_enable,
    .enable (wmul_load & run),
    .d      ({wmul_a_d, wmul_r_d}),
    .q      ({wmul_a, wmul_r})
  );

  // ---- update hand-over ------------------------------------------------------------------
  gated_reg #(.W(1)) u_update_valid (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (update_load),
    .q      (update_valid)
  );

  gated_reg #(.W(2 + 4 + 24), .RESET(1'b0)) u_update (
    .clk, .rst, .test_enable,
    .enable (update_load & run),
    .d      ({update_index_d, scale[update_index_d], update_value_d}),
    .q      ({update_index, update_scale, update_value})
  );

endmodule
