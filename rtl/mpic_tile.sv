// ===========================================================================
// mpic_tile.sv           hardened two-return solver tile
// ===========================================================================

module mpic_tile
  import mpic_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               stall,
  input  logic               test_mode,
  input  logic               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]         scan_out,
  input  logic               load_en,
  input  logic [159:0]       load_data,
  input  logic [BC_OP_W-1:0] bc_op,
  input  logic [15:0]        bc_gain,
  input  logic [15:0]        bc_offset,
  input  logic [15:0]        bc_damp,
  output logic [63:0]        res_data
);

  // Chains are stitched after placement
  assign scan_out = '0;

  // ---- broadcast capture ------------------------------------------------------------
  logic        rst;
  micro_op_t   op;
  logic [15:0] gain;
  logic [15:0] offset;
  logic [15:0] damp;

  tile_decode u_decode (
    .clk,
    .rst_n,
    .stall,
    .test_mode,
    .test_enable (scan_en),
    .bc_op,
    .bc_gain,
    .bc_offset,
    .bc_damp,
    .rst,
    .op,
    .gain,
    .offset,
    .damp
  );

  // ---- pixel ---------------------------------------------------------------------------
  logic signed [11:0] pixel_i [4];
  logic signed [11:0] pixel_q [4];
  logic [15:0]        seed_range;
  logic [15:0]        seed_amp;
  logic [15:0]        prior_range;
  logic [15:0]        prior_amp;

  tile_input u_input (
    .clk,
    .rst,
    .stall,
    .test_enable (scan_en),
    .load_en,
    .load_data,
    .copy        (op.copy),
    .pixel_i,
    .pixel_q,
    .seed_range,
    .seed_amp,
    .prior_range,
    .prior_amp
  );

  // ---- phasors ------------------------------------------------------------------------
  logic [15:0]        range_direct;
  logic [15:0]        amp_direct;
  logic [15:0]        range_indirect;
  logic [15:0]        amp_indirect;
  logic               wave_valid;
  logic [1:0]         wave_freq;
  logic               wave_indirect;
  logic [15:0]        wave_gain;
  logic [15:0]        wave_amp;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  phasor_gen u_phasor (
    .clk,
    .rst,
    .stall,
    .test_enable    (scan_en),
    .phasor         (op.phasor),
    .freq           (op.freq),
    .indirect       (op.indirect),
    .gain,
    .offset,
    .range_direct,
    .range_indirect,
    .amp_direct,
    .amp_indirect,
    .out_valid      (wave_valid),
    .out_freq       (wave_freq),
    .out_indirect   (wave_indirect),
    .out_gain       (wave_gain),
    .out_amp        (wave_amp),
    .sine,
    .cosine
  );

  // ---- residual and Jacobian ---------------------------------------------------------------
  logic               range_write;
  logic [1:0]         range_freq;
  logic               range_return;
  logic signed [15:0] range_i;
  logic signed [15:0] range_q;
  logic               error_write;
  logic [1:0]         error_freq;
  logic signed [15:0] error_i;
  logic signed [15:0] error_q;

  resid_jac u_resid (
    .clk,
    .rst,
    .stall,
    .test_enable    (scan_en),
    .in_valid       (wave_valid),
    .in_freq        (wave_freq),
    .in_indirect    (wave_indirect),
    .in_gain        (wave_gain),
    .sine,
    .cosine,
    .amp            (wave_amp),
    .pixel_i,
    .pixel_q,
    .range_write,
    .range_freq,
    .range_indirect (range_return),
    .range_i,
    .range_q,
    .error_write,
    .error_freq,
    .error_i,
    .error_q
  );

  // ---- rows -------------------------------------------------------------------------------
  logic [15:0] rows [8][5];

  tile_regs u_regs (
    .clk,
    .rst,
    .stall,
    .test_enable    (scan_en),
    .amp_write      (wave_valid),
    .amp_freq       (wave_freq),
    .amp_indirect   (wave_indirect),
    .amp_i          (cosine),
    .amp_q          (sine),
    .range_write,
    .range_freq,
    .range_indirect (range_return),
    .range_i,
    .range_q,
    .error_write,
    .error_freq,
    .error_i,
    .error_q,
    .rows
  );

  // ---- MAC lanes --------------------------------------------------------------------------
  logic signed [ACC_W-1:0] acc     [LANES];
  logic signed [SUM_W-1:0] head    [LANES];
  logic signed [SUM_W-1:0] head_in [LANES];
  logic signed [SUM_W-1:0] slot    [LANES][SLOTS];

  assign head_in[0] = '0;

  for (genvar l = 1; l < LANES; l++) begin : g_head
    assign head_in[l] = head[l-1];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mac_lane #(.LANE(l)) u_lane (
      .clk,
      .rst,
      .stall,
      .test_enable (scan_en),
      .mac         (op.mac),
      .mac_step    (op.mac_step),
      .rows,
      .head_in     (head_in[l]),
      .acc         (acc[l]),
      .head_out    (head[l]),
      .slot        (slot[l])
    );
  end

  // ---- normal equations ---------------------------------------------------------------------
  logic signed [SUM_W-1:0] sums [SUMS];

  for (genvar s = 0; s < SUMS; s++) begin : g_sum
    if (sum_slot(s) < 0) begin : g_acc
      assign sums[s] = acc[sum_lane(s)][SUM_W-1:0];
    end else begin : g_slot
      assign sums[s] = slot[sum_lane(s)][sum_slot(s)];
    end
  end

  logic               update_valid;
  logic [1:0]         update_index;
  logic [3:0]         update_scale;
  logic signed [23:0] update_value;

  solve4 u_solve (
    .clk,
    .rst,
    .stall,
    .test_enable (scan_en),
    .solve_step  (op.solve_step),
    .damp,
    .sums,
    .update_valid,
    .update_index,
    .update_scale,
    .update_value
  );

  // ---- parameters and result ------------------------------------------------------------------
  param_update u_update (
    .clk,
    .rst,
    .stall,
    .test_enable (scan_en),
    .copy        (op.copy),
    .result      (op.result),
    .seed_range,
    .seed_amp,
    .prior_range,
    .prior_amp,
    .update_valid,
    .update_index,
    .update_scale,
    .update_value,
    .range_direct,
    .amp_direct,
    .range_indirect,
    .amp_indirect,
    .res_data
  );

endmodule
