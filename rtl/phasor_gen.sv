// ===========================================================================
// phasor_gen.sv          phase, sine and cosine per frequency and return
// ===========================================================================

module phasor_gen (
  input  logic               clk,
  input  logic               rst,
  input  logic               stall,
  input  logic               test_enable,
  input  logic               phasor,
  input  logic [1:0]         freq,
  input  logic               indirect,
  input  logic [15:0]        gain,
  input  logic [15:0]        offset,
  input  logic [15:0]        range_direct,
  input  logic [15:0]        range_indirect,
  input  logic [15:0]        amp_direct,
  input  logic [15:0]        amp_indirect,
  output logic               out_valid,
  output logic [1:0]         out_freq,
  output logic               out_indirect,
  output logic [15:0]        out_gain,
  output logic [15:0]        out_amp,
  output logic signed [15:0] sine,
  output logic signed [15:0] cosine
);

  // ---- quarter-wave table -----------------------------------------------------
  function automatic logic [14:0] quarter_sine(logic [6:0] index);
    case (index)
      7'd0:  return 15'd0;
      7'd1:  return 15'd402;
      7'd2:  return 15'd804;
      7'd3:  return 15'd1205;
      7'd4:  return 15'd1606;
      7'd5:  return 15'd2006;
      7'd6:  return 15'd2404;
      7'd7:  return 15'd2801;
      7'd8:  return 15'd3196;
      7'd9:  return 15'd3590;
      7'd10: return 15'd3981;
      7'd11: return 15'd4370;
      7'd12: return 15'd4756;
      7'd13: return 15'd5139;
      7'd14: return 15'd5520;
      7'd15: return 15'd5897;
      7'd16: return 15'd6270;
      7'd17: return 15'd6639;
      7'd18: return 15'd7005;
      7'd19: return 15'd7366;
      7'd20: return 15'd7723;
      7'd21: return 15'd8076;
      7'd22: return 15'd8423;
      7'd23: return 15'd8765;
      7'd24: return 15'd9102;
      7'd25: return 15'd9434;
      7'd26: return 15'd9760;
      7'd27: return 15'd10080;
      7'd28: return 15'd10394;
      7'd29: return 15'd10702;
      7'd30: return 15'd11003;
      7'd31: return 15'd11297;
      7'd32: return 15'd11585;
      7'd33: return 15'd11866;
      7'd34: return 15'd12140;
      7'd35: return 15'd12406;
      7'd36: return 15'd12665;
      7'd37: return 15'd12916;
      7'd38: return 15'd13160;
      7'd39: return 15'd13395;
      7'd40: return 15'd13623;
      7'd41: return 15'd13842;
      7'd42: return 15'd14053;
      7'd43: return 15'd14256;
      7'd44: return 15'd14449;
      7'd45: return 15'd14635;
      7'd46: return 15'd14811;
      7'd47: return 15'd14978;
      7'd48: return 15'd15137;
      7'd49: return 15'd15286;
      7'd50: return 15'd15426;
      7'd51: return 15'd15557;
      7'd52: return 15'd15679;
      7'd53: return 15'd15791;
      7'd54: return 15'd15893;
      7'd55: return 15'd15986;
      7'd56: return 15'd16069;
      7'd57: return 15'd16143;
      7'd58: return 15'd16207;
      7'd59: return 15'd16261;
      7'd60: return 15'd16305;
      7'd61: return 15'd16340;
      7'd62: return 15'd16364;
      7'd63: return 15'd16379;
      default: return 15'd16384;
    endcase
  endfunction

  // Entry 64 has no successor, and the interpolation weight is 0 there
  function automatic logic [8:0] quarter_step(logic [6:0] index);
    if (index >= 7'd64)
      return 9'd0;
    return 9'(quarter_sine(index + 7'd1) - quarter_sine(index));
  endfunction

  logic run;
  assign run = ~stall;

  // ---- phase --------------------------------------------------------------------
  logic [15:0] range_sel;
  logic [15:0] theta_d;
  logic [15:0] theta;
  logic [3:0]  tag_theta;
  logic [15:0] gain_theta;

  assign range_sel = indirect ? range_indirect : range_direct;
  assign theta_d = 16'((28'(range_sel) * 28'(gain) + 28'd2048 + {offset, 12'd0}) >> 12);

  gated_reg #(.W(4)) u_tag_theta (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      ({phasor, freq, indirect}),
    .q      (tag_theta)
  );

  gated_reg #(.W(32), .RESET(1'b0)) u_theta (
    .clk, .rst, .test_enable,
    .enable (phasor & run),
    .d      ({theta_d, gain}),
    .q      ({theta, gain_theta})
  );

  // ---- table read ---------------------------------------------------------------
  logic [14:0] complement;
  logic [14:0] base_a;
  logic [8:0]  step_a;
  logic [7:0]  weight_a;
  logic [14:0] base_b;
  logic [8:0]  step_b;
  logic [7:0]  weight_b;
  logic [1:0]  quadrant;
  logic [3:0]  tag_table;
  logic [15:0] gain_table;

  assign complement = 15'd16384 - {1'b0, theta[13:0]};

  gated_reg #(.W(4)) u_tag_table (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (tag_theta),
    .q      (tag_table)
  );

  gated_reg #(.W(2 * (15 + 9 + 8) + 2 + 16), .RESET(1'b0)) u_table (
    .clk, .rst, .test_enable,
    .enable (tag_theta[3] & run),
    .d      ({quarter_sine({1'b0, theta[13:8]}), quarter_step({1'b0, theta[13:8]}), theta[7:0],
              quarter_sine(complement[14:8]), quarter_step(complement[14:8]), complement[7:0],
              theta[15:14], gain_theta}),
    .q      ({base_a, step_a, weight_a, base_b, step_b, weight_b, quadrant, gain_table})
  );

  // ---- interpolation --------------------------------------------------------------
  logic signed [15:0] wave_a;
  logic signed [15:0] wave_b;
  logic signed [15:0] sine_d;
  logic signed [15:0] cosine_d;

  assign wave_a = 16'(base_a) + 16'((17'(step_a) * 17'(weight_a) + 17'd128) >> 8);
  assign wave_b = 16'(base_b) + 16'((17'(step_b) * 17'(weight_b) + 17'd128) >> 8);

  always_comb begin
    case (quadrant)
      2'd0:    {sine_d, cosine_d} = {wave_a, wave_b};
      2'd1:    {sine_d, cosine_d} = {wave_b, -wave_a};
      2'd2:    {sine_d, cosine_d} = {-wave_a, -wave_b};
      default: {sine_d, cosine_d} = {-wave_b, wave_a};
    endcase
  end

  gated_reg #(.W(4)) u_tag_wave (
    .clk, .rst, .test_enable,
    .enable (run),
    .d      (tag_table),
    .q      ({out_valid, out_freq, out_indirect})
  );

  // The amplitude of the return travels with its phasor, so the residual
  // products start from a register
  gated_reg #(.W(64), .RESET(1'b0)) u_wave (
    .clk, .rst, .test_enable,
    .enable (tag_table[3] & run),
    .d      ({sine_d, cosine_d, gain_table, tag_table[0] ? amp_indirect : amp_direct}),
    .q      ({sine, cosine, out_gain, out_amp})
  );

endmodule
