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

  typedef enum logic [1:0] {
    KIND_DIAG,
    KIND_OFF,
    KIND_RHS
  } scale_kind_e;

  typedef enum logic [1:0] {
    MODE_DAMP,
    MODE_W18,
    MODE_W20,
    MODE_W24
  } sub_mode_e;

  typedef struct packed {
    scale_kind_e kind;
    logic [1:0]  a;
    logic [1:0]  b;
  } scale_sel_t;

  // ---- arithmetic ---------------------------------------------------------------
  function automatic logic [3:0] scale_of(logic signed [SUM_W-1:0] diagonal);
    int length;
    length = 0;
    for (int i = 0; i < SUM_W - 1; i++)
      if (diagonal[i])
        length = i + 1;
    return (length > 16) ? 4'((length - 15) / 2) : 4'd0;
  endfunction

  function automatic logic signed [SUM_W-1:0] round_shift(logic signed [SUM_W-1:0] value, logic [4:0] shift);
    logic signed [SUM_W-1:0] bias;
    bias = '0;
    if (shift != 0)
      bias = (SUM_W'(1) <<< (shift - 5'd1)) - $signed({{(SUM_W-1){1'b0}}, value[SUM_W-1]});
    return (value + bias) >>> shift;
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
  logic signed [SUM_W-1:0] scale_in  [3];
  scale_sel_t              scale_sel [3];
  logic signed [18:0]      recip_in;
  logic signed [19:0]      lmul_a;
  logic        [24:0]      lmul_r;
  logic                    lmul_w;
  logic signed [23:0]      sub_x     [3];
  logic signed [17:0]      sub_a     [3];
  logic signed [23:0]      sub_b     [3];
  sub_mode_e               sub_mode  [3];

  // ---- diagonal scales ------------------------------------------------------------
  logic [3:0] scale_d [4];

  assign scale_d[0] = scale_of(sums[N00]);
  assign scale_d[1] = scale_of(sums[N11]);
  assign scale_d[2] = scale_of(sums[N22]);
  assign scale_d[3] = scale_of(sums[N33]);

  // ---- scaling shifters -------------------------------------------------------------
  logic signed [SUM_W-1:0] scaled   [3];
  logic signed [23:0]      scaled_z [3];

  for (genvar u = 0; u < 3; u++) begin : g_scale
    logic [4:0] shift;

    always_comb begin
      case (scale_sel[u].kind)
        KIND_DIAG: shift = {scale[scale_sel[u].a], 1'b0};
        KIND_OFF:  shift = 5'(scale[scale_sel[u].a]) + 5'(scale[scale_sel[u].b]);
        default:   shift = 5'(scale[scale_sel[u].a]);
      endcase
    end

    assign scaled[u] = round_shift(scale_in[u], shift);
    assign scaled_z[u] = saturate(48'(scaled[u]), 20);
  end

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

  // ---- l and w multiplier ---------------------------------------------------------------
  logic signed [45:0] lmul_sum;
  logic signed [23:0] lmul_out;

  assign lmul_sum = lmul_a * $signed({1'b0, lmul_r})
                  + (lmul_w ? 46'sd1048576 : 46'sd262144)
                  - $signed({45'd0, lmul_a[19]});
  assign lmul_out = lmul_w ? saturate(48'(lmul_sum >>> 21), 24) : saturate(48'(lmul_sum >>> 19), 18);

  // ---- multiply-subtract units ------------------------------------------------------
  logic signed [23:0] sub_out [3];

  for (genvar u = 0; u < 3; u++) begin : g_sub
    logic               negative;
    logic signed [42:0] total;

    assign negative = (sub_a[u][17] ^ sub_b[u][23]) & (|sub_a[u]) & (|sub_b[u]);
    assign total = (43'(sub_x[u]) <<< 14) - sub_a[u] * sub_b[u]
                 + ((sub_mode[u] == MODE_DAMP) ? 43'sd32768 : 43'sd8191 + $signed({42'd0, negative}));

    always_comb begin
      case (sub_mode[u])
        MODE_DAMP: sub_out[u] = 24'(total >>> 16);
        MODE_W18:  sub_out[u] = saturate(48'(total >>> 14), 18);
        MODE_W20:  sub_out[u] = saturate(48'(total >>> 14), 20);
        default:   sub_out[u] = saturate(48'(total >>> 14), 24);
      endcase
    end
  end

  // ---- step table -------------------------------------------------------------------
  // Each step writes the results of its own operations and stages the
  // operands of the next step, forwarding results that are still in flight
  logic signed [23:0] damp_factor;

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
  logic signed [SUM_W-1:0] scale_in_d  [3];
  scale_sel_t              scale_sel_d [3];
  logic                    recip_load;
  logic                    lmul_load;
  logic signed [19:0]      lmul_a_d;
  logic        [24:0]      lmul_r_d;
  logic                    lmul_w_d;
  logic [2:0]              sub_load;
  logic signed [23:0]      sub_x_d    [3];
  logic signed [17:0]      sub_a_d    [3];
  logic signed [23:0]      sub_b_d    [3];
  sub_mode_e               sub_mode_d [3];
  logic                    update_load;
  logic [1:0]              update_index_d;
  logic signed [23:0]      update_value_d;

  assign damp_factor = -24'sd65536 - 24'(damp);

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
    scale_sel_d = '{default: '0};
    recip_load = 1'b0;
    lmul_load = 1'b0;
    lmul_a_d = '0;
    lmul_r_d = '0;
    lmul_w_d = 1'b0;
    sub_load = '0;
    sub_x_d = '{default: '0};
    sub_a_d = '{default: '0};
    sub_b_d = '{default: '0};
    sub_mode_d = '{default: MODE_W18};
    update_load = 1'b0;
    update_index_d = '0;
    update_value_d = '0;

    case (step)
      // diagonal scales
      5'd1: begin
        scale_we = 1'b1;
        scale_load = 3'b111;
        scale_in_d[0] = sums[N00];
        scale_sel_d[0] = '{KIND_DIAG, 2'd0, 2'd0};
        scale_in_d[1] = sums[N01];
        scale_sel_d[1] = '{KIND_OFF, 2'd1, 2'd0};
        scale_in_d[2] = sums[N11];
        scale_sel_d[2] = '{KIND_DIAG, 2'd1, 2'd0};
      end

      // scaled system
      5'd2: begin
        diagonal_we[0] = 1'b1;
        diagonal_d[0] = 19'(scaled[0]);
        lower_we[E10] = 1'b1;
        lower_d[E10] = 18'(scaled[1]);
        diagonal_we[1] = 1'b1;
        diagonal_d[1] = 19'(scaled[2]);
        sub_load[0] = 1'b1;
        sub_x_d[0] = 24'sd1024;
        sub_a_d[0] = 18'(scaled[0]);
        sub_b_d[0] = damp_factor;
        sub_mode_d[0] = MODE_DAMP;
        scale_load = 3'b111;
        scale_in_d[0] = sums[N02];
        scale_sel_d[0] = '{KIND_OFF, 2'd2, 2'd0};
        scale_in_d[1] = sums[N22];
        scale_sel_d[1] = '{KIND_DIAG, 2'd2, 2'd0};
        scale_in_d[2] = sums[G0];
        scale_sel_d[2] = '{KIND_RHS, 2'd0, 2'd0};
      end

      5'd3: begin
        diagonal_we[0] = 1'b1;
        diagonal_d[0] = 19'(sub_out[0]);
        lower_we[E20] = 1'b1;
        lower_d[E20] = 18'(scaled[0]);
        diagonal_we[2] = 1'b1;
        diagonal_d[2] = 19'(scaled[1]);
        rhs_we[0] = 1'b1;
        rhs_d[0] = scaled_z[2];
        recip_load = 1'b1;
        sub_load[1:0] = 2'b11;
        sub_x_d[0] = 24'sd1024;
        sub_a_d[0] = 18'(diagonal[1]);
        sub_b_d[0] = damp_factor;
        sub_mode_d[0] = MODE_DAMP;
        sub_x_d[1] = 24'sd1024;
        sub_a_d[1] = 18'(scaled[1]);
        sub_b_d[1] = damp_factor;
        sub_mode_d[1] = MODE_DAMP;
        scale_load = 3'b111;
        scale_in_d[0] = sums[N03];
        scale_sel_d[0] = '{KIND_OFF, 2'd3, 2'd0};
        scale_in_d[1] = sums[G1];
        scale_sel_d[1] = '{KIND_RHS, 2'd1, 2'd0};
        scale_in_d[2] = sums[N12];
        scale_sel_d[2] = '{KIND_OFF, 2'd2, 2'd1};
      end

      // pivot 0
      5'd4: begin
        rho_we[0] = 1'b1;
        diagonal_we[2:1] = 2'b11;
        diagonal_d[1] = 19'(sub_out[0]);
        diagonal_d[2] = 19'(sub_out[1]);
        lower_we[E30] = 1'b1;
        lower_d[E30] = 18'(scaled[0]);
        rhs_we[1] = 1'b1;
        rhs_d[1] = scaled_z[1];
        lower_we[E21] = 1'b1;
        lower_d[E21] = 18'(scaled[2]);
        lmul_load = 1'b1;
        lmul_a_d = 20'(lower[E10]);
        lmul_r_d = recip_out;
        scale_load = 3'b111;
        scale_in_d[0] = sums[N33];
        scale_sel_d[0] = '{KIND_DIAG, 2'd3, 2'd0};
        scale_in_d[1] = sums[N13];
        scale_sel_d[1] = '{KIND_OFF, 2'd3, 2'd1};
        scale_in_d[2] = sums[N23];
        scale_sel_d[2] = '{KIND_OFF, 2'd3, 2'd2};
      end

      5'd5: begin
        factor_we[E10] = 1'b1;
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(scaled[0]);
        lower_we[E31] = 1'b1;
        lower_d[E31] = 18'(scaled[1]);
        lower_we[E32] = 1'b1;
        lower_d[E32] = 18'(scaled[2]);
        lmul_load = 1'b1;
        lmul_a_d = 20'(lower[E20]);
        lmul_r_d = rho[0];
        sub_load = 3'b111;
        sub_x_d[0] = 24'(diagonal[1]);
        sub_a_d[0] = 18'(lmul_out);
        sub_b_d[0] = 24'(lower[E10]);
        sub_mode_d[0] = MODE_W18;
        sub_x_d[1] = rhs[1];
        sub_a_d[1] = 18'(lmul_out);
        sub_b_d[1] = rhs[0];
        sub_mode_d[1] = MODE_W20;
        sub_x_d[2] = 24'sd1024;
        sub_a_d[2] = 18'(scaled[0]);
        sub_b_d[2] = damp_factor;
        sub_mode_d[2] = MODE_DAMP;
        scale_load = 3'b011;
        scale_in_d[0] = sums[G2];
        scale_sel_d[0] = '{KIND_RHS, 2'd2, 2'd0};
        scale_in_d[1] = sums[G3];
        scale_sel_d[1] = '{KIND_RHS, 2'd3, 2'd0};
      end

      5'd6: begin
        factor_we[E20] = 1'b1;
        diagonal_we[1] = 1'b1;
        diagonal_d[1] = 19'(sub_out[0]);
        rhs_we[1] = 1'b1;
        rhs_d[1] = sub_out[1];
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(sub_out[2]);
        rhs_we[3:2] = 2'b11;
        rhs_d[2] = scaled_z[0];
        rhs_d[3] = scaled_z[1];
        recip_load = 1'b1;
        lmul_load = 1'b1;
        lmul_a_d = 20'(lower[E30]);
        lmul_r_d = rho[0];
        sub_load = 3'b111;
        sub_x_d[0] = scaled_z[0];
        sub_a_d[0] = 18'(lmul_out);
        sub_b_d[0] = rhs[0];
        sub_mode_d[0] = MODE_W20;
        sub_x_d[1] = 24'(diagonal[2]);
        sub_a_d[1] = 18'(lmul_out);
        sub_b_d[1] = 24'(lower[E20]);
        sub_mode_d[1] = MODE_W18;
        sub_x_d[2] = 24'(lower[E21]);
        sub_a_d[2] = 18'(lmul_out);
        sub_b_d[2] = 24'(lower[E10]);
        sub_mode_d[2] = MODE_W18;
      end

      // pivot 1
      5'd7: begin
        rho_we[1] = 1'b1;
        factor_we[E30] = 1'b1;
        rhs_we[2] = 1'b1;
        rhs_d[2] = sub_out[0];
        diagonal_we[2] = 1'b1;
        diagonal_d[2] = 19'(sub_out[1]);
        lower_we[E21] = 1'b1;
        lower_d[E21] = 18'(sub_out[2]);
        lmul_load = 1'b1;
        lmul_a_d = 20'(sub_out[2]);
        lmul_r_d = recip_out;
        sub_load = 3'b111;
        sub_x_d[0] = rhs[3];
        sub_a_d[0] = 18'(lmul_out);
        sub_b_d[0] = rhs[0];
        sub_mode_d[0] = MODE_W20;
        sub_x_d[1] = 24'(lower[E32]);
        sub_a_d[1] = 18'(lmul_out);
        sub_b_d[1] = 24'(lower[E20]);
        sub_mode_d[1] = MODE_W18;
        sub_x_d[2] = 24'(lower[E31]);
        sub_a_d[2] = 18'(lmul_out);
        sub_b_d[2] = 24'(lower[E10]);
        sub_mode_d[2] = MODE_W18;
      end

      5'd8: begin
        factor_we[E21] = 1'b1;
        rhs_we[3] = 1'b1;
        rhs_d[3] = sub_out[0];
        lower_we[E32] = 1'b1;
        lower_d[E32] = 18'(sub_out[1]);
        lower_we[E31] = 1'b1;
        lower_d[E31] = 18'(sub_out[2]);
        lmul_load = 1'b1;
        lmul_a_d = 20'(sub_out[2]);
        lmul_r_d = rho[1];
        sub_load = 3'b111;
        sub_x_d[0] = 24'(diagonal[2]);
        sub_a_d[0] = 18'(lmul_out);
        sub_b_d[0] = 24'(lower[E21]);
        sub_mode_d[0] = MODE_W18;
        sub_x_d[1] = rhs[2];
        sub_a_d[1] = 18'(lmul_out);
        sub_b_d[1] = rhs[1];
        sub_mode_d[1] = MODE_W20;
        sub_x_d[2] = 24'(diagonal[3]);
        sub_a_d[2] = factor[E30];
        sub_b_d[2] = 24'(lower[E30]);
        sub_mode_d[2] = MODE_W18;
      end

      5'd9: begin
        factor_we[E31] = 1'b1;
        diagonal_we[2] = 1'b1;
        diagonal_d[2] = 19'(sub_out[0]);
        rhs_we[2] = 1'b1;
        rhs_d[2] = sub_out[1];
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(sub_out[2]);
        recip_load = 1'b1;
        lmul_load = 1'b1;
        lmul_a_d = 20'(rhs[0]);
        lmul_r_d = rho[0];
        lmul_w_d = 1'b1;
        sub_load = 3'b111;
        sub_x_d[0] = rhs[3];
        sub_a_d[0] = 18'(lmul_out);
        sub_b_d[0] = rhs[1];
        sub_mode_d[0] = MODE_W20;
        sub_x_d[1] = sub_out[2];
        sub_a_d[1] = 18'(lmul_out);
        sub_b_d[1] = 24'(lower[E31]);
        sub_mode_d[1] = MODE_W18;
        sub_x_d[2] = 24'(lower[E32]);
        sub_a_d[2] = 18'(lmul_out);
        sub_b_d[2] = 24'(lower[E21]);
        sub_mode_d[2] = MODE_W18;
      end

      // pivot 2
      5'd10: begin
        rho_we[2] = 1'b1;
        rhs_we[0] = 1'b1;
        rhs_d[0] = lmul_out;
        rhs_we[3] = 1'b1;
        rhs_d[3] = sub_out[0];
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(sub_out[1]);
        lower_we[E32] = 1'b1;
        lower_d[E32] = 18'(sub_out[2]);
        lmul_load = 1'b1;
        lmul_a_d = 20'(sub_out[2]);
        lmul_r_d = recip_out;
      end

      5'd11: begin
        factor_we[E32] = 1'b1;
        lmul_load = 1'b1;
        lmul_a_d = 20'(rhs[1]);
        lmul_r_d = rho[1];
        lmul_w_d = 1'b1;
        sub_load = 3'b011;
        sub_x_d[0] = 24'(diagonal[3]);
        sub_a_d[0] = 18'(lmul_out);
        sub_b_d[0] = 24'(lower[E32]);
        sub_mode_d[0] = MODE_W18;
        sub_x_d[1] = rhs[3];
        sub_a_d[1] = 18'(lmul_out);
        sub_b_d[1] = rhs[2];
        sub_mode_d[1] = MODE_W20;
      end

      // pivot 3
      5'd12: begin
        rhs_we[1] = 1'b1;
        rhs_d[1] = lmul_out;
        diagonal_we[3] = 1'b1;
        diagonal_d[3] = 19'(sub_out[0]);
        rhs_we[3] = 1'b1;
        rhs_d[3] = sub_out[1];
        recip_load = 1'b1;
        lmul_load = 1'b1;
        lmul_a_d = 20'(rhs[2]);
        lmul_r_d = rho[2];
        lmul_w_d = 1'b1;
      end

      5'd13: begin
        rho_we[3] = 1'b1;
        rhs_we[2] = 1'b1;
        rhs_d[2] = lmul_out;
        lmul_load = 1'b1;
        lmul_a_d = 20'(rhs[3]);
        lmul_r_d = recip_out;
        lmul_w_d = 1'b1;
      end

      // back substitution
      5'd14: begin
        rhs_we[3] = 1'b1;
        rhs_d[3] = lmul_out;
        sub_load = 3'b111;
        sub_x_d[0] = rhs[2];
        sub_a_d[0] = factor[E32];
        sub_b_d[0] = lmul_out;
        sub_mode_d[0] = MODE_W24;
        sub_x_d[1] = rhs[1];
        sub_a_d[1] = factor[E31];
        sub_b_d[1] = lmul_out;
        sub_mode_d[1] = MODE_W24;
        sub_x_d[2] = rhs[0];
        sub_a_d[2] = factor[E30];
        sub_b_d[2] = lmul_out;
        sub_mode_d[2] = MODE_W24;
        update_load = 1'b1;
        update_index_d = 2'd3;
        update_value_d = lmul_out;
      end

      5'd15: begin
        rhs_we[2:0] = 3'b111;
        rhs_d[2] = sub_out[0];
        rhs_d[1] = sub_out[1];
        rhs_d[0] = sub_out[2];
        sub_load = 3'b011;
        sub_x_d[0] = sub_out[1];
        sub_a_d[0] = factor[E21];
        sub_b_d[0] = sub_out[0];
        sub_mode_d[0] = MODE_W24;
        sub_x_d[1] = sub_out[2];
        sub_a_d[1] = factor[E20];
        sub_b_d[1] = sub_out[0];
        sub_mode_d[1] = MODE_W24;
        update_load = 1'b1;
        update_index_d = 2'd2;
        update_value_d = sub_out[0];
      end

      5'd16: begin
        rhs_we[1:0] = 2'b11;
        rhs_d[1] = sub_out[0];
        rhs_d[0] = sub_out[1];
        sub_load = 3'b001;
        sub_x_d[0] = sub_out[1];
        sub_a_d[0] = factor[E10];
        sub_b_d[0] = sub_out[0];
        sub_mode_d[0] = MODE_W24;
        update_load = 1'b1;
        update_index_d = 2'd1;
        update_value_d = sub_out[0];
      end

      5'd17: begin
        rhs_we[0] = 1'b1;
        rhs_d[0] = sub_out[0];
        update_load = 1'b1;
        update_index_d = 2'd0;
        update_value_d = sub_out[0];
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
      .d      (18'(lmul_out)),
      .q      (factor[e])
    );
  end

  // ---- staging banks -------------------------------------------------------------------
  for (genvar u = 0; u < 3; u++) begin : g_stage
    gated_reg #(.W(SUM_W + $bits(scale_sel_t)), .RESET(1'b0)) u_scale_in (
      .clk, .rst, .test_enable,
      .enable (scale_load[u] & run),
      .d      ({scale_in_d[u], scale_sel_d[u]}),
      .q      ({scale_in[u], scale_sel[u]})
    );

    gated_reg #(.W(24 + 18 + 24 + 2), .RESET(1'b0)) u_sub_in (
      .clk, .rst, .test_enable,
      .enable (sub_load[u] & run),
      .d      ({sub_x_d[u], sub_a_d[u], sub_b_d[u], sub_mode_d[u]}),
      .q      ({sub_x[u], sub_a[u], sub_b[u], sub_mode[u]})
    );
  end

  gated_reg #(.W(19), .RESET(1'b0)) u_recip_in (
    .clk, .rst, .test_enable,
    .enable (recip_load & run),
    .d      (sub_out[0][18:0]),
    .q      (recip_in)
  );

  gated_reg #(.W(20 + 25 + 1), .RESET(1'b0)) u_lmul_in (
    .clk, .rst, .test_enable,
    .enable (lmul_load & run),
    .d      ({lmul_a_d, lmul_r_d, lmul_w_d}),
    .q      ({lmul_a, lmul_r, lmul_w})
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
