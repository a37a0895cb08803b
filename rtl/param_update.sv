// ===========================================================================
// param_update.sv        saturating parameter update and result register
// ===========================================================================

module param_update (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               test_enable,
  input  logic               copy,
  input  logic               result,
  input  logic [15:0]        seed_range,
  input  logic [15:0]        seed_amp,
  input  logic [15:0]        prior_range,
  input  logic [15:0]        prior_amp,
  input  logic               update_valid,
  input  logic [1:0]         update_index,
  input  logic [3:0]         update_scale,
  input  logic signed [23:0] update_value,
  output logic [15:0]        range_direct,
  output logic [15:0]        amp_direct,
  output logic [15:0]        range_indirect,
  output logic [15:0]        amp_indirect,
  output logic [63:0]        res_data
);

  logic run;
  assign run = ~stall;

  // ---- scaled step ------------------------------------------------------------------
  // Amplitude steps use a factor of 2^18 at the range shift s+16, which equals
  // the shift left by 2-s or rnd(y, s-2) of the amplitude rule
  logic [4:0]         shift_d;
  logic signed [42:0] step_d;

  assign shift_d = 5'(update_scale) + 5'd16;
  assign step_d = (update_index[0] ? (43'(update_value) <<< 18) : 43'(update_value) * 43'sd10430)
                + (43'sd1 <<< (shift_d - 5'd1)) - $signed({42'd0, update_value[23]});

  logic               step_valid;
  logic [1:0]         step_index;
  logic [4:0]         step_shift;
  logic signed [42:0] step_sum;

  gated_reg #(.W(1)) u_step_valid (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (update_valid),
    .q      (step_valid)
  );

  gated_reg #(.W(2 + 5 + 43), .RESET(1'b0)) u_step (
    .clk, .rst, .test_enable,
    .enable (update_valid & run),
    .d      ({update_index, shift_d, step_d}),
    .q      ({step_index, step_shift, step_sum})
  );

  // ---- parameters ---------------------------------------------------------------------
  logic [15:0]        param       [4];
  logic [15:0]        start_value [4];
  logic signed [27:0] moved;
  logic [15:0]        updated;

  assign start_value[0] = seed_range;
  assign start_value[1] = seed_amp;
  assign start_value[2] = prior_range;
  assign start_value[3] = prior_amp;

  assign moved = 28'(step_sum >>> step_shift) + $signed({12'd0, param[step_index]});
  assign updated = moved[27] ? 16'd0 : (|moved[26:16]) ? 16'hffff : moved[15:0];

  for (genvar a = 0; a < 4; a++) begin : g_param
    gated_reg #(.W(16), .RESET(1'b0)) u_param (
      .clk, .rst, .test_enable,
      .enable ((copy | (step_valid & step_index == 2'(a))) & run),
      .d      (copy ? start_value[a] : updated),
      .q      (param[a])
    );
  end

  assign range_direct = param[0];
  assign amp_direct = param[1];
  assign range_indirect = param[2];
  assign amp_indirect = param[3];

  // ---- result ---------------------------------------------------------------------------
  gated_reg #(.W(64)) u_result (
    .clk, .rst, .test_enable,
    .enable (result & run),
    .d      ({param[3], param[2], param[1], param[0]}),
    .q      (res_data)
  );

endmodule
